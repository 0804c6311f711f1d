Integration notes
=================

Davao-TAS is delivered as one flat hard macro, ``davao_tas``, of 5,914.08 by
1,192.74 um, placed between the fabric (north) and the PHY block (south). It
takes a switched supply for its datapath, an always-on supply for everything
else, and three asynchronous clocks, and it is tested through its own TAP. This
page tells you what the chip must provide and what you get back. Every figure
on it comes from run route5, which is not signed off (see "Known misses").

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
``davao_tas.v``             final netlist, flat, without supply pins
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
latency and no derates, so add your own OCV. Each input is driven by
``sg13g2_buf_4`` as in the port constraints. Setup and hold are single values,
and clock-to-output is a table over the output load.

The clock insertion is inside the arcs. An input's setup is therefore often
negative and its hold large (``gmii0_rxd[0]`` at slow: setup -5.36 ns, hold
5.68 ns against ``line_clk`` at the pin), and the ``max_clock_tree_path`` and
``min_clock_tree_path`` arcs of each clock give the range of insertion.

The model keeps one clock-to-output table per arc, with the latest arrival,
and the timer uses it for hold as well. The earliest arrival is up to 2.25 ns
earlier, so for hold at your capturing registers use the earliest figures
below, measured on the final netlist with each corner's SPEF at 20 fF.

=============================== ========== ========== ========== ==========
Output                          Clock      Slow (ns)  Fast (ns)  Model, slow
=============================== ========== ========== ========== ==========
``ahb_hrdata[0]``               fabric     5.61       2.21       5.69
``tx_ready``                    fabric     5.98       2.34       6.87
``rx_data[0]``                  fabric     5.85       2.28       8.10
``rx_valid``                    fabric     6.61       2.54       8.12
``gmii0_txd[0]``                line       8.02       3.08       8.16
``tdo`` (falling ``tck``)       tck        2.12       0.80       2.15
``pm_sleep_ack``                fabric     5.77       2.32       5.87
=============================== ========== ========== ========== ==========

``make -C checks liberty_arcs`` times a few ports of every interface on the
final netlist with each corner's SPEF and on that corner's model, at the same
load and drive. Every setup, hold and latest clock-to-output arc of run route5
agrees within 4 ps. The check fails beyond 10 ps.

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
(x = 12.8 to 1,078.8 um) each pair is ``VSS`` then ``VDD_AON`` and runs the full
height. Over the switched region (x = 1,133.24 to 5,895.24 um) each pair is
``VSS`` then ``VDD_SW`` and runs between the strips (y = 29.32 to 1,165.16 um).
Short ``VDD_AON`` and ``VSS`` pieces over the north and south strips feed the
clamps and port buffers there. The switch for ``VDD_SW`` is the chip's
regulator, so the block contains no switch cell.

The supplies enter at the 16 taps below, all at y = 597.24 um on the
TopMetal1 strap of their net. They are the sign-off's power sources
(``signoff/davao_tas_power.toml``, written by ``make power-sources``). With
ideal sources there, run route5's sign-off found a static drop of 1.41% on
``VSS``, 1.17% on ``VDD_AON`` and 0.45% on ``VDD_SW``, against the block's
limit of 1.6%. Your grid's drop to the taps adds to it. At the peak workload
and the typical corner the block draws 82.1 mW from ``VDD_SW`` and 40.4 mW
from ``VDD_AON`` (68 and 34 mA at 1.2 V).

Chip TopMetal2 straps
~~~~~~~~~~~~~~~~~~~~~

