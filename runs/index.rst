Runs
====

Each row is one run that decided something, and its record is in this folder.
Slacks are the worst at the slow corner at that stage, with ideal clocks before
the clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - RTL and flow
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - synth-nc4
     - synthesis
     - ``8e94663``, ``NUM_CLASSES`` 4
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 101,023 logic cells
     - :doc:`trial_synthesis`
   * - synth-nc2
     - synthesis
     - ``8e94663``, ``NUM_CLASSES`` 2
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 95,037 logic cells
     - :doc:`trial_synthesis`
   * - gp1
     - global placement
     - ``8a40de9`` to ``5ec9183``, flow ``91148bf``
     - -7.48 line, -0.59 fabric
     - -10,206 (all groups)
     - -0.65
     - 0.20
     - not routed
     - 6,187 x 1,240 um, 55.3%
     - :doc:`gp1`
   * - ci1
     - global placement
     - ``89e9615``, flow ``a66f538``
     - -1.985 line, -0.242 fabric
     - -207.6 (func)
     - not reported
     - 0.194
     - not routed
     - 5,867 x 1,172 um, 55.1%
     - :doc:`ci1`
   * - ci2
     - global placement
     - ``e8a9ae7``
     - -1.735 line, -0.560 fabric
     - -197.8 (func)
     - -0.638
     - 0.195
     - not routed
     - 5,867 x 1,172 um, 55.1%
     - :doc:`ci2`
   * - cts1
     - clock tree trials
     - ci2 database, flow ``e850b04``
     - -1.76 line (trial e, propagated clocks)
     - -463.5 (func)
     - -1.24
     - not routed
     - not routed
     - 5,867 x 1,172 um
     - :doc:`cts1`
   * - route1
     - global routing, stopped
     - ``292af86``, flow ``edf3495``
     - -0.384 line, fabric met (detailed placement, ideal clocks); -0.915 after the tree
     - -27.06 (detailed placement)
     - +0.03 after repair
     - not removed after 120 iterations
     - not routed
     - 5,899 x 1,189 um, 59.1% after the tree
     - :doc:`route1`
   * - ci3
     - global placement
     - ``c3de2c8``
     - -1.416 line, -3.299 fabric
     - not reported
     - not reported
     - not routed
     - not routed
     - 5,905 x 1,183 um
     - :doc:`ci3`
   * - route2
     - global routing, stopped
     - ``0ffc993``, flow ``c3de2c8`` and ``1be00e6``
     - -1.302 line, -0.051 fabric (detailed placement, ideal clocks); -1.112 after the tree
     - -49.92 (detailed placement); -13.7 after the tree
     - met after repair (1,964 delay cells)
     - not removed after three rounds of 20 iterations
     - not routed
     - 5,915 x 1,193 um, 51.9% at the floorplan
     - :doc:`route2`
   * - route3
     - GDS and a whole sign-off run
     - ``0ffc993``, flow ``2f3e541``
     - -1.630 line (detailed placement, ideal clocks); -0.767 after the tree; -4.127 func at sign-off
     - -120.7 (detailed placement); -602.1 func setup at sign-off
     - -0.528 func at sign-off (256 endpoints)
     - 273 tracks left to the detailed router; 0 router violations
     - 0 router violations; LVS and DRC pass; 383 antenna violations
     - 5,915 x 1,193 um, 59.1% of the core
     - :doc:`route3`
   * - route4
     - clock tree, stopped
     - ``0ffc993``, flow ``578ccc8`` to ``8f3a700``
     - -29.99 (detailed placement); -30.42 after the tree, before repair
     - -28,526 after the tree, before repair
     - -0.613 (detailed placement)
     - not routed
     - not routed
     - 5,915 x 1,193 um
     - :doc:`route4`
   * - eco1
     - repair and routing again on route3's routed database
     - route3, stage ``a9f006f``
     - -1.765 (own extraction)
     - -88.6
     - -0.087
     - 275 tracks left to the detailed router; 0 router violations
     - not checked
     - 112,285 instances
     - :doc:`eco1`
   * - antenna1
     - diodes and detailed routing on route3's global routes
     - route3, ``flow/antenna_diodes.tcl``
     - not timed
     - not timed
     - not timed
     - as route3
     - 0 router violations; 46 nets break an antenna rule (383 without diodes)
     - 455 diodes added
     - :doc:`antenna1`
   * - route5
     - GDS, whole sign-off run and own checks by ``make signoff`` from a clean checkout
     - ``0ffc993``, flow ``8f3a401`` and ``dd2aac5``
     - -13.84 fabric (detailed placement); -1.311 after the tree; -3.304 func at sign-off
     - -1,540 func setup at sign-off
     - -0.410 func at sign-off (393 endpoints)
     - 74 tracks left to the detailed router; 0 router violations
     - 0 router violations; LVS and DRC pass; 432 antenna violations
     - 5,914 x 1,193 um, 58.7% of the core
     - :doc:`route5`
   * - eco2
     - repair and routing again on route5's routed database
     - route5, stage ``a9f006f``
     - -1.902 (own extraction)
     - -117.1
     - -0.538
     - 127 tracks left to the detailed router; 0 router violations
     - not checked
     - not counted
     - :doc:`eco1`
   * - place1
     - resizing and legalization with placement repair, on route5's global placement
     - route5, stage ``f437e1c``
     - -0.61 line, -0.13 fabric (ideal clocks)
     - -8.0
     - not timed
     - not routed
     - not routed
     - as route5
     - :doc:`place1`
   * - cts2
     - clock tree with root buffers, then the balance step, on route5's placement
     - route5, stage ``f437e1c``
     - -2.06 func; shift -0.86 (route5 -5.52)
     - not read
     - -1.04 func; shift -1.41
     - not routed
     - not routed
     - as route5
     - :doc:`cts2`
   * - eco3
     - ECO of ``make signoff`` on route5's routed database, routed along kept guides
     - route5, stage ``f437e1c``
     - -1.389 (own extraction, after two rounds)
     - -56.0
     - -0.036
     - not checked
     - 0 router violations
     - not counted
     - :doc:`eco3`
   * - route6
     - GDS by ``make signoff`` from a clean checkout; stopped at the ECO
     - ``f437e1c``
     - -0.153 placed; -0.237 after the tree; -0.103 at global routing; -1.248 own extraction
     - -11.2 own extraction
     - -0.397 own extraction
     - 36 tracks left to the detailed router
     - 0 router violations; 45 antenna nets after routing
     - not counted
     - :doc:`route6`
   * - route7
     - GDS, the ECO and every sign-off check but DRC, by ``make signoff`` from a clean checkout, restarted after detailed routing; no verdict
     - ``aa6cb6f``, restarted at ``56af2b7``
     - -0.84 placed; -0.313 after the tree; -0.092 at global routing; -4.793 own extraction, -1.154 after the ECO's repair, -1.799 after its routing; sign-off -1.087 func, -2.334 output
     - -31.4 own extraction, -1.5 after repair, -4.4 after routing
     - -0.809 own extraction, +0.030 after repair, -0.038 after routing; sign-off -0.012 fast, -0.347 shift
     - 46 tracks left to the detailed router
     - 38 Metal5 shorts before the ECO, 27 after; 64 antenna nets after routing, 87 after the ECO
     - 5,914 x 1,193 um
     - :doc:`route7`
   * - views_route5
     - hand-off views of route5's final database, no flow stage run
     - route5's flow ``d57fab2``, views ``c23abba``
     - not timed (views only)
     - not timed
     - not timed
     - none
     - not checked
     - 5,914 x 1,193 um
     - :doc:`views_route5`
   * - cts3
     - clock tree stage alone, on route7's placement (trial)
     - ``9b7a265`` with the strip branch and gate split changes
     - -0.796 after the tree's repair (own re-read)
     - -8.47
     - +0.019, 1,059 hold buffers
     - not routed
     - not routed
     - route7's placement
     - :doc:`cts3`
   * - cts4
     - clock tree stage alone, on route15's placement (trial)
     - ``8eb490d`` with the datapath gate feed and the always-on trim
     - -0.057 after the tree's repair
     - -8.3
     - +0.030, 922 hold buffers
     - not routed
     - not routed
     - route15's placement
     - :doc:`cts4`
   * - eco4
     - incremental ECO rounds and shift hold repair by hand, on route7's routed database (trial)
     - route7's database, ECO scripts after ``151d173``
     - -4.793 before; -0.959 after round 1; -0.346 after round 2
     - -31.4; -2.7; -0.7
     - -0.809; -0.078; +0.003 after the shift repair (shift hold -0.477 to +0.003)
     - not rerouted globally
     - 21 router violations (10 iterations); 12 antenna nets
     - route7's layout
     - :doc:`eco4`
   * - route8
     - GDS, the ECO, own checks and views by ``make signoff`` from a clean checkout; its sign-off step killed for lack of memory and run again alone with ``--record``
     - ``b349e5c``
     - -0.591 placed; -0.355 after the tree; -0.172 at global routing; -1.457 own extraction, -0.220 after the ECO's repair, -1.209 after its routing; sign-off -1.857 func
     - -30.5 own extraction, -0.7 after repair, -14.9 after routing
     - -0.447 own extraction, +0.030 after repair, -0.131 after routing; sign-off -0.065 func, -0.245 shift
     - none
     - 0 router violations, DRC and LVS clean; 50 antenna nets; SIGNOFF FAIL
     - 5,931 x 1,197 um (over the frozen die), 59.4%
     - :doc:`route8`
   * - views_route8
     - Liberty views and netlist written again from route8's ECO database, and the Liberty arc check, no flow stage run
     - route8's database; views and check after ``b5e94d5``
     - not timed (views only)
     - not timed
     - not timed
     - none
     - not checked
     - route8's layout
     - :doc:`views_route8`
   * - eco5
     - ``make eco`` end to end on route8's routed database (trial)
     - route8's database, ECO scripts of ``b5e94d5``
     - -1.457 before; -1.179, -0.914, -0.249 after rounds 1 to 3 (nominal capacitance)
     - -30.5; -18.1; -4.1; -1.3
     - -0.447; -0.134; -0.027; +0.030; shift hold -0.483 to +0.030, dropped by the functional check
     - not rerouted globally
     - 0 router violations; 1 antenna net after round 3
     - route8's layout
     - :doc:`eco5`
   * - rc1
     - global routing (trial)
     - ``bcf1dca`` with the long-wire repair of ``dd621db``
     - -0.660 placed; -0.505 after the tree; -0.316 at global routing (slow corner at 1.12 times the capacitance)
     - -10.0; -18.7; -2.4
     - +0.030 after the tree; +0.018 at global routing
     - none
     - not routed
     - not measured
     - :doc:`rc1`
   * - route10
     - GDS, the ECO, the whole sign-off with ``--record``, the own checks and the views, by one ``make signoff`` from a clean checkout, run alone
     - ``b5e94d5``
     - -0.551 placed; -0.496 after the tree; -0.170 at global routing; -0.961 own extraction, -0.536 after ECO round 1; sign-off -0.986 func
     - -4.8; -48.2; -0.8; -26.5; -7.9; sign-off -52.1
     - +0.030 after the tree; sign-off -0.041 func fast, -0.339 shift
     - 9 tracks
     - 0 router violations; DRC and LVS clean; 66 antenna nets
     - the frozen die, 5,915.04 x 1,192.74 um
     - :doc:`route10`
   * - ir1
     - static IR drop on route10's database with the grid rebuilt (trial)
     - route10's database, grid scripts after ``dce68ae``
     - not timed (grid only)
     - not timed
     - not timed
     - not routed
     - not checked
     - route10's layout
     - :doc:`ir1`
   * - ant1
     - the ECO's antenna step on route10's final ECO database (trial)
     - route10's database, ``flow/eco_antenna.tcl`` before its commit
     - -1.105 before, -1.163 after
     - -114.9; -112.8
     - -0.087; -0.086
     - not rerouted globally
     - 0 router violations; 66 antenna nets before, 3 after
     - route10's layout
     - :doc:`ant1`
   * - gp2
     - placement with repair, two global placement settings (trial)
     - route11's placement input (``cbe5197``)
     - -1.99 placed with weight 5 (as route11); -3.00 seeded
     - not recorded
     - not timed
     - not routed
     - not routed
     - the frozen die
     - :doc:`gp2`
   * - route11
     - GDS and the ECO by one ``make signoff`` from a clean checkout; its sign-off was still running at this record
     - ``cbe5197``
     - -1.99 placed; -1.521 after the tree; -1.700 at global routing; -1.768 extracted; ECO round 1 -5.511, dropped; sign-off -1.554 func
     - -701 (flow); -385; -77.5; -81.0; -82.7 after the shift repair; sign-off -45.35
     - +0.030 after the tree; -0.870 extracted, -0.076 after the shift repair; sign-off -0.002 func and shift at fast
     - none
     - 0 router violations; 74 antenna nets
     - the frozen die, 5,915.04 x 1,192.74 um
     - :doc:`route11`
   * - route12
     - GDS and the ECO by one ``make signoff`` from a clean checkout; its sign-off stopped with the session after the routing check, so no record
     - ``c223d6a``
     - -0.64 line and -1.29 fabric placed; -1.132 after the tree; -1.29 at global routing; -1.598 extracted; -0.817 after ECO round 3; sign-off -0.619 func
     - -23.3 at global routing; -34.7 extracted; -4.0 after ECO round 3
     - +0.030 after the tree; -0.346 extracted; -0.024 after ECO round 3
     - 49 at global routing, cleared by the router
     - 0 router violations; 55 antenna nets, 0 after ECO round 3
     - the frozen die, 5,915.04 x 1,192.74 um
     - :doc:`route12`
   * - route13
     - the ECO's shift repair and antenna step by one ``make signoff`` from a clean checkout, stopped there at the landing, with no sign-off
     - ``7ec5720``
     - -1.71 line and +0.34 fabric placed; -1.905 after the tree; -1.08 at global routing; -2.111 extracted; -1.960 after the ECO's shift repair
     - -13.6 placed; -109 after the tree; -4.83 at global routing; -29.5 extracted; -14.5 after the shift repair
     - +0.030 after the tree; -0.209 extracted; +0.019 func and +0.006 shift after the shift repair
     - 10 at global routing
     - 0 router violations; 58 antenna nets
     - the frozen die, 5,915.04 x 1,192.74 um
     - :doc:`route13`
   * - route14
     - global routing's repair by one ``make signoff`` from a clean checkout, stopped there after its placement diagnosis
     - ``facae94``
     - -1.711 placed (first repair call); -1.174 after the tree; -1.714 at global routing before repair, -0.336 when stopped
     - -541.2 placed; -79.9 after the tree; -145.7 at global routing before repair
     - +0.030 after the tree
     - 0 at global routing
     - not routed
     - the frozen die, 5,915.04 x 1,192.74 um
     - :doc:`route14`
   * - route15
     - the whole ``make signoff`` from a clean checkout, with its sign-off (``--record``), the own checks and the views; SIGNOFF FAIL on two pending rows to remove, open mutants, slack and electrical
     - ``8eb490d``
     - -0.022 after the placement repair, -0.53 after detailed placement; -0.057 after the tree; -0.814 at global routing; -2.930 extracted, no ECO repair kept; sign-off -2.788 func
     - -5.9 placed; -8.6 after the tree; -16.8 at global routing; -214.2 extracted; sign-off -167.7
     - +0.030 after the tree; -0.017 at global routing; sign-off -0.251 func at slow, -0.170 at fast
     - 0 at global routing
     - 0 router violations; 49 antenna nets, 0 after the ECO; sign-off DRC (main deck) and LVS clean
     - the frozen die, 5,915.04 x 1,192.74 um; 61.7% utilization
     - :doc:`route15`
   * - route16
     - global routing by one ``make signoff`` from a clean checkout, stopped there at the landing
     - ``d13dadd``
     - -0.80 line after detailed placement; -0.129 after the tree; -1.041 at global routing before repair, -1.843 after it
     - -5.3 placed; -8.2 after the tree; -116.3 before repair, -30.1 after it
     - +0.030 after the tree; -0.186 at global routing
     - 0 at global routing
     - not routed
     - the frozen die, 5,915.04 x 1,192.74 um
     - :doc:`route16`
   * - trial tp2
     - the repair step of placement on route14's globally placed database, with the template registers moved beside their merges
     - ``6ade7ce`` scripts on ``facae94``
     - -0.120 line, +0.414 fabric
     - -0.1 after the first repair call
     - not timed
     - none
     - none
     - the frozen die
     - :doc:`route14`
   * - trial tp3
     - global routing without repair of route15's placement with each port's template registers moved by one vector
     - ``9e91b8a`` scripts on ``8eb490d``
     - -0.99 at global routing before repair (-1.05 with the registers stacked)
     - -68.4 (-71.7 stacked)
     - not timed
     - not read
     - none
     - the frozen die
     - :doc:`route15`
   * - trial grt2
     - a fresh global route and a second repair on route16's global-routed database; a repair after legalization on its legal placement
     - ``fa69408`` scripts on ``d13dadd``
     - -1.843 route16's report; -0.823 fresh route; -0.046 after the second repair and its incremental route; -0.797 to -0.059 after detailed placement
     - -30.1; -12.9; -0.2
     - -0.186; -0.181; +0.001
     - not read
     - not routed
     - the frozen die
     - :doc:`grt2`
   * - trial cts5
     - the clock tree stage on route16's placement with a strong buffer at every always-on clock gate
     - ``7130b7b`` scripts and the change on ``d13dadd``
     - -0.129 after the tree, as in route16
     - -8.2
     - +0.030, 1,008 hold buffers (route16: 997)
     - none
     - not routed
     - the frozen die
     - :doc:`cts5`
   * - trial eco15h
     - one ECO round of hold repair alone on route15's routed database
     - ``8eb490d``, the round's hold repair only
     - -2.930 before, -2.945 after
     - -214.2 before, -215.7 after
     - -0.319 before, -0.023 after (845 hold buffers)
     - none
     - 0 router violations; 26 antenna nets after it
     - the frozen die
     - :doc:`eco15h`
   * - trial eco17h
     - one ECO round of hold repair alone on route17's routed database
     - ``3161eb0`` scripts on ``7dbf3cf``
     - -2.256 before, -2.278 after
     - -139.4 before, -142.6 after
     - -0.510 before, -0.011 after
     - none
     - 0 router violations; 11 antenna nets after it
     - the frozen die
     - :doc:`eco15h`
   * - route17
     - release 1.0: the whole ``make signoff`` from a clean checkout, with its sign-off (``--record``), the own checks and the views, then ``make release``; SIGNOFF OPEN (open mutants, slack and electrical), and SIGNOFF FAIL on the release bars
     - ``7dbf3cf``
     - -0.845 legalized, -0.059 after the repair after legalization; -0.129 after the tree; -0.032 at global routing; -1.54 after routing (flow report), -2.256 extracted, no ECO repair kept; sign-off -2.144 func
     - -0.3 placed; -8.2 after the tree; -0.1 at global routing; -139.4 extracted; sign-off -101.9
     - +0.030 after the tree; -0.080 at global routing; -0.510 extracted; sign-off -0.438 func at slow, -0.596 shift
     - 0 at global routing
     - 0 router violations; 49 antenna nets, 0 after the ECO; sign-off DRC (main deck) and LVS clean
     - the frozen die; 61.8% utilization
     - :doc:`route17`
   * - trial tp4
     - placement of route17 with each moved template group spread to twice its size, then a global route without repair
     - ``a6b4af3`` scripts and the change on route17's I/O placement
     - -0.115 legalized (route17 -0.845); -1.496 at global routing (route17 -1.234)
     - -2.6 placed (-11.8); -195.0 at global routing (-213.4)
     - not timed
     - none
     - not routed
     - the frozen die
     - :doc:`tp4`
   * - trial rcfit
     - route17's globally routed netlist routed globally again and timed on the platform's and on fitted wire values, against route17's extraction
     - ``6d900b7`` values on ``7dbf3cf``'s databases
     - -0.947 platform values, -1.998 fitted, -2.256 extracted
     - -14.0 platform values, -123.9 fitted, -139.4 extracted
     - not timed
     - 0
     - not routed
     - the frozen die
     - :doc:`rcfit`
   * - trials ecoS, ecoT, ecoD
     - ECO rounds of setup repair by sizing and pin swaps alone on route17's routed database: one (ecoS), a second with driver sizing and hold (ecoT), and driver sizing with buffers without a reroute (ecoD)
     - ``47cf8b6`` steps on ``7dbf3cf``'s routed database
     - -2.256 before; -0.438 after ecoS; -0.375 after ecoT
     - -139.4 before; -3.6 after ecoS; -1.5 after ecoT
     - -0.510 before; -0.488 after ecoS; -0.025 after ecoT
     - none
     - 0 router violations; 53 and 64 antenna nets after them
     - the frozen die
     - :doc:`ecoS`
   * - route18
     - the whole ``make signoff`` of ``fedf323`` in a clean clone, the clone brought forward to ``47cf8b6``'s ECO during detailed routing; sign-off with ``--record``, the own checks and the views; SIGNOFF FAIL (failed clocks; open mutants, slack and electrical)
     - ``fedf323``, ECO of ``47cf8b6``
     - -0.164 legalized, -0.079 after the repair after legalization; -0.048 after the tree; -0.001 at global routing; -0.02 after routing (flow report), -0.486 extracted, -0.094 after the ECO; sign-off -0.026 func
     - -0.3 placed; -3.8 at the fresh global route; -3.7 extracted, -0.4 after the ECO; sign-off -0.026
     - +0.030 after the tree; +0.013 at global routing; -0.191 extracted, +0.017 after the ECO; sign-off -0.007 func at fast, -0.003 shift at fast, met at slow
     - 0 at global routing
     - 0 router violations; 0 antenna nets after the ECO; sign-off DRC (main deck) and LVS clean
     - the frozen die; 62.3% utilization
     - :doc:`route18`
   * - trial eco18f
     - one scripted ECO round on route18's final database (two clock buffers on the always-on ``fabric_clk`` branch, driver sizing, sizing, bounded hold repair), then the ECO variant's finishing steps and the whole sign-off; SIGNOFF FAIL (electrical passes, so its pending row fails; open mutants, slack and clocks)
     - ``c53f582`` clone, steps of ``ccb0753``, on route18's databases
     - -0.094 before, -0.086 after (own extraction); sign-off -0.026 func
     - -0.4 before and after
     - +0.017 before, +0.005 after; sign-off -0.007 func and -0.003 shift at fast
     - none
     - 0 router violations, 0 antenna nets; sign-off DRC and LVS clean
     - the frozen die
     - :doc:`eco18f`
   * - trial eco19p
     - the ECO clock step (``flow/eco_clock.tcl`` of ``a246352``) on run route19p's routed database, a rebuild of route18's flow from ``bf7c541``; dropped by its own bounds
     - ``bf7c541`` database, step of ``a246352``
     - -0.486 before, -1.006 after (own extraction)
     - -3.7 before, -13.9 after
     - -0.191 before, -0.240 after
     - none
     - 0 router violations
     - the frozen die
     - :doc:`eco19p`
   * - route19
     - global routing (not finished; no routed database, ECO or sign-off)
     - ``a246352`` clone, brought forward to ``543960d`` (ECO recipe, bench and records only)
     - -0.050 after placement; -0.332 after the tree; -2.397 fresh global route, -0.182 after the first repair call
     - -2.3 after the first repair call
     - +0.030 after the tree; +0.019 after the first repair call
     - 7 at global routing
     - not routed
     - the frozen die
     - :doc:`route19`
   * - route20
     - one ``make signoff NUM_CORES=12`` in a clean clone, from synthesis to the sign-off; the mended RTL, and the repair's buffer chains removed after the tree's and global routing's repairs; SIGNOFF FAIL (``rebuilt``: one supply tap moved; open slack, electrical, clocks and mutants)
     - ``29b0b34``
     - -0.050 after placement; -0.176 at global routing; -0.653 before the ECO, -0.217 after (own extraction); sign-off -0.093 func and powerdown at slow
     - -1.3 after the ECO; sign-off 0.293 over 6 endpoints
     - +0.027 after the ECO; every hold check of the sign-off passes
     - none
     - 0 router violations, 0 antenna nets; sign-off DRC and LVS clean
     - the frozen die
     - :doc:`route20`
   * - trial eco20t
     - one more ECO round (``flow/eco.tcl``, round 4) with the driver lookup of ``b4e719d`` on route20's final ECO database; dropped by its own rule, then stopped
     - route20's database, step of ``b4e719d``
     - -0.217 before, -0.231 after (own extraction)
     - -1.3 before and after
     - +0.027 before, +0.028 after
     - none
     - 0 router violations
     - the frozen die
     - :doc:`route20`
   * - route21
     - ``make signoff NUM_CORES=12`` from a copy of route20's flow results (synthesis to ``6_final``), ECO and sign-off: the electrical step and buffers beside slow single-size gates; SIGNOFF FAIL (``electrical`` passes under a stale pending row; open slack, clocks and mutants)
     - ``e48aa87`` (stages before the ECO as ``29b0b34``)
     - -0.653 before the ECO, -0.128 after (own extraction); sign-off -0.081 func at slow, power-down +0.122
     - -0.6 after the ECO; sign-off 0.177 over 5 endpoints
     - +0.018 after the ECO; every hold check of the sign-off passes (func +0.050 at fast)
     - none
     - 0 router violations, 0 antenna nets; sign-off DRC and LVS clean
     - the frozen die
     - :doc:`route21`
   * - route22
     - route21's build after its last setup round: the last clock step, antenna step, finishing, GDS and ``make signoff``; the step's result made current by hand under ``8dcfcba``'s rule; SIGNOFF FAIL (slack, clocks and electrical failed, cause not read; open mutants)
     - route21's database, steps of ``79ca986`` and ``8dcfcba``
     - -0.128 before the step, +0.001 after (own extraction); sign-off figures not read
     - 0.0 after the step
     - +0.018 before the step, -0.008 after (own extraction, both corners loaded)
     - none
     - 0 router violations
     - the frozen die
     - :doc:`route22`
   * - route23
     - ``make signoff NUM_CORES=12`` in a clean clone from synthesis; stopped by the session's end in the ECO's electrical step (no final layout, no sign-off)
     - ``8dcfcba``, brought to ``c678a6a`` (ECO scripts and documents) before the ECO
     - the same as route20 to the ECO's start (-0.653 before the ECO); -0.610 after the shift step (own extraction)
     - -4.0 after the shift step
     - +0.027 after the shift step
     - none
     - 0 router violations
     - the frozen die
     - :doc:`route23`
   * - route24
     - ``make signoff NUM_CORES=12`` in a clean clone from synthesis, with diodes beside every macro input and every gate that a macro drives; the ECO went on in the next session from its third setup round, then ``make signoff``; the last clock step dropped for hold; SIGNOFF FAIL (``electrical`` passes under a stale pending row; open slack, clocks and mutants); strict antenna check on the base and the final GDS
     - ``777db54``, brought to ``93c4d5c`` during the clock tree stage (sign-off at ``87af9c5``)
     - the same as route20 to global routing's repair calls; -0.651 before the ECO, -0.145 after it (own extraction); sign-off -0.0955 func at slow, power-down +0.097
     - -0.7 after the ECO; sign-off 0.1835 over 4 endpoints
     - +0.014 after the ECO; every hold check of the sign-off passes (func +0.048 at fast)
     - none
     - 0 router violations, 0 antenna nets after the ECO; sign-off DRC and LVS clean; strict antenna check on the final GDS: 4 gates in 2 cells at 202 and 200, none at a macro
     - the frozen die
     - :doc:`route24`
   * - route25
     - route24's build after its third setup round, copied into a clone of ``e34fdeb``: the last clock step that takes hold delays off paths that miss setup, its hold step on the routed database, the antenna step, finishing, GDS and ``make signoff``; SIGNOFF FAIL only on the stale pending rows of slack and clocks (every item under them passes; open mutants); strict antenna check on the final GDS
     - ``93c4d5c``'s flow to the third setup round, ECO steps of ``e34fdeb``, sign-off at ``435aca5``
     - -0.145 before the last clock step, -0.016 after its hold step (own extraction); sign-off +0.0128 func at slow, power-down +0.094
     - 0.0 after the ECO; sign-off 0.0
     - +0.028 after the ECO; every hold check of the sign-off passes (func +0.054 at fast)
     - none
     - 0 router violations, 0 antenna nets; sign-off DRC and LVS clean; strict antenna check: 4 gates in 2 cells at 202 and 200, none at a macro
     - the frozen die
     - :doc:`route25`
