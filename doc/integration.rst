Integration notes
=================

Davao-TAS is delivered as one flat hard macro, ``davao_tas``, of 5,915.04 by
1,192.74 um, placed between the fabric (north) and the PHY block (south). It
takes a switched supply for its datapath, an always-on supply for everything
else, and three asynchronous clocks, and it is tested through its own TAP. This
page tells you what the chip must provide and what you get back. Every figure
on it comes from run route17 (commit ``7dbf3cf``, release 1.0), which is not
signed off (see "Known misses"), unless it names another run.

Hand-off views
--------------

``make views`` writes the views from the final database into ``build/views``
(``WORK=`` and ``BUILD=`` move the database and the output). It runs the flow
only when there is no final database, and otherwise reads the one that is
there. It fails when a corner's session fails or when the abstract's pins leave
the team's pin order.

=========================== ===============================================================
File                        Content
=========================== ===============================================================
``davao_tas.gds``           final layout, with the layouts of the 14 SRAM macros from the kit
``davao_tas.lef``           abstract view (see "Abstract")
``davao_tas.v``             final netlist, flat, without supply pins, with the antenna diodes
``davao_tas_CORNER.lib``    timing model of the functional mode at ``slow``, ``typ`` and ``fast``
``davao_tas_CORNER.spef``   extracted parasitics at the same corners
``constraints/``            the SDC of each mode (``davao_tas_func.sdc``, ``_shift.sdc``,
                            ``_powerdown.sdc``) and the five files they source
``davao_tas.upf``           power intent, ``PD_AON`` (the top) and ``PD_SW`` (``u_datapath``)
=========================== ===============================================================

======= ===================================== ===================== =========================
Corner  Standard cells                        SRAM macros           Parasitics
======= ===================================== ===================== =========================
slow    1.08 V, 125 C                         1.08 V, 125 C         R x1.17, C x1.11
typ     1.20 V, 25 C                          1.20 V, 25 C          nominal
fast    1.32 V, -40 C                         1.32 V, -55 C         R x0.83, C x0.89
======= ===================================== ===================== =========================

The parasitics are extracted with the kit's OpenRCX rules, of which the kit
supports only the nominal set. The slow and fast SPEF scale that extraction by
the median ratio of the kit's max and min rule sets to its nominal set. The
sign-off extracts its own parasitics and does not read these files.

Each Liberty view is written in a session that has only its own corner loaded.
With two corners loaded, the model writer takes the clock-to-output arcs from
the slow corner, and a fast view written that way was 0.9 to 5.3 ns late at
every output. The views are timed with the kit's standard-cell Liberty
(revision 0.1.4). The flow and the sign-off use the flow platform's older copy
(0.1.3), which times the port paths up to 0.15 ns faster at the slow corner.

Using the timing model
~~~~~~~~~~~~~~~~~~~~~~

The model describes the functional mode with propagated clocks, no source
latency and no derates, so add your own OCV. Every input pin sees an ideal
edge and no driver, so your timer adds the delay of your own driver into the
pin capacitance of the model. Setup and hold are single values, and
clock-to-output is a table over the output load.

The clock insertion is inside the arcs. An input's setup is therefore often
negative and its hold large (``gmii0_rxd[0]`` at slow: setup -3.00 ns, hold
3.31 ns against ``line_clk`` at the pin), and the ``max_clock_tree_path`` and
``min_clock_tree_path`` arcs of each clock give the range of insertion.

The model keeps one clock-to-output table per arc, with the latest arrival,
and the timer uses it for hold as well. The earliest arrival is up to 0.45 ns
earlier, so for hold at your capturing registers use the earliest figures
below, measured on the final netlist with each corner's SPEF at 20 fF.

=============================== ========== ========== ========== ==========
Output                          Clock      Slow (ns)  Fast (ns)  Model, slow
=============================== ========== ========== ========== ==========
``ahb_hrdata[0]``               fabric     5.91       2.49       6.09
``tx_ready``                    fabric     6.00       2.50       6.58
``rx_data[0]``                  fabric     6.24       2.59       6.64
``rx_valid``                    fabric     6.20       2.58       6.67
``gmii0_txd[0]``                line       6.52       2.70       6.82
``tdo`` (falling ``tck``)       tck        5.16       2.16       5.25
``pm_sleep_ack``                fabric     6.28       2.65       7.13
=============================== ========== ========== ========== ==========

