Run views_route8: Liberty views of run route8 against its final timing
======================================================================

Run route8's views failed the Liberty arc check on 9 arcs. The latest
clock-to-output of ``gmii0_txd[0]`` and ``tx_space[0]`` was 23 to 81 ps later
in the model than in the final timing at every corner, and ``ahb_hsel`` setup,
``tdi`` setup and ``gmii3_tx_en`` (an output) differed by 10 to 13 ps at slow::

  slow   tx        tx_space[0]    latest        6.521     6.573     52.2  DIFFERS
  slow   gmii      gmii0_txd[0]   latest        6.893     6.974     81.2  DIFFERS
  slow   gmii      gmii3_tx_en    latest        7.024     7.037     12.7  DIFFERS
  slow   tap       tdi            setup        -3.188    -3.177     11.1  DIFFERS
  FAIL liberty_arcs: 9 arcs differ by more than 10 ps or are missing

The views were then written again from route8's ECO database
(``eco/6_final.odb``) with ``scripts/write_views.tcl`` as changed after commit
``b5e94d5``, one OpenROAD session to a corner on three threads (1.5 min and
1.9 GB each). The SPEF and the abstract came out the same as route8's, apart
from the SPEF date.

Cause
-----

The model was right and the final side of the check was early. The check
times the views' netlist, which was a copy of the flow's ``6_final.v``. ORFS
writes that file without physical-only cells, and so without the 470 antenna
diodes of the flow and the ECO, while the SPEF, extracted from the database,
names them. OpenSTA dropped every SPEF line that reaches a diode::

  Warning 1648: .../davao_tas_slow.spef line 474136, instance antenna_diode_1_0:A not found.
  Warning 1650: .../davao_tas_slow.spef line 474141, net antenna_diode_1_0 not found.

The 470 missing diodes gave 2,280 such warnings at each corner. The timer loses the
diode's pin capacitance (1.1 fF) and, where the extracted tree passes through
the diode's node, the resistance behind it. On the worst path to
``gmii0_txd[0]`` the register's output net lost its diode and its wire delay to
the clamp (netlist, then database, at slow)::

  3    0.1719    1.0831    1.0283    6.3299 ^ u_datapath.g_port[0].u_tx_selector.gmii_txd[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
                 1.0831    0.0000    6.3299 ^ g_gmii_clamp[0].u_clamp_gmii.g_bit[0].u_clamp/A (sg13g2_and2_1)

  4    0.1770    1.1152    1.0491    6.3545 ^ u_datapath.g_port[0].u_tx_selector.gmii_txd[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
                 1.1188    0.0520    6.4065 ^ g_gmii_clamp[0].u_clamp_gmii.g_bit[0].u_clamp/A (sg13g2_and2_1)

The diode on the ``line_clk`` pin net added 4 ps more. Timed on the database
with the same SPEF and constraints, the path arrives at 6.9746 ns, which is
the model's 6.974 ns. The register output nets behind ``tx_space[0]`` (which
lost 22 ps of wire) and ``gmii3_tx_en``, and the ``tdi`` pin net, carry diodes
in the same way. With a netlist written from the
database, diodes included, and route8's own models and check unchanged, every
arc agrees within 2.7 ps, so the diodes explain all 9 arcs.

The other suspects were ruled out:

* Output load. The model writer sets ``set_load`` aside and tabulates the
  arcs over the total load, with the port net's own load (2.7 fF on
  ``gmii0_txd[0]``) as the pin capacitance. The wrapper's 20 fF comes on top,
  and the final side's output buffer sees the same 22.7 fF.
* One path against the worst. Both sides take the latest arrival of all the
  paths from the clock edge at the pin.
* Derates. The writer sets them aside and the check unsets them on both sides.
  A 5% derate would move a 6.9 ns arc by 0.35 ns.
* Min and max. The model keeps only the latest arrival, and the check judges
  only that.
* The driving cell of the clock pin. Both the views session and the final side
  of the check read it from the port constraints, so it cancelled.

Input drive
-----------

``write_timing_model`` keeps the input driving cells, so route8's models
carried ``sg13g2_buf_4`` at every pin: its delay into the clock pin's net and
the effect of its slow edge on the first cells inside. At the chip, the timer
adds the delay of the real driver into the model's pin capacitance on top.
Writing the views without the driving cells moved the arcs as follows (new
less old, ps):

===================================== ========== ========== ==========
Arcs                                  Slow       Typ        Fast
===================================== ========== ========== ==========
clock-to-output from ``line_clk``     -150       -86        -46
clock-to-output from ``fabric_clk``   -183       -105       -57
clock-to-output from ``tck``          -243       -129       -74
clock tree path (each clock and edge) -122 to    -66 to     -38 to
                                      -300       -170       -95
setup and hold                        -238 to    -137 to    -78 to
                                      +275       +156       +88
===================================== ========== ========== ==========

Of the 150 ps at ``line_clk``, 103 ps are the buffer's own delay and about
47 ps the slower edge (0.14 ns) at the first cells.

Fix
---

* ``scripts/write_views.tcl`` writes ``davao_tas.v`` from the database in the
  slow session, with the antenna diodes and without the filler cells, and
  ``views.mk`` no longer copies ``6_final.v``.
