Run route12: the datapath clock roots beside their gates and one synchroniser per port
======================================================================================

Run ``route12`` is one uninterrupted ``make signoff NUM_CORES=12`` of commit
``c223d6a`` in a clean clone. It is the first whole run of the RTL after
route11: the carry-select sums of the schedulers and the time base, the
template request registered beside the list macro, the scheduler's list
switch fix and the settle count. The flow changes since route11 are the ECO
without its wire length limit and with a last antenna step, a buffer at far
macro clock pins, the strips' ground joined to the switched straps, and the
two fixes below, which came from reading route11 and the first placement of
this run.

.. image:: route12_layout.png

The picture is the routed layout before the ECO (the flow's own image of
``6_final``), since the ECO's image was not yet written.

Two causes found before the run
-------------------------------

Route11's ``fabric_clk`` port skew of 1.127 ns was traced on its final
database. The always-on port registers (the AHB slave, the registers and the
sequencer) were clocked at 3.7 to 4.0 ns and the datapath's at 4.8 to 5.4 ns.
The datapath fabric clock gate stands in the always-on region at x = 107 um,
where placement put it, and its root buffer had been moved 1,030 um east into
the switched region by the domain legalisation, after the clock balance had
measured it beside the gate::

  u_clock_control.u_datapath_fabric_gate.u_gate/GCLK (sg13g2_slgcp_1)
      cap 0.192 pF   slew 1.212 ns   delay 0.990 ns

A repair buffer on the clamp register's input was moved the same way into
the south strip, which gave the slew of 4.39 ns at ``load_slew84650/A``.
Commit ``4321f8a`` keeps a cell that a tool placed in the always-on area
always-on when only its loads lie in another group, since an always-on cell
may drive switched and strip cells. On route11's placed database the root
buffers then stay beside their gates.

The first placement of this run (stopped after the clock tree) had its worst
path from ``u_datapath.g_port[1].u_drain_sync.q`` into port 2's selector
(-0.77 ns): synthesis had merged the four ports' drain synchronisers, which
share their input, into one pair at port 1. Commit ``c223d6a`` keeps every
synchroniser's two flops, and the run was started again from that commit.
No other synchroniser had been merged.

Figures by stage
----------------

Slacks are at the slow corner in ns, with the sign-off's capacitance scaling.

==============================  ===================================  ===============================
Stage                           route12                              route11
==============================  ===================================  ===============================
Placement, after repair         -0.64 line, -1.29 fabric             -1.99 line, -0.99 fabric
Clock tree, after repair        -1.132, hold +0.030 (893 buffers)    -1.521 (977 hold buffers)
Global routing overflow         49 (Metal4 20, Metal5 15)            0
Global routing, after repair    -1.29 line, -0.01 fabric, TNS -23.3  -1.700, TNS -77.5
Detailed routing                0 violations, 55 antenna nets        0 violations, 45 antenna nets
After routing (flow report)     -0.86 line, -0.76 fabric, TNS -8.0   -1.768
==============================  ===================================  ===============================

At placement the worst fabric path ran from ``u_clock_control.u_line_up_sync``
in the always-on region through 2.4 ns of buffered wire into the receive
egress, 3 to 4 mm east, and then through 8 ns of its logic. After global
routing the worst line path was a scheduler's window arithmetic
(``difference_high`` to ``remaining_stepped``), whose last gate, an
``sg13g2_xnor2_1``, took 1.84 ns into a long wire. The detailed router
cleared global routing's 49 overflows and ended with no violation.

Clock arrivals
--------------

Mean clock arrival at the slow corner on the routed database before the ECO
(its own extraction, nominal capacitance), by unit:

===============================  ==========  ========  ========
Registers                        Mean        Min       Max
===============================  ==========  ========  ========
``fabric_clk``, AHB slave        4.162       4.073     4.267
``fabric_clk``, registers        4.212       3.987     5.763
``fabric_clk``, datapath ports   4.37-4.43   3.770     4.718
``line_clk``, schedulers         3.94-4.01   3.646     4.172
``line_clk``, datapath ports     4.23-4.24   3.770     4.460
``line_clk``, configuration      4.300       3.895     5.771
===============================  ==========  ========  ========