``make -C checks liberty_arcs`` times a few ports of every interface on the
final netlist with each corner's SPEF and on that corner's model, at the same
load and with ideal inputs. The check fails beyond 10 ps. On run route8's
database every arc agrees within 3 ps at every corner, and on route15's and
route17's within 10 ps at slow, typical and fast.

A pin's own edge rate is not in the model, because its arcs are single values
at an ideal edge. A slower edge lengthens the first cells behind the pin. For
example, the 0.14 ns edge of ``sg13g2_buf_4`` at ``line_clk`` makes every
``line_clk`` arc about 0.05 ns later at slow than the model gives.

Abstract
~~~~~~~~

================ ==================================================================
Item             Content
================ ==================================================================
size             5,914.08 x 1,192.74 um, class ``BLOCK``
signal pins      north 241 and south 76 on Metal4 (0.3 x 1.0 um at a 0.96 um
                 pitch, the streams at 1.44 um), west 13 on Metal3 (1.0 x 0.3 um)
supply pins      ``VDD_SW``, ``VDD_AON`` and ``VSS`` as their TopMetal1 straps
blockages        Metal1 to TopMetal1, from x = 0 to 5,909.28 um over the full
                 height
not blocked      TopMetal2 over the whole block, and the east 4.8 um of the die,
                 which holds no metal of the block
================ ==================================================================

The pins follow ``flow/davao_tas.pins``: north from west to east the AHB-Lite
group from 20 um east of the north list macro, then the streams centred on the stream channel, south the four GMII
ports in port order from west to east, and west from north to south
``fabric_clk`` and ``fabric_rst_n``, the TAP, power control, ``line_clk`` and
``line_rst_n``. ``make views`` fails when an abstract pin is on another edge or
layer or out of that order (``make -C checks pin_order``). Route no chip signal
over the block below TopMetal2.

Supplies and the grid
---------------------

=========== =========================================================== ===============================
Net         Use                                                         Taps on TopMetal1
=========== =========================================================== ===============================
``VDD_SW``  the datapath (``u_datapath``), switched off in standby      six, along the datapath
``VDD_AON`` registers, schedulers, list macros, TAP, sequencer, clamps  four, over the west end
``VSS``     both domains, one net joined in metal                       one over the west end and five
                                                                        along the datapath
=========== =========================================================== ===============================

The block's grid uses Metal1 rails, Metal5 straps and vertical TopMetal1
straps 4 um wide, in pairs 4 um apart every 50 um. Over the always-on region
(from x = 12.8 um to the switched region) each pair is ``VSS`` then
``VDD_AON`` and runs the full height. Over the switched region (x = 1,225.44
to 5,910.24 um in run route15) each pair is ``VSS`` then ``VDD_SW`` and runs
between the strips (y = 29.54 to 1,164.94 um).
Short ``VDD_AON`` and ``VSS`` pieces over the north and south strips feed the
clamps and port buffers there. The switch for ``VDD_SW`` is the chip's
regulator, so the block contains no switch cell.

The supplies enter at the 16 taps below, at y = 597.24 um on the TopMetal1
strap of their net. They are the sign-off's power sources
(``signoff/davao_tas_power.toml``), which ``make power-sources`` writes from
the final database, and the sign-off compares that file with the taps written
from the database that it reads. With ideal sources there, run route17's
sign-off found a static drop of 1.000% on ``VDD_AON``, 0.872% on ``VSS`` and 0.461% on
``VDD_SW``, within the block's limit of 1.6%. Your grid's drop to the taps
adds to it. At the peak workload and the typical corner run route17's
sign-off found 125.7 mW in all, 71.1 mW of it in the clock network. Run route5 split its
total as 82.1 mW from ``VDD_SW`` and 40.4 mW from ``VDD_AON`` (68 and 34 mA
at 1.2 V), and the later runs' split was not measured.

Chip TopMetal2 straps
~~~~~~~~~~~~~~~~~~~~~

