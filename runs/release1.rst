Release 1.0
===========

Release 1.0 of Davao-TAS is commit ``7dbf3cf``. It was built by run route17
(:doc:`route17`) in a clean clone of that commit: one uninterrupted ``make
signoff NUM_CORES=10`` (flow to GDS, the ECO, the whole sign-off with
``--record``, the own checks on the final netlist and database, and ``make
views``), and then ``make release`` (``signoff run signoff/davao_tas.toml
--release``) on what it built. The flow to GDS took 100 minutes, the ECO
with its finishing steps 64 and the sign-off 22 (3 h 5 min from the clone to
the sign-off's verdict); the release run took 20 minutes.

Verdicts
--------

``make signoff``::

  SIGNOFF OPEN davao_tas (not signed off): 26 passed; open: mutants, slack, electrical; not applicable: lock, frozen, levels, faults, record

``make release``::

  FAIL  electrical   25 of 28 items passed, 493 s
  FAIL  slack        51 of 63 items passed, 517 s
  FAIL  mutants      1 of 2 items passed, 1056 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF FAIL davao_tas (not signed off): 27 passed; failed: mutants, slack, electrical; not applicable: lock, frozen, levels, faults

The release bars fail the same three checks, with the same figures, since
nothing may stand open there. ``record``, which the first run only wrote,
compared route17's figures with ``runs/signoff.csv`` and passed (23 of 23);
``runs/signoff.csv`` is route17's.

The design is not signed off. SIGNOFF OPEN means that every failing check
stands on the pending list (``signoff/pending``); only SIGNOFF PASS signs a
design off, and the release bars admit nothing open.

What is signed off
------------------

These checks pass in route17's sign-off: rebuilt, design, size, placement,
structure, antenna, equiv, bench, grid, coverage, crossings (30 of 30),
macros, parasitics, corners, power, gatesim (18 of 18), routing, exceptions,
constrained, clocks, sdc, rtl, lvs, ir, drc (the kit's main deck) and the
goals (die area among them). Lock, frozen, levels, faults and record had
nothing to judge in the run's clone. Every own check passes on the final
netlist and database: four-state simulation, the power cycle, scan shift,
memory BIST, the measurements, the pin order, TopMetal2 spacing and the
Liberty arcs at slow, typical and fast.

What is open
------------

=============  ==================================================================  ==================================================
Item           Best figure (route17 unless named)                                  Cause
=============  ==================================================================  ==================================================
setup          func -2.144 ns at slow (235 endpoints), met at typical and fast;    routing lengthens port 2's merge nets beside its
               powerdown -0.563 ns at slow (AHB read data)                         template register group, the densest spot of
                                                                                   the layout; the ECO's setup round lost
                                                                                   -7.474 ns in its reroute and was dropped
hold           func -0.438 ns at slow, -0.208 ns at fast; shift -0.596 ns at       the ECO's hold repairs were dropped with their
               slow; shift output hold -0.0016 ns at ``ahb_hreadyout``             rounds; a hold round alone reached -0.011 ns on
                                                                                   this database (trial eco17h, after the release)
slews          28 pins at slow, worst 2.603 ns against 2.507                       no ECO round kept
mutants        24 of 30 against 26 (80% against 85%); control 20 of 20             the six survivors change no port in the
                                                                                   specified operation (``signoff/pending``)
insertion      3.89 ns ``line_clk``, 3.84 ns ``fabric_clk`` at slow, against the   registers up to 5.4 mm from the west clock pins,
               2.5 ns aim                                                          1.1 ns in the test mux, gates and their buffers
=============  ==================================================================  ==================================================

Models behind the figures
-------------------------

* The SRAM macros' timing comes from the kit's Liberty at all three corners,
  so no timing figure rests on a typical-only view.
* Power (125.7 mW) and the static IR drop are at the typical corner, the
  sign-off's power corner, with the workload's activity from the RTL bench.
* The gate-level bench, the four-state and power-cycle simulations, scan
  shift and memory BIST run on the kit's behavioural SRAM models, which have
  no timing; memory BIST's planted stuck bit and address fault were shown on
  copies of those models (run route11).

Hand-off views
--------------

``make views`` in the run wrote, from the final database, the GDS with the
macros' layouts, the abstract LEF in the pin order of ``flow/davao_tas.pins``
(330 pins, checked), Liberty and SPEF at slow, typical and fast (one session
a corner), the netlist, the SDC of each mode and the UPF. They are built, not
committed; :doc:`../doc/integration` describes them and the chip's side.

After the release
-----------------

Commits after ``7dbf3cf`` are not in release 1.0: ``cf53518`` (a strong
buffer at every always-on clock gate, trial cts5), ``df7582d`` (the delay
chains drawn by the same code, trial cts6), ``3161eb0`` and ``e4a3f0a`` (the
ECO's first round of hold repair alone, trials eco15h and eco17h), and the
records of this release and of trial tp4.