* The views session reads the functional constraints without
  ``set_driving_cell``, and so does the final side of the check.
* The check fails when the SPEF names a cell, net or pin that the netlist
  lacks.

Result
------

``make -C checks liberty_arcs`` passes on the new views in 1.5 min. The table
gives the model less the final timing, in ps, for every judged arc. Before is
route8's views with the previous check, after is the new views with the
present check::

  PASS liberty_arcs: every setup, hold and latest clock-to-output arc within 10 ps

======================== =========== ========== ========== ========= =========== ==========
Arc                      Slow before Slow after Typ before Typ after Fast before Fast after
======================== =========== ========== ========== ========= =========== ==========
``ahb_hsel`` setup              10.0        0.0        6.0       0.0         0.6        0.0
``ahb_hsel`` hold                0.0        0.0        0.0       0.0         0.0        0.0
``ahb_hwdata[1]`` setup          0.0        0.0        0.0       0.0         0.0        0.0
``ahb_hwdata[1]`` hold           0.0        0.0        0.0       0.0         0.0        0.0
``ahb_hrdata[0]`` latest        -0.5       -0.4       -0.2      -0.2        -0.3       -0.3
``ahb_hreadyout`` latest        -0.7       -0.7       -0.7      -0.6        -0.4       -0.4
``tx_valid`` setup               0.0        0.0        0.0       0.0         0.0        0.0
``tx_valid`` hold                0.0        0.0        0.0       0.0         0.0        0.0
``tx_data[63]`` setup            0.0        0.0        0.0       0.0         0.0        0.0
``tx_data[63]`` hold             0.1        0.0        0.0       0.0         0.0        0.0
``tx_ready`` latest             -0.4       -0.4       -0.6      -0.5        -0.3       -0.4
``tx_space[0]`` latest          52.2       -0.3       35.8      -0.4        23.5       -0.4
``rx_ready`` setup               0.0        0.0        0.0       0.0         0.0        0.0
``rx_ready`` hold               -0.1        0.0        0.0       0.0         0.0        0.0
``rx_data[0]`` latest           -0.3       -0.3       -0.6      -0.6        -0.3       -0.3
``rx_valid`` latest             -0.6       -0.6       -0.4      -0.4        -0.4       -0.4
``rx_last`` latest              -0.4       -0.4       -0.5      -0.5        -0.3       -0.4
``gmii0_rxd[0]`` setup          -0.5        0.0       -0.3       0.0        -0.3        0.0
``gmii0_rxd[0]`` hold            3.8        0.0        2.4       0.0         1.5        0.0
``gmii3_rx_dv`` setup           -0.5        0.0       -0.4       0.0        -0.3        0.0
``gmii3_rx_dv`` hold             3.9        0.0        2.5       0.0         1.5        0.0
``gmii0_txd[0]`` latest         81.2       -0.5       58.0      -0.2        41.0       -0.3
``gmii3_tx_en`` latest          12.7       -0.6        7.9      -0.5         5.0       -0.3
``tms`` setup                    0.0        0.0        0.0       0.0         0.0        0.0
``tms`` hold                     0.0        0.0        0.0       0.0         0.0        0.0
``tdi`` setup                   11.1        0.0        6.1       0.0         3.8        0.0
``tdi`` hold                    -1.1        0.0       -0.8       0.0        -0.5        0.0
``tdo`` latest                  -0.6       -0.5       -0.4      -0.4        -0.3       -0.4
``tdo_en`` latest               -0.4       -0.4       -0.2      -0.2        -0.3       -0.2
``pm_sleep_req`` setup           0.0        0.0        0.0       0.0         0.0        0.0
``pm_power_good`` setup          0.0        0.0        0.0       0.0         0.0        0.0
``pm_sleep_ack`` latest         -2.7       -2.7       -2.0      -2.0        -1.7       -1.6
======================== =========== ========== ========== ========= =========== ==========

The final timing moved with the models when the driver went. The mean
``line_clk`` insertion at slow is 5.12 ns from an ideal edge, against 5.27 ns
behind ``sg13g2_buf_4``.

The check was run on four bad inputs, and failed on each:

========================================================= ==================================================
Input                                                     Result
========================================================= ==================================================
route8's ``davao_tas.v`` (no diodes) with the new views   ``2280 SPEF lines name a cell, net or pin that ...
                                                          lacks``
route8's models (written with the driving cells)          92 arcs up to 242 ps off
the typ model given as the fast one                       32 arcs 119 to 1,497 ps off
a fast model written with slow and fast loaded            the 12 outputs 3.0 to 4.1 ns late
(``tests/cases/liberty_two_corners.tcl``)
========================================================= ==================================================

Not checked
-----------

* ``make views`` did not run as a whole. The three corner sessions ran its
  command by hand, and the pin order and TopMetal2 checks did not run again
  (the abstract is the same as route8's).
* The netlist with the diodes was not simulated and not compared for
  equivalence. The diodes have no function.
* The effect of a slow edge at an input pin is estimated from the difference
  between the two models. It was not measured in a chip-level timing run.
