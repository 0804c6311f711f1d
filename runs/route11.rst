Run route11: the sign-off's capacitance, long-wire repeaters and the clock fanout split in a whole run
======================================================================================================

Run ``route11`` is one uninterrupted ``make signoff NUM_CORES=12`` of commit
``cbe5197`` in a clean clone, started alone (other jobs of at most four
threads ran beside it later). It is the first whole run with the changes
that trials eco5 and rc1 tried at single stages: every estimate and
extraction at the sign-off's corner capacitance, repeaters on wires over
600 um at placement and in the ECO, the split of clock buffers over the
fanout limit, the constant test nets repaired again after the tree, the
ECO's recovery and setup repair in shift mode, and the list mailbox RTL fix.

.. image:: route11_layout.png

Figures by stage
----------------

Slacks are at the slow corner in ns, with the sign-off's capacitance
scaling for route11 and nominal capacitance for route10.

==============================  ===============================  ==========================
Stage                           route11                          route10
==============================  ===============================  ==========================
Placement, after repair         -1.99 line, -0.99 fabric         -0.551
Clock tree, after repair        -1.521, TNS -385                 -0.496, TNS -48.2
Hold buffers after the tree     977                              1,204
Clock buffers over 8 pins       50 split, 0 left                 not split
Global routing overflow         0                                9 tracks
Global routing, after repair    -1.700, TNS -77.5                -0.170, TNS -0.8
Detailed routing                0 violations, 45 antenna nets    0 violations, 65
ECO, extracted before           -1.768, TNS -81.0, hold -0.870   -0.961
ECO round 1 after routing       -5.511, dropped                  -0.536, kept
ECO shift repair                kept (func -1.748, hold -0.076)  dropped
==============================  ===============================  ==========================

Placement put port 3's transmit logic about 500 um further west than in
route10, and the merge's template address register beside the list macros,
2.4 mm from its own input logic (trial gp2 has the diagnosis and two
placement settings that did not change it). After global routing the worst
paths had moved into the always-on schedulers: a 32-bit compare subtraction
mapped to 5.7 ns of ripple carry. The ECO's first round estimated -1.572 ns
after its repair and came out at -5.511 ns after routing, because
``repair_design -max_wire_length 600`` on the routed nets added
``sg13g2_buf_1`` repeaters to nets that placement had already buffered::

  wire87320/X (sg13g2_buf_1)   slew 0.811   delay 0.745
  wire87121/X (sg13g2_buf_1)   slew 0.996   delay 0.954
  ...
  u_datapath.g_port[3].u_tx_selector.gmii_txd[6]/D      -5.511 slack (VIOLATED)

The round was dropped by the ECO's own rule. The shift repair then took
shift setup to +0.023 ns and the hold of -0.870 ns to -0.057 ns in shift
mode and -0.076 ns in functional mode, and was kept.

Sign-off
--------

The sign-off (``--record``) started at 23:27, and the machine's memory limit
killed it at 23:46, after 24 of its checks, because a trial ECO, a CI flow
and bench builds were running beside it (about 45 GB in all). So the run
has no verdict and no record. The remaining checks (gatesim, rtl, routing,
ir, drc, lvs, levels, goals and faults) were started again on the same
build with ``--only`` and their own ``--out``, with nothing else of that
size beside them. The lines of the killed run:

==============================  ===========================================================
Item                            route11
==============================  ===========================================================
func setup, slow                -1.554 ns, ``g_scheduler[1]`` target to
                                ``difference_high[14]``, 157 of 38,569 endpoints, -45.35 ns
