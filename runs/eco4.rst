Trial eco4: incremental ECO rounds and a shift-mode hold repair, on run route7
===============================================================================

Trial ``eco4`` ran the new ECO scripts by hand, step by step on three threads,
on run route7's routed database (``5_route.odb`` of commit ``aa6cb6f``). The
Makefile recipe that chains the steps was only dry-run.

Cause
-----

The one-round ECO of runs route7 and route8 had to route every net again,
because an incremental detailed route stopped with DRT-1010 (an unsupported
non-orthogonal wire that is not there, run eco3). The trial found the cause:
``extract_parasitics`` rewrites every wire into long paths that turn
(``odb::orderWires``) and deletes the router's patches, and the router's
reader takes a path that turns and then has an extended end point for a
diagonal wire. A DEF written before extraction had one segment a path and
every patch. Both earlier ECOs extracted in the session that then routed.

Fix
---

Each step that routes is now a session of its own. It loads the database that
the previous step wrote before it extracted, reads that step's SPEF, and
writes its own database before it extracts:

* ``flow/eco_extract.tcl`` extracts the routed database and prints the
  starting figures.
* ``flow/eco.tcl`` is one round: diodes at the gates over the antenna rule on
  the present wires, ``repair_design`` and ``repair_timing`` (setup, then
  hold), placement of the changed cells with the others locked, wires removed
  from the touched nets only, incremental global and detailed routing, fill,
  write, extract. A round that makes setup or hold WNS more than 10 ps worse
  is dropped, and another round follows only after a gain. ``make`` runs up
  to three (``ECO_ROUNDS``).
* ``flow/eco_shift.tcl`` repairs hold in a fresh session with only the shift
  constraints and the last SPEF, and ``flow/eco_check.tcl`` keeps its result
  only if functional setup and hold WNS are no worse.
* ``flow/eco_steps.tcl`` holds the steps they share.

A checksum of each net's wires showed the routing incremental: 111,087 nets
unchanged and 1,424 changed from the base to round 1, 112,941 and 276 from
round 1 to round 2. DRT-1010 appeared in no session.

Figures
-------

Slow corner, own extraction:

=================================  =========  ========  =========  =====  ================  ========
Step                               Setup WNS  TNS       Hold WNS   DRV    Router viol.      Antenna
=================================  =========  ========  =========  =====  ================  ========
Before                             -4.793     -31.4     -0.809     286    38 (base)         64
Round 1 repaired                   -1.154     -1.5      +0.030     156
Round 1 routed (64 iterations)     -0.959     -2.7      -0.078     106    18                21
Round 2 repaired                   -0.052     -0.1      +0.030     84
Round 2 routed (10 iterations)     -0.346     -0.7      +0.000     81     21                10
Shift session, functional check    -0.346     -0.8      +0.003     82     19                12
One-round ECO of run route7        -1.799     -4.4      -0.038     146    27                87
=================================  =========  ========  =========  =====  ================  ========

In shift mode, hold went from -0.477 to +0.003 ns with 908 hold buffers, and
shift setup from -1.441 to -1.471 ns. The check kept the repair. Each detailed
route took 33 to 53 minutes on three threads, about 10 of them in pin access
however small the change.

Misses and open points
----------------------

* Round 3 was not run, so the early stop and the dropping of a round have not
  run. Round 2 and the shift route were capped at 10 router iterations to fit
  the time, so their 21 and 19 router violations are not those of the default
  64. None of the routed results was free of router violations.
* Routing took 0.19 to 0.29 ns of each repair's setup gain back, because new
  nets get no parasitic estimate during repair (EST-0027).
* The diodes of each round mend the previous route, so 12 nets were still over
  the antenna rule at the end.
* The Makefile recipe, the finishing steps on the result, sign-off, DRC and
  LVS were not run. Run route8 (commit ``b349e5c``) used the one-round ECO.
