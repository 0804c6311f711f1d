Trial eco15h: an ECO round of hold repair alone, on run route15's routed database
=================================================================================

Trial ``eco15h`` ran one ECO round (``flow/eco.tcl`` with only its hold
repair, five threads, 23 minutes) on run route15's routed database and its
extraction (commit ``8eb490d``), in a scratch folder. Its figures are the
round's own, from its extraction at the slow and fast corners.

In route15's ECO, the one round repaired design rules, setup and hold, and
was dropped at -11.067 ns after its reroute; its hold repair, from -0.319 to
+0.030 ns by its own figures, went with it::

  ECO start_1: setup WNS -2.930 ns, TNS -214.2 ns; hold WNS -0.319 ns
  ECO repaired_1: setup WNS -2.930 ns, TNS -214.2 ns; hold WNS 0.030 ns
  ECO round_1: 895 cells added, resized or moved; wires of 842 nets removed
  ECO round_1 detailed route: 996 s
  ECO after_round_1: setup WNS -2.945 ns, TNS -215.7 ns; hold WNS -0.023 ns
  ECO after_round_1: 26 nets over the antenna rule
  ECO round 1: dropped, worse than at its start; the database of the step before stands

The hold repair inserted 845 hold buffers at 877 endpoints. After routing,
hold stood at -0.023 ns and setup had lost 15 ps of WNS and 1.5 ns of TNS,
which the rule of that commit, no WNS worse by 10 ps, dropped.

Since then the ECO's first round repairs hold alone and is kept if it gains
10 ps of hold and costs no more than 25 ps of setup WNS and 2% of setup TNS;
the rounds of design rules, setup and hold follow it whether it was kept or
not. On this trial's figures the round would be kept. No whole run has the
change yet: run route17 was started before it.
