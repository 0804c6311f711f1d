Run route4: global placement that only converged by luck
========================================================

Run ``route4`` was the first run made by ``make signoff`` from a clean
checkout (commit ``578ccc8``, with the clock tree hooks of ``851da7b`` and
``8f3a700``). It stopped after the clock tree. It showed that the placement
of run route3 rested on a divergence that the placer happened to catch.

Clock tree hook
---------------

The tree step stopped twice in ``flow/strip_clock.tcl``, first with
``invalid command name "NULL"`` and then with ``FLW-0932``. The placement had
left 74 always-on registers in the strips, against 6 in run route3, and one
of them is clocked by ``tck``, a net driven by its port, so there was no
driving cell to start the search for the nearest tree leaf from. The hook now
records each detached clock net's source ahead of the tree and starts from
the tree below a port-driven net.

Placement
---------

With the hook fixed, repair after the tree started from -30.4 ns of setup
slack on 11,657 endpoints, and the run was stopped. Detailed placement had
already left -29.99 ns, where run route3 had -1.63 ns. The global placement
logs of both runs are the same up to iteration 650::

  [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
  [INFO GPL-0107] Timing-driven: repair_design delta area: 183689.328 um^2 (+35.19%)
  [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
  [INFO GPL-0101]    Iter: 651, overflow: 0.193, keep resizer changes at: 1, HPWL: 8894356604
  [INFO GPL-0107] Timing-driven: repair_design delta area: -111748.734 um^2 (-10.97%)

After the second kept repair the always-on region's overflow jumped and
never came below 0.216 again. Run route3's placer detected the jump as a
divergence and reverted to its snapshot of iteration 650 (``GPL-0998``).
Run route4's did not, and ran to its limit::

  [WARNING GPL-1010] GPL reached the maximum number of iterations for nesterov 5306.

Two placement trials then ran on run route4's floorplan, each through
legalization:

================================  ==========  =====================  ================
Global placement                  Converged   Setup after GP (ns)    After legalizing
================================  ==========  =====================  ================
run route3 (reverted)             iter 650    -1.658                 -1.630
run route4, as the flow was       no (5,306)  -166.6                 -29.99
target overflow 0.20              iter 657    -43.56                 -21.73
repairs kept virtual              iter 1,755  -473.0 (unbuffered)    -7.45
================================  ==========  =====================  ================

Stopping at an overflow of 0.20 ends placement before the second repair, so
the first repair's 28,657 buffers, placed on a spread-out early placement,
stay in the netlist. With the repairs kept virtual (``GPL_KEEP_OVERFLOW =
0``) the netlist does not change during placement, the placer converges, and
repair follows it. The worst paths after legalization in that trial are
chains of ``sg13g2_buf_1`` fanout buffers driving 0.1 to 0.45 pF, which
repair after the tree resizes. This setting is in the flow from commit
``dd2aac5``.

Other changes made before the next run
--------------------------------------

* Switched scan chains reach the TAP through isolation clamps, and each chain
  ends on a flop with a reset. On run route3's placement, restitched in a
  scratch session, the power-cycle check and the scan shift check pass.
* Test mode reaches the clock gates through buffer trees (84 always-on and 310
  switched pins), since the flow's constraints hold it constant and repair
  left it unbuffered.
* State machines keep their RTL encoding in synthesis (``SYNTH_ARGS =
  -nofsm``), so that sign-off's rtl check can match them.
