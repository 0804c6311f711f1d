Trials eco15h and eco17h: an ECO round of hold repair alone, on routed databases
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

Since then the ECO's first round repairs hold alone (``3161eb0``); the
rounds of design rules, setup and hold follow it whether it was kept or
not.

Trial eco17h ran that first round, with the scripts of ``3161eb0``, on run
route17's routed database and extraction (commit ``7dbf3cf``) beside
route17's own ECO, five threads::

  ECO start_1: setup WNS -2.256 ns, TNS -139.4 ns; hold WNS -0.510 ns
  ECO repaired_1: setup WNS -2.256 ns, TNS -140.0 ns; hold WNS 0.030 ns
  ECO round_1: 781 cells added, resized or moved; wires of 716 nets removed
  ECO round_1 detailed route: 1003 s
  ECO after_round_1: setup WNS -2.278 ns, TNS -142.6 ns; hold WNS -0.011 ns
  ECO after_round_1: 11 nets over the antenna rule
  ECO round 1: dropped, worse than at its start; the database of the step before stands

``3161eb0`` kept the round only if setup TNS lost at most 2%, and it lost
2.3% (3.2 ns). Its second round, design rules, setup and hold as in
route17's own first round, was stopped: route17's own round had already
shown it, at -7.474 ns after its reroute. The bound on TNS is now 5%: on the
two databases the hold round cost 15 and 22 ps of WNS and 0.7% and 2.3% of
TNS for 0.296 and 0.499 ns of hold, and the setup rounds come after it. No
whole run has the hold round yet.