Drop one vertical TopMetal2 strap over each tap, the block's full height, so
that your grid can feed it from the north or the south, and join it to the
tap's TopMetal1 strap with a TopVia2 array centred on the tap. The kit's rule
TM2.bR asks for 5 um between TopMetal2 lines where one is wider than 5 um and
they run side by side for more than 50 um. A strap is therefore 10 um wide
unless another strap stands within 15 um. No two taps are that close. The
nearest pair, ``VDD_AON`` at x = 472.80 um and ``VSS`` at 514.80 um, are 42 um
apart, so every strap is 10 um wide and at least 32 um from the next.

A TopVia2 is 0.9 um square with 1.06 um between vias and 0.5 um of TopMetal1
and TopMetal2 around it (TV2.a to TV2.d). A 4 um TopMetal1 strap then holds
two columns (2 x 0.9 + 1.06 = 2.86 um of the 3.0 um inside the enclosure).
Each tap takes two columns by ten rows at a 1.96 um pitch, 2.86 by 18.54 um
and 20 vias, centred on the tap. At 1.25 times the peak power that is about
14 mA for each ``VDD_SW`` tap, 11 mA for each ``VDD_AON`` tap and 21 mA for
each ``VSS`` tap, if the taps share equally.

=========== ========== ================== ========== ==========
Net         Tap x (um) Strap x (um)       Width (um) TopVia2
=========== ========== ================== ========== ==========
``VDD_AON`` 172.80     167.80-177.80      10.0       2 x 10
``VDD_AON`` 472.80     467.80-477.80      10.0       2 x 10
``VSS``     514.80     509.80-519.80      10.0       2 x 10
``VDD_AON`` 772.80     767.80-777.80      10.0       2 x 10
``VDD_AON`` 1,072.80   1,067.80-1,077.80  10.0       2 x 10
``VSS``     1,464.80   1,459.80-1,469.80  10.0       2 x 10
``VDD_SW``  1,622.80   1,617.80-1,627.80  10.0       2 x 10
``VDD_SW``  2,422.80   2,417.80-2,427.80  10.0       2 x 10
``VSS``     2,464.80   2,459.80-2,469.80  10.0       2 x 10
``VDD_SW``  3,172.80   3,167.80-3,177.80  10.0       2 x 10
``VSS``     3,464.80   3,459.80-3,469.80  10.0       2 x 10
``VDD_SW``  3,972.80   3,967.80-3,977.80  10.0       2 x 10
``VSS``     4,414.80   4,409.80-4,419.80  10.0       2 x 10
``VDD_SW``  4,722.80   4,717.80-4,727.80  10.0       2 x 10
``VSS``     5,414.80   5,409.80-5,419.80  10.0       2 x 10
``VDD_SW``  5,522.80   5,517.80-5,527.80  10.0       2 x 10
=========== ========== ================== ========== ==========

``make -C checks tm2_chip_straps`` draws these straps and vias from the taps
and the abstract into ``build/checks/tm2_spacing/chip_straps.gds`` and
measures TM2.bR on them. Keep every other TopMetal2 shape of the chip at least
5 um from a 10 um strap where it runs beside it for more than 50 um. The
block's own GDS holds no TopMetal2 (``make -C checks tm2_spacing``).

Power-down and wake
-------------------

================== ===== =======================================================
Port               Dir   Meaning
================== ===== =======================================================
``pm_sleep_req``   in    asynchronous; high requests power-down of the datapath
``pm_power_good``  in    asynchronous; high when ``VDD_SW`` is up
``pm_sleep_ack``   out   registered on ``fabric_clk``; high while the datapath may be off
================== ===== =======================================================

Keep ``line_clk`` and ``fabric_clk`` running in standby, because the time base,
schedulers and sequencer stay on them. To power down:

1. Raise ``pm_sleep_req``. The block stops taking transactions and frames,
   finishes the frame on each wire, and delivers every stored receive
   transaction. The drain takes at most 1,538 line cycles plus 300 fabric
   cycles (15.3 us) while ``rx_ready`` is high, and longer while the consumer
   holds it low.
2. Wait for ``pm_sleep_ack``. By then the datapath clocks have stopped, the
   clamps are closed and the datapath is in reset.
3. Remove ``VDD_SW``.

