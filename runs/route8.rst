Run route8: an uncongested floorplan, one ECO round, the whole sign-off
=======================================================================

Run ``route8`` is ``make signoff NUM_CORES=12`` in a clean clone of commit
``b349e5c``, run without a stop: the flow to GDS, the ECO, the whole sign-off
with ``--record``, the own checks and ``make views``.

Run route7 had three faults in its layout, and each one is fixed here at its
cause:

* Its LVS short joined ``VDD_AON`` and ``VDD_SW`` on Metal1 at 1134.59,
  1168.02 um. The first strip row above the switched region shares the top
  switched row's VDD rail, and the grid drew that rail as ``VDD_SW`` from the
  region's edge back into the always-on region. Such an edge row is now cut at
  the region's west edge like the rows inside it (``flow/rows.tcl``). The
  floorplan check then finds no rail of one supply in the other domain.
* Its 38 Metal5 shorts and the global-routing overflow of runs route5 to
  route7 lay at the top of the stream channel. About 155 stream pins stood
  two tracks apart over a channel of 143 um, so their clamps and port buffers
  spread along the strip over the next macro, and the strip's few horizontal
  tracks overflowed. The stream channel is now at least 240 um (285 um here)
  and the stream pins three tracks apart, so each cell lies below its pin.
* The AHB pins stood over the north list macro, whose port buffers had only
  the rows above it. They now start east of it.

The ECO also puts diodes at the gates that break an antenna rule on its new
guides before it routes every net again.

.. image:: route8_layout.png

Stage figures
-------------

=====================================  ==========  ==========  ==========  =========================================
Stage (slow corner)                    WNS (ns)    TNS (ns)    Hold (ns)   Other
=====================================  ==========  ==========  ==========  =========================================
Placement, after repair (ideal)        -0.591      -7.5        --          91 chained repair buffers removed
Clock tree, after repair               -0.355      -18.2       +0.030      868 hold buffers
Global routing, after repair           -0.172      -10.6       +0.030      no overflow (route7: 46 tracks)
Detailed routing                       --          --          --          0 violations, 16 min (route7: 38 shorts, 71 min)
Final report                           -1.46       -30.34      --          53 antenna nets after routing
ECO, own extraction, before            -1.457      -30.5       -0.447      235 design-rule violations
ECO, after repair                      -0.220      -0.7        +0.030      145 design-rule violations
ECO, after routing every net again     -1.209      -14.9       -0.131      87 design-rule violations, 0 router violations
=====================================  ==========  ==========  ==========  =========================================

Global routing ended with no overflow after 70 s (route7: 46 tracks after
286 s), and the detailed router finished with no violation in 16 minutes
(route7: 38 Metal5 shorts after 64 iterations and 71 minutes). The final
report's worst setup went from -4.82 to -1.46 ns, because the routes no longer
detour round a congested strip. The flow's antenna diodes were 409 and then 28
after global routing, and the ECO added 33 on its new guides.

The ECO repaired setup from -1.457 to -0.220 ns and hold from -0.447 to
+0.030 ns, and then routed every net again along its guides, which gave back
most of the setup gain (-1.209 ns) and left hold at -0.131 ns. That loss is
the cost of the full reroute that the router's fault forces (DRT-1010, run
eco3).

Sign-off
--------

``make signoff`` ran its sign-off step (``signoff run ... --record``) beside a
release run (``signoff run ... --release``) started by hand in the same clone.
Together they ran out of memory: after 30 minutes the kernel killed the main
process of both, and the make went on to the own checks and the views and
ended with an error. The whole sign-off was then run again, alone, with the
same command (``signoff run signoff/davao_tas.toml --record --out
build/signoff/full``) on the same files, in 1 h 58 min, of which DRC took
1 h 50 min. Two sign-off runs must not run side by side on this machine
(47 GB). Its verdict::

  SIGNOFF FAIL davao_tas (not signed off): 20 passed; failed: routing, ir, lvs,
  goals, record; open: mutants, antenna, slack, clocks, electrical; not
  applicable: lock, frozen, levels, faults

=============  ======  ==========================================================================
Check          Result  Figures
=============  ======  ==========================================================================
rtl            pass    every register and output proved
equiv          pass    every register and output proved, TAP lockups and ``tdo`` included
crossings      pass    30 of 30
bench          pass    14 of 14
gatesim        pass    18 of 18
coverage       pass    8 of 8
mutants        open    24 of 30 (80%, at least 85%) with this commit's bench; 19 of 20 in
                       control logic
