Trial eco19p: delay ahead of the clock branches of early port registers
=======================================================================

Run route18's sign-off failed on the port skew of ``fabric_clk``: the AHB read
data registers stood 0.573 ns before the mean clock arrival of the registers on
port paths, against 0.5 ns. The balance step after the tree works on placement
estimates, and a probe of the tree built from ``bf7c541`` (run route19p, the
same flow as route18 and the same figures to the last digit at the ECO's
extraction) put those registers only 0.21 ns early, and the power sequencer's
clamp copies 0.17 and 0.36 ns late, where route18's extraction had the copies
0.55 ns early. So the step was written for the routed database, on the ECO's
own extraction (``flow/eco_clock.tcl``).

It lists the registers on port paths of ``line_clk`` and ``fabric_clk`` from
the data inputs and outputs (clock, reset and test inputs left out, clock gates
left out), takes their mean arrival at slow, and for each register more than
0.3 ns before the mean climbs from its clock buffer to the highest buffer whose
port registers are all early. It then chains ``sg13g2_buf_4`` ahead of that
buffer until the early registers below it reach the target, places and routes
the new cells as an ECO round does, extracts and keeps the result only if the
farthest port register came nearer the mean and setup lost no more than 25 ps
of WNS and 20% of TNS.

The trial ran the step, in the form of ``a246352``, on route19p's routed
database after the ECO's extraction, on four threads::

  ECO clock: line_clk, 81 port registers, mean 4.103 ns, farthest 0.414 ns from it
  ECO clock: fabric_clk, 332 port registers, mean 4.163 ns, farthest 0.569 ns from it
  ECO clock_changed: setup WNS -0.951 ns, TNS -9.9 ns; hold WNS -0.194 ns
  ECO clock: 23 cells added, resized or moved; wires of 7 nets removed
  ECO clock detailed route: 1288 s
  ECO after_clock: setup WNS -1.006 ns, TNS -13.9 ns; hold WNS -0.240 ns
  ECO clock: line_clk after the step, mean 4.108 ns, farthest 0.246 ns from it (0.414 before)
  ECO clock: fabric_clk after the step, mean 4.266 ns, farthest 0.390 ns from it (0.569 before)
  ECO clock: dropped; the database of the step before stands

==================================  ===============  ===============
Figure                              Before the step  After the step
==================================  ===============  ===============
``fabric_clk`` farthest from mean   0.569 ns         0.390 ns
``line_clk`` farthest from mean     0.414 ns         0.246 ns
Setup WNS, slow                     -0.486 ns        -1.006 ns
Setup TNS, slow                     -3.7 ns          -13.9 ns
Hold WNS                            -0.191 ns        -0.240 ns
==================================  ===============  ===============

The port skew came within the limit with 0.11 ns to spare, but it took seven
branches, one of them at the second level of the ``line_clk`` tree, whose
farthest register (0.414 ns) was already within the limit, and every register
below those branches came up to 0.49 ns later. Setup lost 0.52 ns before any
repair, so the step dropped itself. Its reroute of 7 nets took 21 minutes of
detailed routing, most of it the router's passes over the whole block.

What changed after the trial (``6b5c324``): the step acts only on a clock whose
farthest port register is more than 0.45 ns from the mean, takes early
branches to 0.2 ns before the mean rather than 0.05 ns, climbs only while at
least half of a buffer's registers are early port registers, and names the
farthest register. It runs alone as ``make eco-clock`` and is not part of
``make eco``, because a whole run could not spare its reroute in the session
that made it. That form has not been run.

Not checked: the sign-off's own port skew on the result (the step's list of
port registers and its mean are its own; on route18's layout the sign-off
found 0.181 ns for ``line_clk`` where this step measured 0.414 ns, so the two
lists or means differ, which is not traced yet), and hold repair after the
step.
