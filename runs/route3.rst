Run route3: a grid that leaves the routing layers free
======================================================

Run ``route3`` placed, clocked and routed the frozen RTL (commit ``0ffc993``)
with the flow of commit ``912a5ca``. It is the first run that global routing
finished, and the first run routed in detail.

What stopped routes 1 and 2
---------------------------

Reading the power grid of run route2 showed that most of its congestion was
drawn by the grid builder, not by the cells:

* Every row between the strips ran from the west edge into the switched
  region, and the grid builder gave each such row ``VDD_SW`` rails along its
  whole length. Every always-on cell outside the strips stood on ``VDD_SW``
  rails. ``flow/rows.tcl`` now cuts those rows at the region's west edge with
  a 5.76 um gap. The new floorplan check item ``domain rails`` fails on run
  route2's placement (450 rails or rows in the wrong domain) and passes on
  this run's.
* The Metal5 straps of the strips and of the macro rows lay over rails, with
  a direct Metal1 to Metal5 connection. The grid builder then drew a via
  stack along the full length of each rail under a strap, so Metal2 to
  Metal4 were closed across both strips, and across the channels and the
  always-on region at every macro row pair: the zero-capacity gcells of run
  route2 (about 11,000) were these walls. The straps now lie over row
  middles and join the rails only through TopMetal1.
* The clock tree builder's dummy loads kept 631 datapath clock buffers out of
  ``PD_SW``, so the domain sort moved them into the strips; and the six copies
  of the clamp register in the strips pulled the always-on trees across the
  datapath (94 more buffers in the strips). Dummy loads now take their
  driver's domain, and the strip registers get chains of their own after the
  tree (``flow/strip_clock.tcl``). In this run no always-on cell was moved
  out of ``PD_SW`` after the tree.

Placement
---------

Three attempts of global placement ran on the new grid:

==========================  ===============================================
Attempt                     Result
==========================  ===============================================
routability-driven, as in   the inflation raised the always-on region's
route2                      target density to 0.95; HPWL grew six-fold and
                            overflow stayed near 0.3 after 5,000 iterations;
                            stopped
without routability mode    converged at iteration 446, but with ports'
                            logic far from their macros: -30.8 ns of setup
                            and -15,110 ns TNS after detailed placement
routability-driven with a   inflation above 0.90 reverts to the least
maximum density of 0.90     congested snapshot, as route2's did at 0.99;
                            legalized HPWL 7.93 m, as route2's
==========================  ===============================================

The third is the flow.

Clock tree
----------

After the tree, the domain sort put 3,979 added cells into ``PD_SW`` and moved
no always-on cell out of it. The strip registers hang on two chains (5
buffers in the north strip, 8 in the south), and the buffer macros' clock
pins were taken four levels up the tree. Repair after the tree left
-0.767 ns of setup on ``line_clk`` (45 endpoints, -8.6 ns in all, in the merge
unit as in route2) and met hold with 890 delay cells, against 1,964 in
route2.

Global routing
--------------

Global routing resources grew by 10% on Metal2 and Metal4 once the via walls
were gone. Global routing ran 30 rounds and left 273 tracks of overflow at 37%
use overall, in two places only:

============================================  ====================================
Place                                         Nets
============================================  ====================================
north-west corner, over the north list macro  the AHB pins, which stand over the
                                              macro, and the TAP and fabric clock
                                              trees there
top of the stream channel (x 3,500 to         the stream pins' port buffers and
3,650 um, north strip)                        clamps, which overfill the strip
                                              above the 149 um channel
============================================  ====================================

From run route2's 12,497 congested gcells (11,132 with no capacity) this
came down to about 200. The flow now hands that overflow to the detailed
router. Antenna repair is left out (see the floorplan page): with diodes it
failed to legalize 16 diodes beside cells of the exclusive regions, and with
jumpers only it left 225 of 400 nets and then the stage stopped. Those
violations stay for the sign-off's antenna check.

Timing estimated on the global routes is much worse than after the tree:
-4.29 ns, on the path from the strip's clamp register copy through the
``rx_data`` clamps to the output port. That copy's clock comes down its strip
chain, 2 to 3 mm of Metal3 after a leaf of the tree, and arrives late against
the port budget, which counts from the registers' mean arrival. The worst
register-to-register path is -1.86 ns, through a string of rebuffer cells
that repair left on a gate scheduler's target register.

A trial of two fixes for the overflow ran beside this run and was stopped;
its settings are not in the flow. It moved the AHB pins over the middle of
the always-on region and widened the stream channel to at least 220 um. With
the wider channel the other channels and the row ends shrank below the
50 um pitch of the TopMetal1 pairs, and the grid builder stopped on rails
with no feed (PDN-0179 at 28 and 34 um), so every channel needs at least
62 um. With that, and the always-on region sized at 40 and then 42%, global
placement of the always-on region did not converge after its last
timing-driven round (overflow 0.3 to 0.4 at 3,900 iterations), as in this
run's first attempt.