The always-on and datapath registers of ``fabric_clk`` now lie within about
0.25 ns of each other, against 1.1 ns in route11. The latest registers of
``u_registers`` and ``u_config_sync``, at 5.76 ns, are configuration registers
that placement put into the strips beside their datapath loads. They hang on
strip chains of the commit clocks, which the clock balance found 0.9 to 1.1 ns
later than the trees at the tree stage and cannot make earlier, since it only
adds delay (45 registers on four chains). Their own clock gate beside them
would answer this. It is not in the flow yet.

ECO
---

The ECO's own figures, each after extraction at the sign-off's corners:

================================  =======================  ==========  ==========  ======  =======
Step                              Setup WNS                TNS         Hold WNS    Rules   Antenna
================================  =======================  ==========  ==========  ======  =======
Before (routed database)          -1.598                   -34.7       -0.346      35      55 nets
Round 1 (933 cells, 1,070 nets)   -0.840, kept             -4.7        -0.058      21      21
Round 2 (71 cells, 128 nets)      -0.846, kept             -4.0        -0.014      16      5
Round 3 (8 cells, 66 nets)        -0.817, kept             -4.0        -0.024      16      0
Shift repair, shift mode          -0.914 to +0.030         -6.9 to 0   -0.427 to   16      9
                                                                       -0.122
Shift repair, functional mode     -0.814, kept             -4.3        +0.026      16      9
================================  =======================  ==========  ==========  ======  =======

Round 1 of route11 had been dropped at -5.511 ns. Without the wire length
limit (commit ``1a669fc``) the first round kept its estimate within 0.3 ns
after routing. Each round ended with its antenna diodes and no routing
violation. After round 3 the six endpoints left are the window arithmetic of
``g_scheduler[0]`` (``remaining_stepped``, the same path as at global routing),
which sizing and buffering no longer improve. It needs a shallower sum in the
RTL.

Sign-off lines
--------------

The sign-off (``--record``) started after the ECO and stopped when the
session ended, after 1,351 s and the routing check. It therefore wrote no
report and no record line, and gave no verdict. Its lines:

==================  ======  ============================================================
Check               Result  Note
==================  ======  ============================================================
slack               OPEN    func setup -0.619 ns at slow, ``g_scheduler[0]``
                            ``difference_high[23]`` to ``remaining_stepped[13]``,
                            9 of 38,752 endpoints, -2.669 ns in all; powerdown
                            setup the same path (3 endpoints); shift hold
                            -0.056 ns at fast, ``u_registers.admin_incr_ns[5]``
                            to ``u_config_sync.time_incr_ns[5]`` (1 endpoint);
                            60 of 63 items pass
clocks              OPEN    tck port skew in shift at slow 1.555 ns against 1.5,
                            ``u_config_sync.line_cfg[229]`` at 5.71 ns against a
                            mean of 4.155 (4 of 11,926 port registers, the
                            configuration registers in the strips); 23 of 24
electrical          OPEN    8 slew pins (buffer macro inputs, worst ``A_ADDR[5]``
                            0.634 ns against 0.595) and 8 capacitance pins
                            (buffer macro data outputs, worst 76.7 fF against 64)
                            at slow in each mode, 1 at typical; ``tdi`` meets
                            logic with no port buffer; 18 of 28
mutants             OPEN    24 of 30 (80%, 85% needed), control logic passes
antenna             FAIL    no net over the rule; fails only because the pending
                            row ``davao_tas:antenna`` had nothing left to excuse
                            (the row is removed after this run)
rebuilt, design,    PASS
placement, size,
structure, bench,
equiv, grid,
macros, coverage,
parasitics,
corners,
crossings,
exceptions,
constrained, sdc,
power, rtl,
gatesim, routing
==================  ======  ============================================================

IR drop, DRC, LVS, the views and the checks after them did not report.

So the antenna class is closed in route12: 55 nets after routing, 0 after
the ECO, and none in the sign-off's own check.

Open after this run
-------------------

- The worst setup path is the scheduler's stepped window sum, which commit
  ``bf9d908`` forms beside the compare.
- The macro output capacitance (no Liberty limit, so repair never saw it),
  the macro input slew and the bare ``tdi`` port are taken up by commits
  ``219dea0`` and ``e17c93e``.
- The tck port skew comes from configuration registers that placement puts
  into the strips, on the commit clocks' strip chains; not yet changed.
- The shift hold endpoint at fast is left after the ECO's shift repair.
- IR drop, DRC and LVS of this layout are not known.

The commits after ``c223d6a`` are not in this run.
