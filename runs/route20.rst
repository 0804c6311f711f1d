Run route20: the mended RTL laid out, with the repair's buffer chains removed
==============================================================================

Run ``route20`` is one uninterrupted ``make signoff NUM_CORES=12`` in a
clean clone of commit ``29b0b34``, from synthesis to the sign-off, the own
checks and the views. Its RTL is route19's (the seven transmit, schedule and
status mends). Against route19 the flow removes the setup repair's buffer
chains after the clock tree's repair and after each repair at global
routing, and repairs hold in a call of its own after them
(``flow/buffer_chains.tcl``). The commits after ``29b0b34`` change
documents, the bench and the model only, none of which the flow reads; the
sign-off's bench and mutant checks ran on the bench of ``29b0b34``.

.. image:: route20_layout.png

The picture is the flow's own image of the ECO variant's ``6_final``.

Cause and fix
-------------

Route19's global routing was led by a gate window register of port 3's
gate scheduler, ``g_scheduler[3].u_gate_scheduler.gate[36]``, reached
through a chain of 21 ``sg13g2_buf_1`` that the clock tree stage's setup
repair had inserted after one ``sg13g2_o21ai_1`` (the chain is absent from
the placed database). The chain was 2.3 ns of a path that failed by
0.224 ns. Trial cts19, the chain removal and a sizing pass without buffering
on route19's tree database in a scratch session, took that endpoint out of
the ten worst, and the flow of ``29b0b34`` makes that step part of the tree
and global routing stages.

In route20 the tree stage removed 24 chained buffers and sized what was left
without buffering, and a probe of the run's ``4_cts.odb`` read the gate
register at +0.14 ns on placement estimates. The stage's repair table still
ended at -0.332 ns, at ``u_datapath.line_stat_data[4]``, but global routing
started from -1.478 ns (route19 -1.496) and its repair calls ended at
-0.176 ns (route19 -0.182 after its first call), with no overflow left.

Figures by stage
----------------

Slacks are at the slow corner in ns, from the flow's repair tables, logs and
reports.

==============================  ==========================================  ============================================
Stage                           route20                                     route19
==============================  ==========================================  ============================================
Synthesis                       181,975 cells, 18,813 flip-flops            the same
After detailed placement        -0.558 legalized (TNS -12.5), -0.050        the same
                                (TNS -0.3) after the repair
Clock tree, after repair        -0.332, hold +0.030 (1,389 hold buffers),   -0.332, hold +0.030 (1,389 hold buffers)
                                24 chained buffers removed
Global routing, first route     15 overflow (Metal4 12, Metal5 3)           7 (Metal4 5, Metal5 2)
Global routing, before repair   -1.478, TNS -130.7, 1,100 endpoints         -1.496, TNS -141.1, 1,186 endpoints
Global routing, stage's repair  -0.179 by its table, -0.281 (TNS -2.0)      -0.198 by its table (-1.603 read after)
                                read after, 1,799 s
Global routing, fresh route     -1.050, TNS -28.3, hold -0.052, overflow 0  -2.397, TNS -52.8, hold -0.213
Global routing, repair calls    -0.176, TNS -0.7, hold +0.030 (4 chained    -0.182, TNS -2.3, hold +0.019 after call 1
                                buffers removed in call 2)                  (the run ended there)
Detailed routing                0 violations, 53 antenna nets, 18 min       not run
After routing (flow report)     -0.10, TNS -0.31                            not run
ECO, before (own extraction)    -0.653, TNS -3.7, hold -0.113, 9 design     not run
                                rule violations, 53 antenna nets
ECO, final                      -0.217, TNS -1.3, hold +0.027, 11 design    not run
                                rule violations, 0 antenna nets
==============================  ==========================================  ============================================

The flow from synthesis to GDS took 2 hours 22 minutes on twelve threads,
of which global routing took 58 minutes and its stage repair 30 of them.
The ECO took 92 minutes and the sign-off 2,129 s beside the own checks and
the views.

The ECO
-------

Its own lines (setup and hold at slow on its extraction)::

  ECO before: setup WNS -0.653 ns, TNS -3.7 ns; hold WNS -0.113 ns
  [INFO RSZ-0032] Inserted 535 hold buffers.
  ECO after_round_1: setup WNS -0.651 ns, TNS -3.8 ns; hold WNS -0.012 ns
  ECO round 1: kept
  ECO shift: functional setup WNS -0.610 ns (step round_1 -0.651), TNS -4.0 ns (-3.8); hold WNS 0.027 ns (-0.012)
  ECO sized_2: setup WNS -0.147 ns, TNS -0.7 ns; hold WNS 0.027 ns
  ECO round_2: pass 1, 0 drivers of nets over a limit, 0 sized up
  ECO after_round_2: setup WNS -0.217 ns, TNS -1.3 ns; hold WNS 0.027 ns
  ECO round 2: kept
  ECO after_round_3: setup WNS -0.231 ns, TNS -1.3 ns; hold WNS 0.028 ns
  ECO round 3: dropped, worse than at its start; the database of the step before stands
  ECO antenna: kept, 2 nets over the rule before and 0 after

The driver sizing found no driver although two macro enables of port 2's
express buffer stood at 0.68 ns of slew: ``drivers_over_limits`` looked each
net up by its hierarchical name, which misses names with brackets, and
skipped the net (``u_datapath.g_port[2].express_write_enable``) as if it
were a clock net. ``b4e719d`` takes the database net from the timer.

