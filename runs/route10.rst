Run route10: the frozen core, the split clock gates and the incremental ECO in one make signoff
===============================================================================================

Run ``route10`` is ``make signoff NUM_CORES=12`` in a clean clone of commit
``b5e94d5``, run alone and without a stop: the flow to GDS, the ECO, the whole
sign-off with ``--record``, the own checks and ``make views``. It is the first
full run with the frozen core of commit ``6d1710c``, the clock tree changes of
trial cts3 (a branch for each strip register, the memory BIST read gate split
by column) and the incremental ECO of trial eco4 in its make recipe. The
changes made during the run (corner capacitance, long-wire repeaters, clock
fanout split, the ECO's shift recovery repair and functional check, the
mailbox fix) are not in it.

.. image:: route10_layout.png

Stage figures
-------------

The flow's figures are at nominal capacitance for both corners (see
:doc:`eco5`).

=====================================  ==========  ==========  ==========  =============================================
Stage (slow corner)                    WNS (ns)    TNS (ns)    Hold (ns)   Other
=====================================  ==========  ==========  ==========  =============================================
Floorplan                              --          --          --          core 5,905.44 x 1,183.14 um (frozen), 52.2%
Placement, after repair (ideal)        -0.551      -4.8        --          on the time base count
Clock tree, after repair               -0.496      -48.2       +0.030      BIST read gate split into 14; 1,204 hold buffers
Global routing, after repair           -0.170      -0.8        +0.027      9 tracks of overflow (route8: none)
Detailed routing                       --          --          --          0 violations, 17 min
Final report                           -0.96       -28.26      --          65 antenna nets
ECO, own extraction, before            -0.961      -26.5       -0.328      248 design-rule violations
ECO round 1, after routing             -0.536      -7.9        -0.053      81 design-rule violations, 66 antenna nets
ECO round 2, after routing             -1.306      -3.6        +0.026      dropped: worse WNS than at its start
ECO shift repair                       --          --          --          shift hold -0.459 to -0.084 ns; dropped
=====================================  ==========  ==========  ==========  =============================================

Each ECO routing step took 9 to 11 minutes on 12 threads. Round 2's repair
reported +0.003 ns, and its routing left one path at -1.306 ns although total
negative slack fell from -7.9 to -3.6 ns, so the round rule dropped it and
ended the rounds. The shift repair cost functional setup (-0.536 to
-0.792 ns), so the functional check dropped it too. The final database is
that of round 1. The antenna diodes that each step puts at the gates over the
rule did not lower the count here (65 before, 66 after round 1), unlike trial
eco5 (53 to 1 in three rounds); the cause is not traced.

The ECO's shift session also timed ``trst_n`` recovery at the TAP at
+0.87 ns, where the sign-off reads about -0.67 ns on route8 and eco5. The
input delay of ``trst_n`` counts from the mean clock arrival, which the two
sessions appear to compute differently; this is not traced.

Sign-off
--------

The sign-off step of the make (``signoff run signoff/davao_tas.toml --record
--out build/signoff/full``) ran alone on the machine. Its verdict::

  SIGNOFF FAIL davao_tas (not signed off): 22 passed; failed: ir, clocks, goals;
  open: mutants, antenna, slack, electrical; not applicable: lock, frozen,
  levels, faults, record

=============  ======  ==========================================================================
Check          Result  Figures
=============  ======  ==========================================================================
rtl            pass    every register and output proved, with the split clock gates in the netlist
equiv          pass    every register and output proved
crossings      pass    30 of 30
bench          pass    14 of 14
gatesim        pass    18 of 18
coverage       pass    8 of 8
power          pass    5 of 5
routing        pass    6 of 6
lvs            pass    11 of 11
clocks         pass*   every clock item passes (route8: ``fabric_clk`` port skew 0.898 ns, clock
                       slew 186 ps); fails only on its stale pending row