func hold, fast                 -0.002 ns, one endpoint (list macro read register to
                                port 3's template word)
shift hold, fast                -0.002 ns, the same endpoint; shift recovery met
powerdown setup, slow           -1.554 ns, the same path
powerdown hold                  -0.108 ns slow, -0.062 typical, -0.032 fast, at
                                ``ahb_hwdata`` into ``u_ahb_slave.bus_wdata`` (9 endpoints)
slew                            7 pins over (worst 4.39 ns at ``load_slew84650/A`` and
                                ``u_power_sequencer.clamp_open`` D, against 2.507)
capacitance                     6 pins over, buffer and list macro data outputs
                                (81.0 fF against 64)
fanout                          passes
antenna                         74 nets (the run's ECO has no antenna step)
rebuilt                         fails: the taps of the commit are route10's, while the
                                mailbox fix moved the switched straps by 5.76 um
clocks                          ``fabric_clk`` port skew 1.127 ns at slow and 0.735 ns at
                                typical against 0.5 (91 of 326 port registers, the AHB
                                slave's ``bus_addr`` at 3.685 ns against a mean of 4.812)
mutants                         24 of 30 (one proved equivalent), 18 of 20 on this RTL
                                and bench
power                           passes
pass                            design, size, structure, bench, placement, equiv, grid,
                                crossings (30 of 30), macros, parasitics, coverage, corners,
                                exceptions, constrained, sdc, power
==============================  ===========================================================

Compared with route10, hold in shift mode went from -0.339 to -0.002 ns,
the fanout limit and the macro clock slew now pass, and slew and
capacitance misses fell from 50 and 81 to 7 and 6. Setup is worse, inside
the schedulers' carry chains and port 3's transmit logic. The ``fabric_clk``
port skew, which route10 met, fails again: the AHB slave's port registers
are clocked 1.1 ns before the mean of the port registers. Its cause has not
been traced.

Fixes that followed
-------------------

* ``7f2cc93`` registers the template requests beside the list macro, so the
  cross-strip request has a cycle of its own.
* ``5b1144a`` builds the schedulers' and time base's wide sums from
  carry-select parts (logic-only slack of the compare subtraction -2.27 to
  +1.51 ns on the synthesised netlist).
* ``1a669fc`` drops the wire length limit from the ECO's design-rule
  repair. A trial of the present ECO on this run's routed database was
  stopped in its first round to free memory for the sign-off, so no figure
  of it is recorded.
* ``dc18897`` adds the ECO's antenna step (trial ant1).
* ``aea8e73`` writes the taps of the present floorplan.

Checks run again, own checks and views
--------------------------------------

The checks that the killed run had not reached ran again with ``--only``:

==============================  ===========================================================
Item                            route11
==============================  ===========================================================
routing, gatesim, rtl, lvs      pass (gatesim 18 of 18)
drc                             still running when this record was written
levels, goals, faults           waiting behind drc in the same run
ir                              fails to run on ``VDD_SW`` and ``VSS``: the committed taps
                                (route10's) lie on no strap of this grid; ``VDD_AON`` passes
ir, with the taps this run's    ``VDD_SW`` 0.461%, ``VDD_AON`` 1.318%, ``VSS`` 1.506% (18.1 mV
flow wrote                      at x = 5,090.6, y = 22.7 um), all within 1.6%, from a scratch
                                configuration that includes ``build/davao_tas_power.toml``
==============================  ===========================================================

The make's own checks on the final netlist and database all pass:
four-state (2,118 samples), power-cycle (81,587 switched bits unknown while
asleep, no always-on flop or output unknown, 8 frames before and after on
every port), scan shift (8 chains, longest 2,748, and ``SCAN_ALL`` in 18,320
shifts), memory BIST (all 14 macros, TAP status 0101, ``MBIST_STATUS`` 0x5)
and the measurements (61.3% utilization, 86.6% of flops behind clock
gates). The views pass the pin order, TopMetal2 spacing and Liberty arc
checks. Mean clock insertion at the slow corner is 4.549 ns on
``line_clk``, 4.786 ns on ``fabric_clk`` and 4.658 ns on ``tck`` (route10:
4.65, 4.71 and 4.40 ns), against the 2.5 ns target.

Not recorded
------------

The run has no sign-off verdict and no ``--record`` line, because its
sign-off was killed. The checks above come from two runs on the same build,
so no single run of the sign-off covers them all.