To wake, restore ``VDD_SW``, raise ``pm_power_good`` once it is up, and drop
``pm_sleep_req``. From the fabric cycle at which the sequencer sees both, it
takes 41 cycles (410 ns) to release the reset, start the clocks, open the
clamps and drop ``pm_sleep_ack``, after a two-cycle synchroniser. The streams
stay idle until ``pm_sleep_ack`` has fallen. Buffers and statistics start
empty, and registers, lists, templates and the time survive. The cycle-level
sequence is in :doc:`interface`, "Power control".

Keep ``fabric_rst_n`` high while ``VDD_SW`` is off. A fabric reset restarts
the sequencer in its running state, which opens the clamps and drops
``pm_sleep_ack`` at once, so the unpowered datapath would drive the block's
outputs.

While the clamps are closed, every output of the switched domain is held by an
always-on AND gate beside its pin. The other outputs come from the always-on
domain and keep working.

=========================================================================== ====================
Outputs                                                                     While clamped
=========================================================================== ====================
``tx_ready``, ``tx_space``                                                  0
``rx_valid``, ``rx_data``, ``rx_port``, ``rx_express``, ``rx_last``,        0
``rx_bytes``, ``rx_error``
``gmiiN_txd``, ``gmiiN_tx_en``                                              0
``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``                            not clamped; an access
                                                                            to a datapath resource
                                                                            ends with ERROR
``tdo``, ``tdo_en``                                                         not clamped
``pm_sleep_ack``                                                            not clamped, 1
=========================================================================== ====================

In test mode the clamps are held open and ``pm_sleep_ack`` low.

Clocks and resets
-----------------