mutants        open    25 of 30 (85% needed), 19 of 20 in control logic
slack          open    func setup -0.986 ns (238 endpoints) from ``u_power_sequencer.clamp_open``
                       into the list macro 1 address, then the AHB read path (-0.967 ns) and
                       port 1's drain synchroniser into port 2's merge (-0.908 ns); func
                       recovery -0.126 ns; func hold -0.015 ns at slow and -0.041 ns at fast;
                       shift hold -0.339 ns, shift recovery met; powerdown setup -0.967 ns
electrical     open    50 slew (worst 3.53 ns at the test enables of the split read gate copies),
                       81 capacitance, 47 fanout (clock buffers with 16 loads) at slow; the clock
                       pins of two receive buffer macros over their slew limit at typical and
                       fast (0.78 and 0.65 ns)
antenna        open    66 nets, worst ratio 485 against 200
ir             fail    ``VSS`` 1.64% (19.7 mV, at 1.6%), ``VDD_AON`` 1.49%, ``VDD_SW`` 0.46%
drc            pass    3 of 3 (density not checked); the whole sign-off took 2 h 5 min
goals          pass*   die area 7,055,105 um2 (5,915.04 x 1,192.74 um) against at most 7,056,000;
                       fails only on its stale pending row
record         --      21 figures written to ``runs/signoff.csv``
=============  ======  ==========================================================================

The rows marked ``pass*`` pass every item of their own and fail only because
the commit's pending list still held a row for them, which the sign-off asks
to remove. Those rows are removed after this run, and ``runs/signoff.csv`` is
this run's record. At the typical corner the peak workload drew 125.9 mW,
72.6 mW of it in the clock network (route8: 125.9 and 72.5 mW).

Every miss except the ``VSS`` drop stands on the pending list. The ``VSS``
drop is new: route8 had 1.47% with the taps of its own outline. The worst
point lies on the south edge between the two eastern ``VSS`` taps (4,418 and
5,418 um), under the south macro row:

.. image:: route10_ir_VSS.png

``VDD_AON`` (17.9 mV worst) and ``VDD_SW`` (5.5 mV worst):

.. image:: route10_ir_VDD_AON.png

.. image:: route10_ir_VDD_SW.png

The causes of the remaining slack and electrical misses are in the flow, not
in the RTL: the worst paths are long nets on weak drivers, timed by the flow
and the ECO at nominal capacitance. The changes committed during the run
address them (see :doc:`eco5` and :doc:`rc1`), together with the split read
gate's test enables (commit ``f53cd46``) and the clock buffers over the fanout
limit (commit ``ffa2664``).

Own checks
----------

The make then ran the own checks on the ECO's netlist: four-state (2,118
samples of 20 control outputs, none unknown in or after reset), power-cycle
(78,366 switched bits unknown while asleep, 0 always-on flops and 0 outputs
unknown, 8 frames before and after on all four ports) and scan shift (each of
the 8 chains, longest 2,748, and ``SCAN_ALL`` in 18,318 shifts), the memory
BIST (March C- on all 14 macros through the TAP, ``MBIST_STATUS`` 0x5 over
AHB) and the measurements (59.8% utilization, 86.6% of flops behind clock
gates) all pass. ``make views`` was still running when this record was
written; its Liberty arc check runs the scripts of ``b5e94d5``, which the
commits after it correct (see :doc:`views_route8`).

Clocks
------

The clock checks pass at every corner. From an ideal edge at the pin, the
mean insertion at slow is 4.65 ns on ``line_clk``, 4.71 ns on ``fabric_clk``
and 4.40 ns on ``tck`` (route8: 5.12, 5.24 and 5.17 ns), and 1.97, 2.01 and
1.84 ns at fast, measured by ``make -C checks liberty_arcs CORNERS="slow
fast"`` on views written again from this run's database by the present
``scripts/write_views.tcl``, which also passes its arc check there. The 2.5 ns
aimed at is still missed.

.. image:: route10_clocks.png
