Run antenna1: diodes placed by the flow
=======================================

Run ``antenna1`` tried ``flow/antenna_diodes.tcl`` on run route3's globally
routed database, in a scratch session with 5 threads: two rounds of diodes
after global routing, then detailed routing as in the flow, then OpenROAD's
antenna checker. It was not signed off.

The command's own repair (``repair_antennas``) places its diodes with its own
legalizer, which does not know the exclusive regions, and failed beside them
in run route3 (``DPL-0036``). Here each offending gate pin gets an
``sg13g2_antennanp`` diode at its cell, in its cell's group (``PD_SW``, a
strip, or the always-on region), and the flow's legalization wrapper places
the diodes with every other cell locked. Global routing then routes the
changed nets incrementally.

=================================  ==========  ==========
Step                               Nets        Gate pins
=================================  ==========  ==========
after global routing (route3)      400         424
after round 1 (424 diodes)         30          31
after round 2 (31 diodes)          14          16
after detailed routing             46          48
route3 without diodes (sign-off)   383         not counted
=================================  ==========  ==========

Legalization moved 237 diodes, at most 26.5 um, and left the placement legal.
Detailed routing took 28 min 33 s and ended with 0 violations. Written to a
database and read back, every diode's net had a routing guide over the
diode, so the detailed routing step of the flow, which starts from the
database, sees them. The worst net left (``net9541``) has a cumulative ratio
of 1,796 against 200; the 46 nets left need either more diodes after
detailed routing or a layer change, which the flow does not yet make.

The two rounds are in the flow from the commit that added this record
(``flow/post_global_route.tcl``). No full run has used them yet.