Drop one vertical TopMetal2 strap over each tap, the block's full height, so
that your grid can feed it from the north or the south, and join it to the
tap's TopMetal1 strap with a TopVia2 array centred on the tap. The kit's rule
TM2.bR asks for 5 um between TopMetal2 lines where one is wider than 5 um and
they run side by side for more than 50 um. A strap is therefore 10 um wide
unless another strap stands within 15 um. The only such case is the ``VSS``
and ``VDD_SW`` pair at x = 1,485.24 and 1,493.24 um, whose TopMetal1 straps
are 8 um apart. These two are 4.8 um wide, which is not wide in the sense of
TM2.bR, and leave 3.2 um, above the 2.0 um of TM2.b. All other straps are at
least 58 um apart.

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
``VDD_AON`` 122.80     117.80-127.80      10.0       2 x 10
``VDD_AON`` 422.80     417.80-427.80      10.0       2 x 10
``VSS``     514.80     509.80-519.80      10.0       2 x 10
``VDD_AON`` 672.80     667.80-677.80      10.0       2 x 10
``VDD_AON`` 972.80     967.80-977.80      10.0       2 x 10
``VSS``     1,485.24   1,482.84-1,487.64  4.8        2 x 10
``VDD_SW``  1,493.24   1,490.84-1,495.64  4.8        2 x 10
``VDD_SW``  2,293.24   2,288.24-2,298.24  10.0       2 x 10
``VSS``     2,485.24   2,480.24-2,490.24  10.0       2 x 10
``VDD_SW``  3,093.24   3,088.24-3,098.24  10.0       2 x 10
``VSS``     3,435.24   3,430.24-3,440.24  10.0       2 x 10
``VDD_SW``  3,893.24   3,888.24-3,898.24  10.0       2 x 10
``VSS``     4,435.24   4,430.24-4,440.24  10.0       2 x 10
``VDD_SW``  4,693.24   4,688.24-4,698.24  10.0       2 x 10
``VSS``     5,435.24   5,430.24-5,440.24  10.0       2 x 10
``VDD_SW``  5,493.24   5,488.24-5,498.24  10.0       2 x 10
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
and latches in the functional mode. It was measured on run route5's final
netlist with OpenSTA and each corner's SPEF, one corner to a session, without
derates (``make -C checks liberty_arcs``). Plan your clock tree so that the
chip registers that talk to the block see their clock at the block's pin plus
this insertion.

============== ======== ============ ================= ================= =================
Clock          Period   Pin          Slow (ns)         Typ (ns)          Fast (ns)
============== ======== ============ ================= ================= =================
``line_clk``   8.0 ns   south-west   6.53 (5.82-7.02)  4.04 (3.60-4.35)  2.58 (2.35-2.81)
``fabric_clk`` 10.0 ns  north-west   5.02 (4.48-5.87)  3.12 (2.77-3.61)  2.00 (1.81-2.30)
``tck``        50.0 ns  west         0.69 (0.64-0.74)  0.45 (0.40-0.49)  0.30 (0.27-0.34)
============== ======== ============ ================= ================= =================

The ranges are the earliest and latest flop. The figures cover 11,822 flops on
``line_clk``, 6,328 on ``fabric_clk`` and the TAP's 72 on ``tck``. In scan shift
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

Run route5 is not signed off. The project's pending list holds every open
item with its best figure. These affect you at the chip:

================= ==================================================================
Item              Run route5
================= ==================================================================
setup and hold    functional setup -3.304 ns at slow from ``ahb_hwdata[1]``
                  (1,871 endpoints), so the AHB input budget is not met; hold
                  -0.410 ns inside the block; in shift, recovery -5.52 ns from
                  ``trst_n`` and output hold -0.78 ns at ``ahb_hrdata``
port clocks       port register arrivals spread 0.554 ns on ``fabric_clk``
                  (limit 0.5 ns) and 5.49 ns on ``tck`` in shift (limit 1.5 ns)
AHB reset         the refuse registers behind ``ahb_hreadyout`` and ``ahb_hresp``
                  are cleared by ``fabric_rst_n`` without a synchroniser
gate latency      after a list switch a gate change reaches ``gmiiN_tx_en`` 9 to
                  21 line cycles late, against 5
layout            432 nets over an antenna ratio, and 839 pins over the slew
                  limit at slow
================= ==================================================================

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