Detailed routing and streaming
------------------------------

Detailed routing took 28 minutes on eight threads: 33,287 violations after
the first pass, 207 after the third, none after the eleventh. Filling first
failed its placement check on 356 fillers that straddle a strip and the
switched fence (they are now removed), and the GDS was then streamed with
the macros' views. The final database holds 111,335 cells besides fillers
(18,308 flops, 5,234 clock buffers, 14,296 repair buffers), 59.1% of the
core in cells and macros.

.. image:: route3_layout.png

Sign-off
--------

``signoff run signoff/davao_tas.toml --record`` ran whole on this layout
(verdict SIGNOFF FAIL: 19 checks passed, 9 failed, 2 open, 4 not applicable;
figures in ``runs/signoff.csv``), in
the modes ``func``, ``shift`` and ``powerdown`` at the slow, typical and fast
corners. Three checks then ran again with their own output folders after
configuration fixes that the whole run called for: ``structure``, ``equiv``
and ``rtl`` (run logic2), once ``ahb_htrans[0]`` was listed as an unread input
and the scan hold named only the final netlist's scan flops; and ``ir`` (run
ir2) with the ``VSS`` taps spread over the whole strip.

==============  ==========  =====================================================
Check           Result      Figures
==============  ==========  =====================================================
lock, rebuilt   pass
design, bench,  pass        13 bench runs; 100% of lines, 99.8% of branches
coverage
mutants         open        23 of 30, 16 of 20 in control logic
gatesim         fail        tap run fails on the final netlist from all four
                            starts; passes on the synthesised one
size            pass
structure       pass        after the allow entry (failed in the whole run on
                            the unread ``ahb_htrans[0]``)
equiv           fail        8 TAP lockup registers differ (chains stitched by
                            the flow); the whole run stopped on the scan hold
                            entry
rtl             fail        4,598 of 18,144 registers and 6 list macro
                            address inputs differ from the RTL; state machines
                            re-encoded by synthesis, not analysed yet
crossings       open        110 crossings unlisted in ``func``: the two unsafe
                            ones and two not analysed yet
placement,      pass
macros, grid,
routing, lvs
antenna         fail        383 nets, worst ratio 543 against 200
power           pass        122.2 mW on the workload run
ir              fail        ``VSS`` 50.1% with the planned taps, 2.0% with the
                            taps spread; ``VDD_SW`` 0.47%, ``VDD_AON`` 1.05%
drc             pass        the kit's deck found nothing (2 h 11 min); the
                            macros are black boxes and density is not checked
goals           pass        4 of 4: 1,538 line cycles a frame, 256 and 256
                            fabric cycles for the streams, gate latency 0
corners,        pass
parasitics,
sdc,
constrained,
exceptions
slack           fail        func slow setup -4.127 ns (878 endpoints, -602 ns),
                            hold -0.528 ns (256 endpoints); shift recovery
                            -9.64 ns and hold -1.52 ns
clocks          fail        port register spread 0.716 ns on ``fabric_clk``,
                            5.55 ns on ``tck`` in shift
electrical      fail        570 slew, 70 capacitance and 48 fanout violations
                            at the slow corner
==============  ==========  =====================================================

Worst paths at the slow corner in ``func``, from the sign-off's reports:

* setup, -4.127 ns: ``g_scheduler[2].u_gate_scheduler.generation`` to
  ``remaining_stepped[13]`` in the same scheduler. Timing was repaired only
  after the tree; the estimate at global routing already read -1.86 ns on
  this kind of path, through a string of rebuffer cells.
* output setup, -3.56 ns: a strip copy of the clamp register through the
  ``rx_data`` clamps to ``rx_data[56]``; the copy's clock comes down its strip
  chain.
* hold, -0.528 ns: ``g_scheduler[0].u_gate_scheduler.gate[26]`` to
  ``u_datapath.gate_west[26]``.
* recovery on the line clock passes (+2.04 ns at the datapath reset), but the
  reset synchronizer's clock runs through 29 delay buffers that the tree
  builder added at the line clock root to balance the list memory tree
  against the datapath.

The project's own checks on the final netlist are in the checks page:
four-state, scan shift and the measurements pass; the power-cycle
simulation fails on three TAP lockup flops that sample switched chain tails
without a clamp.

Open after this run
-------------------

* ``VSS`` joins across the domain gap and from the strips to the switched
  straps (ir, and the floorplan check's ``grid VSS``).
* Clamps between the switched chains' tails and the TAP (power-cycle check).
* Timing repair at global routing, or a placement with margin; the strip
  chains' clock latency against the port budgets; the line clock root's
  delay chain.
* Antenna repair that respects the exclusive regions.
* The AHB pins and the stream channel, where global routing left its
  overflow; the trial above shows that every channel then needs at least
  62 um and that the always-on region's placement must be made to converge.
