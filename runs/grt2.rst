Trial grt2: repair after legalization and on a fresh global route, on run route16's databases
==============================================================================================

Trial ``grt2`` and the probes beside it ran on run route16's saved stage
databases (commit ``d13dadd``) in scratch sessions of their own, five threads
each, before commits ``b85417b``, ``fa69408`` and ``5f709e7`` put what they
showed into the flow. They were judged at the slow corner with
the flow's wire RC (``flow/set_rc.tcl``) unless said otherwise, and none was
routed in detail or signed off.

Cause
-----

Route16's global routing stage ended its repair at -0.170 ns by its own
figures, and its report read -1.843 ns (TNS -30.1 ns) once the repair's moved
nets had been routed incrementally. The worst path ran through port 0's
merge, where small gates drove long nets::

  _165568_/Y (sg13g2_inv_1)    0.28 pF   1.43 ns slew   1.32 ns
  _165570_/Y (sg13g2_nor2_2)   0.12 pF   0.96 ns        1.21 ns
  _165572_/Y (sg13g2_inv_1)    0.22 pF   1.26 ns        1.41 ns

The nets of that path span up to 500 um (half-perimeter) across the merge.
``_165568_``'s net read 0.083 pF on placement estimates, 0.28 pF on the
stage's final routes, and 0.197 pF on a fresh global route of the same
database. The stage's repair legalizes the whole design after it (up to
63 um of displacement in route16) and then routes the moved nets around the
finished routes, which lengthened them.

The same happens after placement: route16's placement repair ended at
-0.087 ns, and the legal placement read -0.80 ns.

Figures
-------

=====================================================================  ==========  =========  =========
Step, on route16's global-routed database (``5_1_grt.odb``)            Setup WNS   TNS        Hold WNS
=====================================================================  ==========  =========  =========
route16's own report after the stage                                   -1.843      -30.1      -0.186
fresh global route, the flow's arguments                               -0.823      -12.9      -0.181
second repair, its own figures (108 s)                                 -0.046      -0.1       +0.001
second repair, after the incremental route of its changed cells        -0.046      -0.2       +0.001
the same database routed afresh once more                              -1.235      -20.9      -0.155
fresh global route with ``-critical_nets_percentage 0``                -3.202      -28.5      -0.271
=====================================================================  ==========  =========  =========

The second repair inserted 26 buffers, removed 5, sized 45 cells up and
swapped pins on 37. Only its added and resized cells were legalized, every
other cell held (``flow/changed_cells.tcl``), and only their nets were
routed again. The fresh route without the default share of critical nets
shows how far two routes of one netlist can differ here: -3.202 against
-0.823 ns, the worst path then through scheduler 0's ``difference_low``.
Routed afresh after the second repair, the repaired netlist read -1.235 ns
in port 0's and port 2's merges, against -0.046 ns on the routes that the
repair was made on. A repair holds only on the routes it repaired on, so
the flow keeps those routes and routes only what each repair changed.

After detailed placement, on route16's legal placement (``3_5_place_dp.odb``,
the stage's platform wire RC), one setup repair with its changed cells alone
legalized took 57 s on three threads::

  Detailed placement: legalized: setup WNS -0.797 ns, TNS -5.3 ns
  Detailed placement: repaired and legalized: setup WNS -0.059 ns, TNS -0.3 ns

A test of ``flow/post_global_route.tcl`` itself on the same global-routed
database, with the platform's unscaled wire RC, read -0.407 ns after the
fresh route and +0.007 ns, hold -0.011 ns, after its first repair call; the
second call gained nothing and ended the loop. Timing repair alone then left
slews of up to 2.71 ns against 2.51 ns and fanouts of 9 and 10, so each call
now repairs the design rules first (``5f709e7``). The test then stopped in
the antenna step, because route16's database already held diodes of the
names that the step gives; a flow run starts without them.

Reset trees, on route16's resized placement (``3_4_place_resized.odb``) in
scan shift mode with ideal clocks: ``flow/reset_trees.tcl`` found 2,169
buffers on the reset trees and sized 1,883 of them up, and the worst
recovery from ``trst_n``, to the TAP's lockup registers, went from +0.91 to
+1.98 ns.

Changes
-------

* ``flow/post_detail_place.tcl`` (``fa69408``): a setup repair after
  legalization.
* ``flow/post_global_route.tcl`` (``fa69408``, ``5f709e7``): a fresh global
  route after the stage's repair, then repair calls on those routes while
  one gains 10 ps, each legalizing and routing only what it changed.
* ``flow/reset_trees.tcl`` (``b85417b``): reset tree buffers sized for their
  loads after the placement repair.

Commit ``c13f501`` also had the ECO's repair steps read the extracted
parasitics over placement estimates of every net, on the reading that the
repair counted no wire on the nets it added. Route15's ECO log shows what
its first round did: the design rule repair added 35 buffers on 65 nets,
the setup repair added none (its buffering failed, RSZ-0075, 200 times) and
sized 260 cells up, and the hold repair added 847 hold buffers. Those
buffers' nets had no parasitics until routed, and legalization with every
other cell held moved 1,195 cells in all, whose 1,632 nets were routed
again; which of the two lost the round its 11 ns was not separated. With
the estimates, the repair stopped with GRT-0703 on route15's routed database
after its design rule step, and without that step its first setup iteration
had not ended after ten minutes on two threads (route15's whole repair took
82 s). The change was taken out again before run route17 started, so the
ECO repairs as it did in route15.

Layer adjustments
-----------------

Whether the merges' detours come from the share of each layer left to the
detailed router was tried on run route17's clock-tree database
(``4_cts.odb``, commit ``7dbf3cf``), with a global route and no repair, two
threads each:

=====================================  ====================  ====================
Adjustment on Metal2, Metal3, above    0.65, 0.5, 0.15       0.55, 0.35, 0.15
=====================================  ====================  ====================
setup WNS, TNS (ns)                    -0.963, -201.4        -0.904, -282.1
hold WNS (ns)                          -0.140                -0.158
rounds to clear the overflow           23                    16
use of Metal2, Metal3, Metal4, Metal5  53%, 56%, 27%, 37%    50%, 52%, 22%, 28%
=====================================  ====================  ====================

With more of Metal3 the router took wires down from Metal4 and Metal5, and
the total negative slack grew by 40%. The flow's adjustments stay.

Run route17 is the first whole run with these changes.