slack          open    func setup -1.857 ns in port 1's merge (``u_tx_merge.step[1]`` to
                       ``u_tx_selector.gmii_txd[5]``, 170 endpoints), hold -0.065 ns at one
                       receive buffer input at every corner; shift recovery -0.653 ns from
                       ``trst_n``, shift hold -0.216 ns at slow and -0.245 ns at fast (299 and
                       665 endpoints); powerdown setup -0.998 ns
electrical     open    49 slew, 91 capacitance, 49 fanout pins over at slow (route7: 101, 122,
                       50)
clocks         open    20 of 24: ``fabric_clk`` port skew 0.898 ns at slow and 0.613 ns at
                       typical (the early strip clamp copy), clock slew 186 ps at typical at the
                       memory BIST compare registers
antenna        open    50 nets (route7 87), worst cumulative ratio 544 against 200
routing        pass*   every rule clean; fails only on its stale pending row
lvs            pass*   clean; fails only on its stale pending row
ir             pass*   ``VSS`` 1.47%, ``VDD_AON`` 1.24%, ``VDD_SW`` 0.47%; fails only on its
                       stale pending row
drc            pass    3 of 3 (density not checked)
goals          fail    die area 7,096,400 um2 against at most 7,056,000: the flow sized the core
                       from the grown netlist (5,921.28 x 1,186.92 um) instead of holding the
                       frozen one; fixed in commit ``6d1710c``
record         pass*   21 figures written to ``runs/signoff.csv``; fails only on its stale
                       pending row
placement,     pass    --
size,
structure,
grid, power,
parasitics,
corners,
macros, sdc,
constrained,
exceptions,
design,
rebuilt
=============  ======  ==========================================================================

The rows marked ``pass*`` pass every item of their own and fail only because
the commit's pending list still held a row for them, which the sign-off asks
to remove. Those rows are removed after this run, and ``runs/signoff.csv`` is
this run's record.

The worst functional setup is now inside the merge of port 1 on ``line_clk``
(``u_tx_merge.step`` to ``u_tx_selector.gmii_txd``), the path that the closure
review's finding on the merge's pipelining named. The output paths behind the
receive stream clamps, route7's -2.334 ns, now meet their budgets, because each
clamp and port buffer lies below its pin. The only port path that misses is
``ahb_hsel`` into the AHB address capture, by 0.061 ns.

The own checks ran in ``make signoff`` on the ECO's netlist and database:
four-state (2,118 samples, none unknown), power-cycle (78,777 switched bits
unknown while asleep, 0 always-on flops and 0 outputs unknown, 8 frames before
and after on all four ports), scan shift (8 chains, longest 2,748, and
``SCAN_ALL``), memory BIST (all 14 macros, ``MBIST_STATUS`` 0x5) and the
measurements (59.4% utilization, 86.6% of flops gated) all pass. ``make
views`` wrote every view and passed its pin order check. The TopMetal2 spacing
check, run by hand on the views, passes (no TopMetal2 in the block, and the
chip straps of the integration notes pass too). The Liberty arc check, run by
hand, fails on 9 arcs: the latest clock-to-output of ``gmii0_txd[0]`` and
``tx_space[0]`` is 23 to 81 ps later in the model than in the final timing at
every corner, and three input arcs differ by 10 to 13 ps at slow. Its cause is
traced in :doc:`views_route8`. Both checks now run in ``make views``.

Static IR drop at peak workload power, with the supplies ideal at the taps
(white squares), against 1.6% at peak (the specification's 2% at 1.25 times
peak):

===========  ===============  ===============
Supply       Worst drop       Average drop
===========  ===============  ===============
``VSS``      17.6 mV, 1.47%   7.6 mV
``VDD_AON``  14.9 mV, 1.24%   3.8 mV
``VDD_SW``   5.7 mV, 0.47%    4.7 mV
===========  ===============  ===============

.. image:: route8_ir_VSS.png

.. image:: route8_ir_VDD_AON.png

.. image:: route8_ir_VDD_SW.png

What failed or was not checked
------------------------------

* The sign-off step of ``make signoff`` was killed for lack of memory (see
  above), so the run is not one uninterrupted ``make signoff``. The record comes
  from the sign-off run made again alone on the same files.
* The ECO routed every net again and gave back most of its repair; the
  incremental ECO of trial eco4 was not in this commit.
* The clock changes of trial cts3 were not in this commit, so the strip clamp
  copy is still early and insertion is about 5.3 ns at slow.
* The release run (``--release``) was not made. A release run compares its
  figures with the committed record, so it needs a commit that holds this
  run's record, and it must run alone.
* Runs route7 and route8 both built the core sized from the closure RTL, so
  the die area goal fails on both (route7's sign-off had not reached it).
