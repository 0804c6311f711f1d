Run route5: the layout built by make signoff
============================================

Run ``route5`` is the first layout built by ``make signoff`` from a clean
checkout. The flow ran from commit ``8f3a401`` (synthesis to the grid) and
``dd2aac5`` (placement onwards, which changed only the placement setting
before placement began), and ``make signoff`` then ran the whole sign-off and
the own checks from commit ``8ae0de4``, whose later changes touch no flow
input. It is the frozen RTL of commit ``0ffc993``.

.. image:: route5_layout.png

What changed since run route3
-----------------------------

* Synthesis keeps the state machines in their RTL encoding (``SYNTH_ARGS =
  -nofsm``): 165,301 cells against 163,545.
* Global placement keeps its timing-driven repairs virtual and converged at
  iteration 1,415 (run route4 showed why, see :doc:`route4`).
* Switched scan chains reach the TAP through isolation clamps, every chain
  ends on a flop with a reset, and test mode reaches the clock gates through
  buffer trees (86 always-on and 310 switched pins).
* ``VSS`` is joined across the domain gap on Metal1 (149 joins).

Flow
----

================================  ==================================================
Stage                             Result
================================  ==================================================
global placement                  converged at iteration 1,415 (391 s)
detailed placement                -13.84 ns fabric, -7.11 ns line (ideal clocks)
clock tree and repair             -14.38 ns before repair, -1.311 ns after (TNS
                                  -297.1 ns); 760 hold cells, hold +0.030 ns
global routing                    74 tracks of overflow at 36.2% use (route3: 273);
                                  estimate -2.529 ns setup, -0.190 ns hold
detailed routing                  0 violations, 19 min 13 s
flow to GDS                       58 min of stage time on eight threads
================================  ==================================================

The worst path after detailed placement ran from ``u_clock_control.u_line_up_sync.q``
to ``u_datapath.u_rx_egress.read_addr[2]`` through ``sg13g2_nor2_1`` and
``sg13g2_inv_1`` cells driving 0.15 to 0.29 pF each. Repair after the tree
resized them.

Sign-off
--------

The whole run (``signoff run signoff/davao_tas.toml``, modes ``func``,
``shift`` and ``powerdown`` at the slow, typical and fast corners) ended with
SIGNOFF FAIL. These checks pass: design, size, placement, structure, bench,
grid, parasitics, corners, coverage, macros, exceptions, constrained, sdc,
power, routing, gatesim, lvs, drc (the kit's macros as black boxes, density
not checked, 1 h 47 min) and goals. The lock was not compared, since the
clean checkout has no reference copy beside it.

==============  =================================================================  ==================
Check           Run route5                                                         Run route3
==============  =================================================================  ==================
slack           func slow setup -3.304 ns (1,871 endpoints, -1,540 ns), hold       -4.127 ns setup,
                -0.410 ns; shift recovery -5.52 ns, hold -1.82 ns                  -0.528 ns hold
electrical      839 slew, 212 capacitance, 53 fanout violations (func slow)        570, 70, 48
clocks          port skew 0.554 ns on fabric_clk (3 registers over), 5.49 ns       0.716 ns (320),
                on tck in shift mode                                               5.55 ns
antenna         432 nets                                                           383 nets
ir              passes: VSS 1.41%, VDD_AON 1.17%, VDD_SW 0.45%                     VSS 2.0% (fail)
rtl             386 of 18,514 registers differ, through 9 RTL registers            4,598 registers
                without a partner
equiv           8 TAP lockup registers (as listed)                                 the same
gatesim         passes on both netlists                                            tap run failed
crossings       28 of 30; the two crossings unsafe in the RTL                      27 of 30
mutants         23 of 30 (control logic 16 of 20)                                  the same
rebuilt         the committed supply taps were route3's, 1.44 um west of this      passed
                run's straps; the file now holds this run's
==============  =================================================================  ==================

Three checks failed on the project's own records rather than on the
design: ``ir`` passed its items but failed on its ``signoff/pending`` row,
which was written for run route3's drop and is now removed; ``rebuilt``
found that the committed supply taps were route3's; and ``record`` found
that ``runs/signoff.csv`` holds run route3's figures (setup, hold, wire
length and excepted endpoints differ). The record is rewritten only by a
whole run with ``--record``, which has not been made on this layout.

Each open item stands in ``signoff/pending`` with its cause. The worst setup
path starts at the port ``ahb_hwdata[1]``, and the worst fanout is 73 at the
gate that drives the receive stream clamps' enable. The worst slew is on the
inverted test mode net, which the flow's constraints hold constant, so repair
leaves it.

Own checks
----------

On the final netlist and database: four-state simulation, power-cycle
simulation (failed on run route3) and scan shift through the 8 chains and
``SCAN_ALL`` (longest chain 2,744 flops) pass. The measurements give 58.7%
utilization of the core in cells and macros (2,181,090 um2 of cells,
1,906,779 um2 of macros), 86.7% of 18,608 flops behind clock gates, and port
register clock arrivals spread over 2.52 ns on ``fabric_clk`` (1,057
registers), 0.84 ns on ``line_clk`` (85) and 0.11 ns on ``tck`` (44), from the
flow's own parasitics.