Trial eco20t ran one more round of ``flow/eco.tcl`` with that fix
(``ECO_ROUND=4``, six threads) on a copy of the run's final ECO database. It
found and sized the inverter (``pass 1, 1 drivers of nets over a limit, 1
sized up``, 9 design rule violations left of 11), but its setup sizing read
-0.231 ns once routed against -0.217 ns at its start, as round 3 had, so
the round was dropped by its rule and the trial was stopped there. Sizing
for setup gains about 70 ps by the round's own figures and loses it once
routed; a round of driver sizing alone, kept on its own figures, is not yet
in the ECO.

Sign-off
--------

The sign-off (``--record``)::

  FAIL  rebuilt      0 of 1 items passed, 0 s
          fail signoff/davao_tas_power.toml: differs from build/davao_tas_power.toml
  OPEN  electrical   22 of 28 items passed, 741 s
          fail slew/func/slow_1p08V_125C: 2 pins over; worst u_datapath.g_port[2].u_express_buffer.u_macro/A_WEN 0.6703 ns (at most 0.5952), u_datapath.g_port[2].u_express_buffer.u_macro/A_MEN 0.6703 ns (at most 0.5952)
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_datapath.g_port[1].u_preempt_buffer.u_macro/B_DOUT[7] 67.17 fF (at most 64)
  OPEN  slack        61 of 63 items passed, 863 s
          fail setup/func/slow_1p08V_125C: -0.09337 ns (at least 0), u_ahb_slave.bus_addr[2]$_DFFE_PN0P_/Q to u_ahb_slave.hrdata[2]$_DFF_PN0_/D; 6 of 39340 endpoints miss, by 0.2933 ns in all
          fail setup/powerdown/slow_1p08V_125C: -0.09337 ns (at least 0), u_ahb_slave.bus_addr[2]$_DFFE_PN0P_/Q to u_ahb_slave.hrdata[2]$_DFF_PN0_/D; 1 of 10309 endpoints miss, by 0.09337 ns in all
  OPEN  clocks       21 of 24 items passed, 1815 s
          fail slew/func/typ_1p20V_25C: 436.28 ps (at most 150), g_scheduler[0].u_gate_scheduler.target[61]$_DFFE_PN0P_/CLK; 3 of 18781 pins over
  OPEN  mutants      1 of 2 items passed, 2129 s
          fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
  SIGNOFF FAIL davao_tas (not signed off): 24 passed; failed: rebuilt; open: mutants, slack, clocks, electrical; not applicable: lock, frozen, levels, faults, record

(The electrical and clock slew lines repeat in shift and power-down mode.)
The FAIL is ``rebuilt``: one ``VDD_SW`` tap of the new layout stands at
x = 2,422.80 um where the committed supply taps had 2,372.80 um. The taps of
this run are now committed in ``signoff/davao_tas_power.toml`` and
*Integration*; the IR drop check of this sign-off read the committed taps of
before, with the one ``VDD_SW`` tap 50 um off.

Every hold check now passes in every mode and corner (route18 missed
functional and shift hold at fast by 7 and 3 ps), and the ``fabric_clk``
port skew, which failed in route18 at 0.573 ns, passes at 0.328 ns. Setup
misses at one AHB read path by 0.093 ns at slow, in functional and
power-down mode. The clock slew item is new: three clock pins of port 0's
gate scheduler reach 436 ps at typical against 150 ps; slow and fast pass.
Its net and driver have not been traced.

==========  ==============  ==============  ==============  ==============  ==============  ==============
Mode        setup, slow     hold, slow      setup, typical  hold, typical   setup, fast     hold, fast
==========  ==============  ==============  ==============  ==============  ==============  ==============
func        -0.093          +0.190          +1.999          +0.108          +2.983          +0.050
shift       +15.718         +0.185          +18.904         +0.108          +20.675         +0.050
powerdown   -0.093          +0.236          +2.114          +0.133          +3.075          +0.055
==========  ==============  ==============  ==============  ==============  ==============  ==============

=========================================  =====================================================
Check                                      route20 figure (route18)
=========================================  =====================================================
IR drop at peak power                      ``VDD_AON`` 1.019%, ``VSS`` 0.882%, ``VDD_SW`` 0.461% (0.979, 0.890, 0.467; at most 1.6%)
port skew at slow, func                    ``line_clk`` 0.178 ns, ``fabric_clk`` 0.328 ns, ``tck`` 0.531 ns (0.181, 0.573, 0.420)
``tck`` port skew in shift, slow           1.388 ns (0.533; at most 1.5)
power at the workload                      128.8 mW (127.5)
utilization                                63.0% (62.3%)
=========================================  =====================================================

The other 24 checks pass, among them routing, LVS, DRC on the main deck, the
antenna rule, crossings (30 of 30), equivalence, rtl, the bench (16 of 16),
the gate-level bench (22 of 22), coverage, power and the die area goal.
Every own check passes on the final netlist and database: four-state (2,118
samples), power cycle, memory BIST on all 14 macros, measure, scan shift
through each chain and ``SCAN_ALL``, and the views' pin order, TopMetal2
spacing and Liberty arcs.

Congestion and the worst path
-----------------------------

The flow's congestion picture of the final layout, and its worst path:

.. image:: route20_congestion.png

.. image:: route20_worst_path.png

Open after this run
-------------------

* Setup: the AHB read path from ``bus_addr[2]`` to ``hrdata[2]`` at
  -0.093 ns, and ECO setup sizing that loses its gain once routed.
* Electrical: the macro enables' driver, which ``b4e719d`` now finds but
  which no kept round has sized yet, and the macro output ``B_DOUT[7]``,
  which the driver sizing skips as a fixed instance.
* Clock slew at typical at three scheduler clock pins.
* Mutants, 24 of 30 against 26: the same six survivors, argued in
  ``signoff/pending``.

Not run on this layout: ``make release``, the kit's extra DRC rules and
density, and the ``make eco-clock`` step.