Each clock is buffered inside the block from its pin to its registers. The
mean insertion below is the delay from the pin to the clock pins of the flops
and latches in the functional mode. It was measured on run route17's final
netlist with OpenSTA and each corner's SPEF, one corner to a session, without
derates and from an ideal edge at the clock pin (``make -C checks
liberty_arcs`` in that run's ``make signoff``). Plan your clock tree so that the chip registers that talk to
the block see their clock at the block's pin plus this insertion.

============== ======== ============ ================= ================= =================
Clock          Period   Pin          Slow (ns)         Typical (ns)      Fast (ns)
============== ======== ============ ================= ================= =================
``line_clk``   8.0 ns   south-west   3.89 (3.34-4.36)  2.52 (2.13-2.82)  1.70 (1.46-1.89)
``fabric_clk`` 10.0 ns  north-west   3.84 (3.37-4.24)  2.48 (2.13-2.74)  1.66 (1.43-1.81)
``tck``        50.0 ns  west         3.25 (2.90-3.40)  2.03 (1.85-2.11)  1.36 (1.23-1.42)
============== ======== ============ ================= ================= =================

The ranges are the earliest and latest flop. The figures cover 12,068 flops on
``line_clk``, 6,389 on ``fabric_clk`` and the TAP's 72 on ``tck``. The TAP's
registers are delayed towards the mean of the other two clocks, so that shift
mode sees nearly one ``tck`` arrival at every register. In route17 they
arrive about 0.6 ns before that mean at slow, and the sign-off's ``tck`` port
skew in shift is 0.910 ns against its limit of 1.5 ns. In scan shift
``tck`` reaches every chain through the test muxes, which was not measured here.
The three clocks are asynchronous to each other and need no alignment between
them.

The resets are active low, assert asynchronously and are released inside the
block through synchronisers. Assert all three at power-up, so that test mode is
off. A reset of one domain alone is allowed, and its effect on the other is
given in :doc:`interface`, "Clocks and resets".

================ ========================= ==========================================
Reset            Minimum length            Clears
================ ========================= ==========================================
``line_rst_n``   64 ``fabric_clk`` cycles  time base, schedulers, line side of the datapath
``fabric_rst_n`` 64 ``fabric_clk`` cycles  registers, AHB slave, sequencer, streams
``trst_n``       5 ``tck`` cycles          TAP, test mode, MBIST requests
================ ========================= ==========================================

Port budgets
------------

Each port has a register on the datapath side of its clamp. The constraints
(``constraints/davao_tas_ports.sdc``) drive every input from ``sg13g2_buf_4``
and load every output with 20 fF, the neighbouring block's port buffer and
about 100 um of wire. The delays outside the block count from the mean clock
arrival at the block's port registers, and the minimum is 0 on every port.

================= ======== ==================== ================
Interface         Clock    Input delay (ns)     Output delay (ns)
================= ======== ==================== ================
AHB-Lite          fabric   5.0                  5.0
streams           fabric   4.5                  4.5
GMII              line     3.2                  3.6
TAP               tck      20.0                 20.0
================= ======== ==================== ================

``pm_sleep_req``, ``pm_power_good`` and ``fabric_rst_n`` are bounded at
10.0 ns to their synchronisers, ``line_rst_n`` at 8.0 ns and ``trst_n`` at
50.0 ns, and ``pm_sleep_ack`` at 10.0 ns to its pin, all without a hold check.
In scan shift every port is timed at 20 ns against ``tck``.
``davao_tas_ports.sdc`` takes the mean clock arrival from
``/opt/signoff/sdc.tcl``, which the sign-off command installs, so you can read
the SDC only where that file is present.

Test access
-----------

There are no scan or BIST pins. Everything is reached through the TAP, whose
instruction register is 4 bits wide.

============ ====== =======================================================
Instruction  Code   Data register
============ ====== =======================================================
``IDCODE``   0010   32-bit ``0x1DA7A0B5`` (the reset instruction)
``BYPASS``   1111   1 bit; unused codes select it too
``SCAN``     0011   the chain selected by ``TEST`` bits 5:3
``SCAN_ALL`` 0100   every chain in series, chain 0 nearest ``tdo``
``MBIST``    0101   4 bits: run requests in, done and fail of both tests out
``TEST``     0110   6 bits: test mode, capture per domain, chain number
============ ====== =======================================================

The chains stay within one clock and one power domain. At 20 MHz the
longest chain shifts in 137 us and ``SCAN_ALL`` in 908 us.

======= ============== ========= =======
Chain   Clock domain   Supply    Flops
======= ============== ========= =======
0       line           always-on 1,796
1       line           always-on 1,795
2       fabric         always-on 1,160
3       fabric         switched  2,584
4       fabric         switched  2,584
5       line           switched  2,744
6       line           switched  2,744
7       line           switched  2,743
all     ``SCAN_ALL``             18,150
======= ============== ========= =======

Two memory BIST controllers run March C- with the all-zero and checkerboard
backgrounds at ``line_clk`` speed, one on the two list macros and one on the
twelve buffer macros. Start a run through the ``MBIST`` instruction or the
``MBIST_CONTROL`` register, and read done and fail through the same
instruction or over AHB. The buffer test needs ``VDD_SW`` on, and a run
destroys the macros' contents. The details are in :doc:`interface`, "Test
access port" and "Memory BIST".

Known misses
------------

Run route17 is not signed off. The project's pending list holds every open
item with its best figure. These affect you at the chip:

================= ==================================================================
Item              Run route17
================= ==================================================================
setup and hold    functional setup -2.144 ns at slow (235 endpoints, in port 2's
                  merge, worst from ``step[0]`` to ``phase[1]``), met at typical
                  and fast; functional hold -0.438 ns at slow, -0.254 ns at
                  typical and -0.208 ns at fast (47, 74 and 158 endpoints, from
                  the schedulers into configuration scan inputs and the
                  datapath's gate copies); shift hold -0.596 ns at slow and a
                  shift output hold of -0.0016 ns at ``ahb_hreadyout`` at fast;
                  power-down setup -0.563 ns in the AHB read data at slow; shift
                  setup and the recovery from ``trst_n`` are met; the port skews
                  are within their limits
layout            28 pins over the slew limit at slow (worst 2.603 ns against
                  2.507); every pin is within its limits at typical and fast
clock insertion   about 3.8 to 3.9 ns at slow, against the 2.5 ns that the
                  specification aims at (see "Clocks and resets")
================= ==================================================================

The list mailbox faults that earlier runs listed here are fixed in the RTL
that route17 was built from. Run route17's bench and gate-level bench
pass on it.

The views add these limits of their own:

* Only the functional mode has a timing model. Shift and power-down are
  described by their SDC alone.
* The model's clock-to-output is the latest arrival, so your hold checks at the
  block's outputs are optimistic unless you use the earliest figures above.
* The slow and fast SPEF are scaled from the nominal extraction, not extracted
  with corner rules.
* Electromigration in your TopMetal2 straps and TopVia2 arrays was not checked.
  The strap layout passes the kit's TopVia2 and TopMetal2 rules on the block's
  GDS.
