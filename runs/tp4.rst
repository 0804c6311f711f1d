Trial tp4: the moved template groups spread to twice their size, on run route17's placement
==========================================================================================

Trial ``tp4`` ran global placement, its repair and detailed placement
(``make do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp``, ten threads
as in route17) from run route17's I/O placement, with route17's scripts
(commit ``a6b4af3``, the same as ``7dbf3cf`` up to detailed placement) and one
change to ``flow/template_place.tcl``: after the move by one vector, each
moved cell's offset from the merge's median is doubled, so that the group
covers four times the area. Both arms were then routed globally without
repair, with ideal clocks and the flow's scaled wire RC, in a scratch
session. The change is not in the flow.

Cause
-----

Route17's congestion picture shows the four template groups as the densest
spots of the logic band, and its worst routed path ran through port 2's
merge beside its group (:doc:`route17`).

Figures
-------

================================================  ================  ================
Figure                                            route17           trial tp4
================================================  ================  ================
legal placement before the repair after it (ns)   -0.845            -0.115
after that repair (ns), the stage's platform RC   -0.059            -0.059
legal placement, scaled RC: WNS, TNS (ns)         -0.510, -11.8     -0.133, -2.6
global route: WNS, TNS (ns)                       -1.234, -213.4    -1.496, -195.0
worst endpoints at global route                   scheduler 0,      scheduler 0 only
                                                  port 0's merge
use of Metal2 to Metal5                           52, 54, 23, 33%   52, 54, 22, 32%
================================================  ================  ================

The spread placement legalized far better and cut the global-route total by
9%, and port 0's merge left the worst five endpoints. The worst path at
global routing is scheduler 0's ``settle_limit`` in both arms, which the
change does not touch, and its figure differs by 0.26 ns between the two
routes, within the spread that trial grt2 found between routes of one
netlist. Whether the spread helps the merges once routed in detail takes a
whole run.
