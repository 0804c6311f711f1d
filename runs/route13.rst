Run route13: a grid for every fence position, the time step fix back and buffered macro outputs
================================================================================================

Run ``route13`` is one ``make signoff NUM_CORES=10`` of commit ``7ec5720`` in
a clean clone. Against route12 it brings back the two RTL changes that had
been reverted for the power grid, the fix of windows and commits around a
time step and the line-up copies beside the receive units, and forms the
schedulers' stepped window sums beside the compare. The flow changes are
the channel straps of the grid, a buffer on every input port that placement
left bare, a held buffer at the pin of every macro output whose net spans
over 150 um, and design rule repair with 15% margin.

.. image:: route13_layout.png

The picture is the routed layout before the ECO (the flow's own image of
``6_final``).

A first start of this run, from commit ``e17c93e``, stopped in global
placement: ``insert_buffer`` ended with EST-0104 (inconsistent parasitics
state) once scan stitching had changed the netlist. Commit ``7ec5720`` draws
both kinds of buffer in the database, and the run was started again.

Floorplan
---------

The synthesised always-on cells now need 1,222.8 um, so the fence stands at
1,227.36 um, a fourth position after 1,210.08, 1,219.2 and 1,224.0 um of the
trials. The grid added three channel straps there and joined all 149
always-on ``VSS`` rails across the domain gap::

  Grid: VDD_SW strap added at x = 1249.32 um in the channel 1227.86 to 1274.78 um
  Grid: VSS strap added at x = 1985.72 um in the channel 1965.27 to 2010.14 um
  Grid: VDD_SW strap added at x = 5147.72 um in the channel 5127.03 to 5172.38 um
  Grid: 149 VSS rails joined across the domain gap
  Pins: 1 input ports without a port buffer given one
  Macros: 132 macro outputs over 150 um buffered at their pins

Figures by stage
----------------

Slacks are at the slow corner in ns, from the flow's repair tables and
reports.

==============================  ======================================  =================================
Stage                           route13                                 route12
==============================  ======================================  =================================
Placement, after repair         -1.71 line, +0.34 fabric, TNS -13.6     -0.64 line, -1.29 fabric
Clock tree, after repair        -1.905, TNS -109, hold +0.030           -1.132, TNS -44.5, hold +0.030
                                (1,052 hold buffers)                    (893 hold buffers)
Global routing overflow         10                                      49
Global routing, after repair    -0.814, TNS -17.1 (repair table);       -1.29 line, TNS -23.3
                                -1.08, TNS -4.83 after hold repair
Detailed routing                0 violations, 58 antenna nets           0 violations, 55 antenna nets
After routing (flow report)     -1.66, TNS -9.25                        -0.86 line, -0.76 fabric
ECO, before (own extraction)    -2.111, TNS -29.5, hold -0.209,         -1.598, TNS -34.7, hold -0.346,
                                18 design rule violations               35 design rule violations
==============================  ======================================  =================================

The fabric domain met at placement (+0.34 ns), because the line-up copies
took away route12's worst fabric path (the line-up
synchroniser's 2.4 ns wire into the receive egress). The line domain's worst
path moved into port 3's transmit units: from the merge's
``remainder_class`` through the selector's continuation and start logic back
into the merge's ``template_addr`` at placement and the clock tree, and into
the selector's ``head_valid[0]`` after routing. It is some 25 levels of logic
between two units, with the wide fanout of ``remainder_class``, and it ends
every stage as the worst path.

No buffer macro output is over its 64 fF before the ECO, where route12 had 8.
The remaining design rule violations are standard cell slews and loads and
two buffer macro address inputs (``A_ADDR[0]`` of port 2's preemptable
buffer at 0.63 ns against 0.60).

ECO
---

The ECO's own figures, each after extraction at the sign-off's corners:

=====================  ==================  ===========  ==========  ===========  =============
Step                   Setup WNS           Setup TNS    Hold WNS    Rule         Antenna nets
                                                                    violations
=====================  ==================  ===========  ==========  ===========  =============
before                 -2.111              -29.5        -0.209      18           58
round 1 (kept)         -1.961              -14.0        -0.058      3            28
round 2 (dropped)      -1.992              -14.4        +0.023      2            7
shift repair (kept)    -1.960 func;        -14.5 func   +0.019      3            13
                       +0.071 shift                     func;
                                                        +0.006
                                                        shift
=====================  ==================  ===========  ==========  ===========  =============

Each round's repair estimate was about 0.8 ns better than its result after
routing (-1.169 and -1.143 ns), on the same path into port 3's
``head_valid[0]``: the sizing and buffering of that path come back as longer
routed wires. Design rule repair, with its new margin, repaired 23 nets in
round 1, where route12's rounds repaired none. Commit ``5b1d0d8`` takes the
window select out of that path in the RTL (proved equivalent), after this
run.

The shift repair took shift hold from -0.374 to +0.006 ns and shift setup
from -0.445 to +0.071 ns, and the ECO's functional check kept it. The antenna
step then added diodes at 13 nets, which left 4 after its first pass; its
further passes and the finishing steps were running when the run was
stopped at the landing, so its sign-off did not run.

Open at this record
-------------------

- Setup in func: -1.960 ns by the ECO's own extraction, on
  port 3's continuation path. Commit ``5b1d0d8`` changes that path in the
  RTL, after this run.
- The sign-off's verdict, IR drop, DRC, LVS, the clock checks and the
  electrical limits of this layout are not known.
- The run has 58 registers on the strip clock chains, because commit
  ``e2f63d3``, which keeps them out of the strips, came after it.

The commits after ``7ec5720`` are not in this run.
