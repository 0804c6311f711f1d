Run route23: the mended RTL with the ECO's electrical and last clock steps, from synthesis (not finished)
========================================================================================================

Run ``route23`` is a ``make signoff NUM_CORES=12`` in a clean clone, meant
to go from synthesis through the ECO to the sign-off with ``--record``, the
own checks, the views and the clock arrival. It was stopped in the ECO's
electrical step by the end of the working session, so it has no final
layout, no sign-off and no picture. It started at commit ``8dcfcba``; before
its ECO began, the clone was brought to ``c678a6a``, whose changes against
``8dcfcba`` are ECO scripts, documents and a comment of
``scripts/clock_arrival.tcl`` only, so every stage ran the files of
``c678a6a``. Its RTL is route20's.

Stages before the ECO
---------------------

Every figure up to the ECO's first extraction equals route20's to the last
digit (runs/route20): -0.558 ns legalized and -0.050 ns after the placement
repair, -0.281 ns after global routing's stage repair, -1.050 ns on the fresh
route and -0.176 ns after the repair calls, and ``ECO before: setup WNS
-0.653 ns, TNS -3.7 ns; hold WNS -0.113 ns``.

The ECO
-------

Its lines up to the stop (slow and fast corners, the ECO's own
extraction)::

  ECO before: setup WNS -0.653 ns, TNS -3.7 ns; hold WNS -0.113 ns
  ECO after_round_1: setup WNS -0.651 ns, TNS -3.8 ns; hold WNS -0.012 ns
  ECO round 1: kept
  ECO shift: functional setup WNS -0.610 ns (step round_1 -0.651), TNS -4.0 ns (-3.8); hold WNS 0.027 ns (-0.012)
  ECO shift: kept; the steps after it start from the shift-mode repair
  ECO drv_start: setup WNS -0.610 ns, TNS -4.0 ns; hold WNS 0.027 ns
  ECO drv_start: 5 clock nets with sinks over 0.15 ns of slew

These equal route21's lines (runs/route21). The ECO had run 90 minutes to
that point, against 96 minutes for all of route21's ECO, and the stages
before it 3 hours 50 minutes against route20's 2 hours 22 minutes to GDS
(a CI replica ran beside global routing for 40 minutes).

The one-corner hold sessions of ``flow/eco_hold.tcl`` were run by hand on a
copy of this run's database and extraction before the ECO, after a first
try that found two faults (the corner's name unset by ``read_liberty.tcl``
and six sessions writing one scaled copy of the SPEF). They took 203 s and
read hold WNS::

  func       -0.072 ns at slow   -0.156 ns at fast (two corners loaded: -0.156)
  shift      -1.363 ns at slow   -0.540 ns at fast
  powerdown  +0.055 ns at slow   -0.063 ns at fast

Not done
--------

The electrical step, the setup rounds, the last clock step with its hold
repair and one-corner hold check, the antenna step, the finishing steps,
the sign-off, the own checks and the views. The flow of ``c678a6a`` is
therefore not yet laid out.
