Floorplan, clocking and power grid
==================================

Davao-TAS is one flat block in a strip of about 5:1 between the fabric on the
north side and the PHY block on the south side. The always-on logic fills the
west end of the strip and the switched datapath fills the rest. Twelve
two-port buffer macros stand in two rows inside the datapath, facing a central
logic band, and the two list macros stand at the west end. This page explains
how the outline, the channels, the clocks and the grid are sized, and how to
run and check the flow that builds them.

Running the flow
----------------

Every flow run uses eight threads and builds under ``build/flow``.

==========================  ==========================================================
Command                     Result
==========================  ==========================================================
``make synth``              netlist ``1_2_yosys.v`` with the macros as black boxes
``make floorplan``          outline, pins, scan flops, macros, region and grid
``make place``              global placement, repair and legal placement
``make cts``                clock tree and timing repair
``make route``              global and detailed routing
``make final``              final database and GDS
``make ci-flow``            empty build, then synthesis to global placement and checks
``make wire-rc``            ``flow/wire_rc.tcl`` fitted to a routed database's extraction
==========================  ==========================================================

``make ci-flow`` runs ``scripts/check_placed.tcl``, ``scripts/check_floorplan.tcl``
and the early sign-off run on the globally placed database, and writes a
picture of the placement to ``build/davao_tas_placement.png``. It fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro, a
supply pin on no net or the wrong one, a supply net or macro that the grid
does not reach, an always-on cell inside the switched region, an open scan
pin, a scan enable net with more than eight loads, and on any floorplan item
below. Every check runs even when an earlier one fails. In run ci3 the whole
CI, this included, took 22 min 41 s on four threads.

Both check scripts read ``flow/open_items.txt``. Each line names a check item,
then a colon and the cause with the best figure so far. A listed item that
fails is printed as OPEN and does not fail the target. A listed item that
passes fails the target with the words "remove from open items", so the list
must be edited as soon as an item is closed. Only misses of the plan itself
belong there.

To check another database or DEF against the floorplan, give it in
``PLACED_ODB``, for example::

  make check-floorplan PLACED_ODB=/tmp/flipped.def

Outline
-------

The outline follows the synthesized netlist. Before the floorplan is made,
``flow/outline.tcl`` adds up the standard cells, counting each flop at the area
of its scan twin and leaving out the buffers that logic mapping adds, adds the
macros, and divides by the target utilization of 52%. A 5:1 core of that area
is used unless it is narrower or lower than the minimum below.

The minimum width comes from the rows of buffer macros. Each row holds six
macros of 685.49 um, so a row needs 4,112.94 um of macro, 320 um of channels
in the north row (see below) and a 20 um channel at each end, which is
4,472.94 um. The always-on region takes up to 1,260 um west of it, so the
strip must be at least 5,732.9 um wide. The frozen core leaves the region up
to 1,432.5 um. The minimum height is two macro rows of 219.77 um, two
always-on strips of 22.68 um and a logic band of at least 400 um, which is
884.9 um. Note that ``flow/outline.tcl`` still adds the first plan's 450 um
region and reports a minimum width of 4,782.9 um. The frozen netlist's outline
is wider than both minimums, so the difference does not change it.

The spare width of the core is shared equally over the seven gaps of each
macro row.

The outline is fixed at the RTL freeze. The frozen netlist gives a core of
5,905.44 x 1,183.14 um and, with 4.8 um round it, a die of 5,915.04 x
1,192.74 um (7,055,105 um2). The locked limits hold the die area to at most
7,056,000 um2 as a goal. ``flow/outline.tcl`` still sizes a 52% core for the
netlist it reads and reports it, but it builds the frozen core. Runs route7
and route8 built the core that the closure RTL gave at 52%, 5,921.28 x
1,186.92 um, whose die of 5,930.88 x 1,196.52 um (7,096,400 um2) broke the
goal. In the frozen core the closure RTL stands at 52.2%.

The always-on region is sized from its own cells and the two list macros at
45% over the height of the rows. That is below the 52% of the whole core,
because those cells may not spill into the strips and placement inflates
cells by about 18% for routability. At the floorplan of run route8, on the
RTL with the closure changes:

===============================================  ==============
Item                                             Figure
===============================================  ==============
always-on standard cells, scan flops included    505,396 um2
two list macros of 416.64 x 118.78 um            98,977 um2
cells and macros                                 604,373 um2
at 45% utilization                               1,343,051 um2
over 1,183.14 um of rows                         1,135.2 um
===============================================  ==============

In the frozen core above, whose rows are 1,179.36 um tall, the
same cells and macros need 1,138.8 um.

Run route5 placed the RTL before the closure changes (the AHB write capture,
the list switch registers, the kept register twins and the chains' tail
clamps) and needed 1,105.4 um, and run route11's RTL 1,133.1 um. The
registered template requests and the scheduler's window bound through a list
switch brought it to 1,166.3 um, and the wide sums of the schedulers and the
time base, rebuilt from carry-select parts (see Budgets in :doc:`plan`), to
1,204.7 um at the CI floorplan of commit ``1a669fc``. The fix of windows and
commits around a time step and the line-up copies beside the receive units
take it to 1,222.6 um at the CI floorplan of commit ``7ec5720``. The region
may therefore take up to 1,260 um of the strip's length, and the floorplan
check fails on a wider region. The flow never makes it narrower than 450 um, the first plan's figure, which
followed an estimate of 4,000 always-on cells. The frozen always-on domain,
mostly the four gate schedulers with their 64-bit edge and switch times, is
several times larger.

Regions
-------

==================  ====================================================  ============
Region              Extent                                                Supply
==================  ====================================================  ============
always-on           west end, up to 1,260 um (see Outline), full height   ``VDD_AON``
always-on strips    six rows (22.68 um) along the north and south edges   ``VDD_AON``
switched            the rest, one rectangle                               ``VDD_SW``
==================  ====================================================  ============

The strips east of the always-on region hold only the cells at the pins: the
clamps of the output ports, the port buffers, the copies of the clamp register
with their gates, and the buffers that the tools add for them. Other always-on
cells stay in the always-on region at the west end. Hard blockages keep the
strips empty through global placement, with the clamps held at their pins.
After it, each strip becomes an exclusive region of its own (``PD_STRIP_N`` and
``PD_STRIP_S``) with the cells at the pins as its members, for every later
legalization. Regions as small as the strips make global placement diverge,
and a region of two boxes is taken by it as the box round both. Without the
strips kept this way the placer put about 1,950 always-on cells
(configuration and TAP registers among them) into the strips beside their loads
in the band, and their nets crossed the macro rows, where no vertical layer is
free (run route1). A buffer macro's halo stops at the strip it faces away from,
so the strips keep their rows.

The switched rectangle is an exclusive placement region named ``PD_SW``. It
reaches 0.7 um into each strip, because a region that ends on a row edge loses
the vias of its outer rails. Every row between the strips is cut in two at the
region's west edge (``flow/rows.tcl``): an always-on row that ends 5.76 um
short of the edge and a switched row from the edge east. The grid builder
gives a row the rails of the domain it reaches into along its whole length,
so before the cut every always-on cell outside the strips stood on
``VDD_SW`` rails (runs route1 and route2; the floorplan check's item
``domain rails`` fails on run route2's placement with 450 such rails). The
gap keeps the two supplies' rails and wells apart. Registers and kept cells of ``u_datapath`` join
the region by name. Synthesis flattens the netlist and renames the other
gates, so every other cell joins when all the cells it drives, or all the cells
that drive it, are in the region. Buffers that placement, repair and the clock
tree add are assigned the same way before each legalization, and an always-on
cell left inside the region is moved out across the nearest of its west,
south and north edges. Because the fence reaches into the strips, a cell is
judged by its centre against the rows that lie wholly inside the fence.
``flow/davao_tas.upf`` describes the two domains ``PD_AON`` and ``PD_SW`` and
their supplies.

The detailed placer opens every site inside a region's boxes to that region's
cells, hard blockages included, so with the fence attached it legalized
switched cells into the macro halos. Every legalization in the flow
(``flow/domain_cells.tcl`` wraps ``detailed_placement``) therefore runs in two
passes with the group detached from its region: the always-on cells with the
switched cells held and the switched rows blocked, then the switched cells with
the always-on cells held and the always-on region and strips blocked. The
improvement step after legalization (``improve_placement``) is left out.

Global placement is timing and routability driven, with the timing-driven
repairs kept virtual (``GPL_KEEP_OVERFLOW = 0``): they reweight nets but do
not change the netlist. Kept repairs changed the netlist twice during
placement (+35% and then -11% of cell area), after which the always-on
region did not converge (run route4). Repair follows placement in its own
step.

Each merge fetches its header template from the list memory at the west end:
``template_request``, ``template_first`` and ``template_addr`` cross the
template clamps into the always-on region, and the words come back into
``template_0`` to ``template_3``, each behind a clock gate of its own. Global
placement put all of these registers of every port beside the clamps, just
east of the fence, with the logic around them, 0.5 to 3 mm west of the rest of
their merge. The merge's frame state and the selector then reached that logic
and came back: the worst placed path of run route13 ended at port 3's
``template_addr[2]`` (-1.65 ns), and in run route14 a path from port 3's
gate register ran through an inverter beside the template registers, 3 mm
west, and back east to the merge's ``frame_number[0]`` (-1.38 ns). After global
placement ``flow/template_place.tcl`` therefore moves the template registers
and clock gates that stand over 400 um from the median of their merge's other
registers, with every switched cell of their fan-in and fan-out cones within
400 um of them, by one vector for each port, which takes their own median to
the merge's. The list memory registers the
requests again beside its macro, so the wire from a request register to its
clamp has a whole cycle, and the template data's wire runs from the list
memory macro's output to the word registers within one cycle as well. Detailed
placement legalizes the moved cells.

The figures below come from trials tp1 and tp2, which ran the repair step
of placement on run route14's globally placed database (commit ``facae94``)
after the move: tp1 with the request registers alone, tp2 with the word
registers and their clock gates as well, as the flow now does. The repair
calls' figures are the flow's own; the worst setup of each clock is read on
the database that the step writes, with ideal clocks, placement parasitics and
the floorplan's constraints at the slow corner.

=================================================  ==============  ==============  ==============
Figure, repair step of placement                   route14         trial tp1       trial tp2
=================================================  ==============  ==============  ==============
cells moved beside their merges                    none            82              1,773
first repair call: worst, total slack (ns)         -1.711, -541.2  -0.985, -3.3    -0.087, -0.1
first repair call: violating endpoints left        1,717           17              8
first repair call: run time (s)                    464             299             190
``line_clk`` worst setup of the step's database    -1.383          not read        -0.120
``fabric_clk`` worst setup of the step's database  -0.622          not read        +0.414
=================================================  ==============  ==============  ==============

In trial tp1 the worst path ran from the list memory's return register east
to port 3's merge, back west to the template word logic, which had stayed by
the fence, and east again to port 3's ``gmii_txd[0]``. In trial tp2 the worst
``line_clk`` paths are buffer macro reads into their read registers, which
the macro clock advance after the tree buys back (see Tree details).

In run route15 detailed placement then moved cells by up to 164 um to
legalize the shifted ones, and ``line_clk`` read -0.53 ns after it (TNS
-5.9 ns, port 0's merge), which the clock tree stage's repair brought to
-0.057 ns. The legalization therefore costs about 0.5 ns of the placed slack
that the move gains. In route15 each register was moved to the median on its
own, which stacked a port's 233 template registers on one spot. After
routing, the ECO's first round rerouted 1,632 nets and found nets of 0.3 to
0.42 pF on small gates in port 2's merge, whose setup fell to -11.07 ns, and
the round was dropped. The move now keeps the spread that placement gave the
group. On route15's globally placed database this read -0.99 ns (TNS
-68.4 ns) at global routing before repair, against -1.05 ns (TNS -71.7 ns)
with the registers stacked, both with ideal clocks and without repair (trial
tp3). Runs route16 and route17 have it. In route17's final congestion
picture the four groups are still the densest spots of the logic band, and
the worst routed path runs through port 2's merge beside its group
(runs/route17). Since commit ``fedf323`` the move also spreads the moved cells
to twice their offsets from the merge median, so that a group covers four
times the area: on route17's placement the legal placement read -0.115 ns
against -0.845 ns, and a global route's total negative slack -195.0 ns
against -213.4 ns (trial tp4). Run route18 is the first whole run with it.

``flow/post_resize.tcl`` also calls the repair again while a call gains a
tenth of the total negative slack or more. In run route14 the first call
stopped after 1,400 moves, once its total stopped falling on a path that it
could not shorten, with scheduler paths still driven through chains of
``sg13g2_buf_1``.

The setup repair's buffering strings such chains of single-load
``sg13g2_buf_1`` at every stage, not only at placement. After each setup
repair at placement (not the one after legalization), after the tree and in
each repair call at global routing, ``remove_buffer_chains`` (``flow/buffer_chains.tcl``) takes out
every run of four or more and a repair without buffering sizes what is left;
hold repair follows as a call of its own, so that no chain is left on a hold
path. Global routing also drops the stock repair's chains before its fresh
route. In run route19 the tree's repair had strung 21 of them between one
``sg13g2_o21ai_1`` and a gate window register of port 3's scheduler, 2.3 ns
of a path that failed by 0.224 ns and then led global routing. Run route20,
with the same placement, read +0.14 ns there after the tree
(runs/route20).

Macros
------

The buffer macros have all their signal pins on the bottom edge. The north row
is placed R0, pins down, against the north strip, and the south row is placed
MX, pins up, against the south strip, so that both rows face the band. Each
port takes 1.5 columns above its GMII pins.

======  =========================================  =========================================
Column  North row (R0)                             South row (MX)
======  =========================================  =========================================
0       port 0 express buffer                      port 0 receive buffer
1       port 0 preemptable buffer                  port 1 preemptable buffer
2       port 1 express buffer                      port 1 receive buffer
3       port 2 express buffer                      port 2 receive buffer
4       port 2 preemptable buffer                  port 3 preemptable buffer
5       port 3 express buffer                      port 3 receive buffer
======  =========================================  =========================================

Each channel is sized by what crosses it. The north channel between columns 2
and 3 carries about 155 stream signals to the band and is at least 240 um wide,
so that the stream pins, three tracks apart, and the clamp and port buffer of
each fit above it in the strip. At 80 um, with the pins two tracks apart, the
stream cells spread along the strip over the next macro, whose horizontal
tracks overflowed in global routing (runs route5 to route7), and run route7
kept 38 shorts on Metal5 over that macro.
The south channels after columns 0, 1, 3 and 4 each carry one port's 19 GMII
signals and are at least 40 um wide. The remaining channels carry only the
grid and local wiring and are at least 20 um wide. Soft blockages keep every
channel free of cells in global placement, and hard blockages keep 4 um round
every macro and 8 um along its pin edge.

The list macros are turned R90 so that their pins face east, and stand at the
west end of the always-on region, one against each strip.

Pins
----

The pin order is kept in ``flow/davao_tas.pins``, one group a line, and
``flow/pins.tcl`` places each group where its signals enter the strip. North
and south pins are on Metal4 at 0.96 um, the stream pins at 1.44 um, west
pins on Metal3. The AHB-Lite pins start 20 um east of the north list macro,
since above the macro their port buffers had only the strip's rows and
global routing overflowed there (runs route3 to route7).

Every clamp that drives a port is placed in the strip row at its pin before
global placement (``flow/clamp_cells.tcl``). After it, each port buffer of the
north and south edges is moved to its pin and each copy of the clamp register
to the centre of its clamps (``flow/strip_cells.tcl``), so no output path
crosses the strip after its clamp.

=======  ======================================================================
Edge     Groups, west to east or north to south
=======  ======================================================================
north    AHB-Lite over the always-on region east of the list macro, streams centred on the stream channel
south    GMII port 0 to port 3, each centred on its channel
west     ``fabric_clk`` and ``fabric_rst_n``, TAP, power control, ``line_clk`` and ``line_rst_n``
=======  ======================================================================

Clocks
------

``line_clk`` enters at the south-west corner and ``fabric_clk`` at the
north-west corner. In ``u_clock_control`` each passes a test mux, which selects
``tck`` in test mode, and a root clock gate. Those roots, the datapath clock
gates and the reset synchronizers stand in the always-on region, so every
clock tree starts at the west end and runs east along the band. ``tck`` serves
the TAP at the west edge, and every domain through the test muxes in scan
shift.

The tree builder works with clusters of eight sinks, because the kit's fanout
limit of 8 binds the tree too, and a buffer every 500 um of trunk. Clock wires
are estimated on Metal5 and routed on Metal3 to Metal5, with no non-default
rule. Before the tree is
built, ``flow/pre_cts.tcl`` locks the clock control cells and every always-on
clock gate where placement put them, because the builder otherwise moves a
gate towards the centre of its sinks (run cts1 found both datapath gates
2.9 mm east of the clock pins).

Each root and datapath clock gate exists only as ``sg13g2_slgcp_1``. Before
the tree, ``flow/clock_roots.tcl`` puts an ``sg13g2_buf_16`` beside each of the
four and moves the gate's loads onto it, so the gate drives one short wire. In
run route5 the gates drove the tree's first wire themselves and took 0.9 to
1.3 ns each, with up to 1.6 ns of slew.

Insertion delay
~~~~~~~~~~~~~~~

The builder balances every register of a clock, through all of the clock's
gates, to its slowest branch, and it does so with chains of delay buffers
(``delaybuf_*``) ahead of the faster branches. The slowest branch therefore
sets the insertion delay of every register. A datapath register is reached
through the root gate, three levels of the always-on tree, the datapath gate,
a 2 mm wire to the centre of the datapath and the balanced tree from there,
which comes to about 2.9 ns at the slow corner before any delay buffer. A
register behind one of the datapath's own clock gates adds that gate and its
local tree.

In run route7 the slowest branch of ``line_clk`` was the memory BIST's read
gate (``u_datapath.u_buffer_mbist.u_read_gate``). That one gate clocked the
read registers beside all twelve buffer macros, so its own tree spanned
3.9 mm and its registers were clocked at 4.62 ns without a single delay
buffer. The builder delayed the rest of ``line_clk`` by 2.0 ns on average to
meet it, with 33 delay buffers ahead of the schedulers' registers and 17 ahead
of the datapath registers. The slowest branch of ``fabric_clk`` ended at
3.28 ns, so the balance step below then added 11 buffers ahead of the fabric
root gate to meet ``line_clk``, and 33 on the TAP branch.

Before the tree, ``flow/clock_roots.tcl`` therefore copies every datapath
clock gate whose registers spread over more than 1 mm, once for each column
of 600 um and each half of the band, and places each copy at the centre of
its registers. The copies share the gate's enable and test enable. Only the
read gate qualifies, and it becomes twelve gates, one beside each macro's read
registers.

The figures below come from trial cts3, which ran the clock tree stage alone
on run route7's placed database with these scripts. Both columns are read the
same way: at the slow corner, from placement parasitics, on the database that
the stage writes, after its timing repair, which works in functional mode
only. The shift rows read the same database with the shift constraints. Port
registers are the registers that take or drive a port through logic alone.

==================================================  ==================  ==================
Figure (slow corner, placement parasitics)          route7              trial cts3
==================================================  ==================  ==================
``line_clk`` registers, mean arrival (ns)           4.77                3.50
``fabric_clk`` registers, mean arrival (ns)         4.79                3.61
TAP registers at the balance step (ns)              4.82                3.55
``line_clk`` port registers: mean, range (ns)       4.67, 4.64 to 4.91  3.49, 3.40 to 3.61
``fabric_clk`` port registers: mean, range (ns)     4.79, 4.41 to 5.60  3.60, 3.45 to 3.81
``fabric_clk`` port registers, largest offset (ns)  0.82                0.21
Builder's delay buffers                             568                 425
Balance chains: ``fabric_clk``, TAP                 11, 33              2, 23
Clock buffers and delay cells                       5,299               5,229
Setup after repair: worst, total (ns)               -0.733, -8.23       -0.796, -8.47
Hold after repair (ns), hold buffers                +0.029, 765         +0.019, 1,059
Shift: ``tck`` port registers, mean, range (ns)     4.83, 4.47 to 5.66  3.64, 3.44 to 4.03
Shift: worst setup, worst hold (ns)                 -1.179, -0.598      -0.878, -0.373
Shift: endpoints failing hold                       728                 283
==================================================  ==================  ==================

A buffer of its own beside the root gate for each datapath gate was tried in
trial cts3. The builder then built a tree of two levels on the root gate's
output and left the new buffer's input unconnected on ``fabric_clk``, so it
was taken out again.

In run route15 the insertion of a datapath register split as below. The
figures are read at the slow corner on the tree stage's database, from
placement parasitics with clock wires on Metal5, as the flow estimates them.
Registers at the west, middle and east of the datapath differ by less than
0.1 ns, because the tree below the datapath gate starts from the middle of
the datapath.

==================================================  ==========  ============
Segment (ns)                                        line_clk    fabric_clk
==================================================  ==========  ============
pin to the root buffer's output                     0.67        0.88
root buffer to the datapath gate, three levels      0.41        0.43
datapath gate and its buffer                        0.39        0.40
trunk to the middle of the datapath                 0.96        0.93
tree from the middle to the register                0.91        0.82
==================================================  ==========  ============

The first row of ``fabric_clk`` holds its two balance buffers (0.27 ns). The
trunk holds four delay buffers (0.5 ns), which bring the datapath's ungated
registers to those behind its own clock gates. The always-on registers were
padded to the datapath with up to 22 delay buffers of 0.1 ns each. They
ended 0.22 ns (``line_clk``) and 0.14 ns (``fabric_clk``) after the
datapath's mean on placement parasitics, but 0.25 and 0.26 ns before it on
the routed layout with the flow's own extraction, because the estimate on
Metal5 understates the long datapath wires.

After the tree, ``flow/clock_roots.tcl`` therefore takes each datapath gate
off its leaf and feeds it from its root buffer, through one ``sg13g2_buf_16``
every 800 um, which is one buffer for each gate. ``flow/clock_balance.tcl``
then takes as many delay buffers off the top of every chain that clocks
always-on registers alone as the datapath has gained. The always-on registers
thus keep the offset that the builder gave them. A first version of the trim
brought them down to the datapath's mean on placement parasitics (3.16 ns for
``line_clk``), which would leave them about 0.5 ns early on the routed layout
(an estimate from route15's routed offset), so it is not used.

Trial cts4 ran the clock tree stage with these scripts on run route15's
placed database. On placement parasitics the mean arrival fell from 3.45 to
3.25 ns on ``line_clk`` and from 3.56 to 3.24 ns on ``fabric_clk``, and with
clock wires at the platform's values from 4.53 to 4.35 ns and from 4.68 to
4.40 ns. The port registers' largest offsets from their mean changed by
0.03 ns or less in functional mode and fell by about 0.1 ns in shift mode,
and the repair after the tree needed 922 hold buffers against 981.

Run route17, the first routed run with the fed datapath gates, measured a
mean insertion at slow on its final netlist of 3.89 ns on ``line_clk``,
3.84 ns on ``fabric_clk`` and 3.25 ns on ``tck``, against 4.02, 4.20 and
3.55 ns in route15 (the own Liberty arc check, one corner to a session).

Every always-on clock gate whose registers spread over more than 50 um
now also gets an ``sg13g2_buf_16`` at its output (``cf53518``, after
route17), since placement holds those gates beside their enable logic and
each ``sg13g2_slgcp_1`` drove the wire to its tree: in route15's sign-off
the configuration commit gate drove 131.5 fF through 0.73 ns, against
0.08 pF and 0.18 ns on placement parasitics, and the worst functional hold
ran into a register behind it. Trial cts5 on route16's placement buffered 76
gates with the tree stage's figures unchanged on placement parasitics; no
routed run has it yet.

Insertion is still above the 2.5 ns aimed at. Most of what remains is
distance and the cells that every path passes. The clock enters at the west
edge and the datapath's registers stand up to 5.4 mm east of it, and the
test mux, the two gates and their buffers take about 1.1 ns by themselves.
The delay buffers on the trunk are set by the datapath's own gated branches,
which are its slowest, so they stay.

Strip registers
~~~~~~~~~~~~~~~

The six copies of the clamp register and 14 configuration registers stand in
the strips, the only always-on registers east of the always-on region. Left on
the tree, they stretched the always-on trees across the datapath, and the
buffers that the builder put in the datapath were then moved into the strips
with their nets (94 in run route2). ``flow/strip_clock.tcl`` takes their clock
pins off before the tree. Once it is built, each strip gets a trunk for each
clock net: a buffer at the strip's west end, fed by the nearest always-on leaf
with room for a load, and one every 500 um east along the strip. Each register
hangs on a branch buffer of its own, driven by the trunk buffer west of it.

The arrival grows by about 0.2 ns with every trunk step, so the registers of
one trunk cannot share one arrival. In run route7 the trunk was balanced on
its mean, and the westmost register of the south ``fabric_clk`` trunk, the
clamp copy of port 0 (``g_clamp_copy[2]``), was clocked 0.78 ns before the
port registers' mean at sign-off. The balance step now moves each trunk up the
tree until its latest register is no later than its clock's mean, and then
delays each branch on its own up to that mean. A trunk is never hung on the
output of a clock gate. On the commit gates of the configuration registers
that slowed the gate's whole tree by about 0.4 ns.

Tree details
~~~~~~~~~~~~

The builder balances leaves with dummy loads, buffers whose output is left
open. The domain sort leaves a dummy load out of its driver's loads and gives
it its driver's domain; before that, a dummy load kept its leaf, and the
branch above, out of ``PD_SW``, and run route2 had 631 datapath clock buffers
in the strips.

After the tree, ``flow/macro_clock.tcl`` takes each buffer macro's four clock
pins up to four buffers up the tree, so the macros are clocked ahead of their
interface registers (R14). This buys setup on the 6.6 ns read and part of the
macro input hold. Timing repair buys the rest of the hold with delay cells.
A pin whose new driver stands more than 600 um away gets a buffer of its own
at the pin. In run route10 the receive buffers of ports 1 and 3 hung on one
trunk buffer 1.7 and 1.9 mm away, and their ``B_CLK`` carried 0.78 ns of slew
at the typical corner, against the macro's limit of 0.476 ns.

Balance across clocks
~~~~~~~~~~~~~~~~~~~~~

The tree builder balances each clock on its own. In shift mode ``tck`` reaches
the TAP's registers directly and every domain through a test mux and that
domain's tree, so the TAP saw the edge up to 6.9 ns before the domains in run
route5. After the tree, ``flow/clock_balance.tcl`` therefore brings the
trees to one arrival, measured with the functional constraints:

#. The line and fabric trees are brought to the later of their two mean
   arrivals by a buffer chain between the test mux and the root gate, so the
   chain acts in both modes. A single buffer is kept where it comes nearer
   to the target than two. In trial cts4 the second buffer took
   ``fabric_clk`` 0.16 ns past ``line_clk``.
#. The test muxes take ``tck`` from the pin. The builder hangs them on the
   TAP's tree.
#. The TAP's branch gets a buffer chain after the pin up to the domains' mean
   arrival, measured once the pin's new wires to the test muxes are
   estimated. The TAP runs at 50 ns, and its port budgets count from its own
   mean arrival, so the latency costs it nothing.
#. Each strip trunk is moved up its tree and each of its branches delayed, as
   described under Strip registers. The parasitics are estimated again after
   every move, because the trunk's new wire is otherwise timed without them.

Timing modes
------------

Each mode has its own constraint file under ``constraints/``, built from shared
files for the clocks, the derates, the control pins, the ports and the
crossings.

==============  ===================================================  ==========================================
Mode            Clocks                                               Held by case analysis
==============  ===================================================  ==========================================
``func``        ``line_clk`` 8.0 ns, ``fabric_clk`` 10.0 ns,         test mode 0, scan enable 0
                ``tck`` 50.0 ns
``shift``       ``tck`` 50.0 ns through every test mux               test mode 1, scan enable 1
``powerdown``   all three                                            test mode 0, scan enable 0, datapath clock
                                                                     gates off, clamps closed
==============  ===================================================  ==========================================

Test mode is held at the output of the TAP's test mode register, found from
the select pin of the line clock mux, and scan enable at the TAP's scan enable
cell. In shift mode, test mode alone turns isolation off, takes the datapath
reset from the reset pins and holds ``pm_sleep_ack`` low.

Setup uncertainty is 3% of each period (0.24, 0.30 and 1.5 ns) and hold
uncertainty 0.05 ns. Cells and nets are derated by 5% early and late.

Port budgets
------------

Every input is driven by ``sg13g2_buf_4`` and every output loads 20 fF. That
load is the neighbouring block's port buffer (about 3.5 fF) and about 100 um of
wire between the blocks at about 0.17 fF/um. Budgets count from the mean
clock arrival at the registers once the tree is built.

============================================  ======  ============  =======
Ports                                         Clock   Input, max    Output
============================================  ======  ============  =======
AHB-Lite                                      fabric  5.0 ns        5.0 ns
transmit and receive streams                  fabric  4.5 ns        4.5 ns
GMII                                          line    3.2 ns        3.6 ns
``tms``, ``tdi``, ``tdo``, ``tdo_en``         tck     20.0 ns       20.0 ns
every port in shift mode                      tck     20.0 ns       20.0 ns
============================================  ======  ============  =======

The minimum delay is 0 on every port. ``pm_sleep_req``, ``pm_power_good``,
``pm_sleep_ack`` and the three resets are asynchronous. Each is bounded by a
maximum delay of its receiving domain's period and has no hold check. Crossings
between the three clocks are bounded at the faster clock's period in both
directions and have no hold check.

Power grid
----------

The grid has three nets. ``VDD_SW`` feeds the switched region, ``VDD_AON`` the
always-on region and strips, and ``VSS`` both. Signals use Metal2 to Metal5 and
TopMetal2 carries nothing of the block.

==================  =========  ===================================================
Shape               Layer      Size
==================  =========  ===================================================
rails               Metal1     0.44 um, every row, each domain its own
straps              TopMetal1  4 um wide, 4 um apart, a pair every 50 um, per region
strip straps        Metal5     2.5 um, over the middle of every row of both strips
macro row pairs     Metal5     2 um, a pair every six rows over each macro row
list macro straps   Metal5     2 um every 20 um across the Metal4 supply pins
==================  =========  ===================================================

The strip straps feed the clamps and port buffers east of the always-on
region, so they run the full length of the strip and join the TopMetal1
straps over the always-on region and the short TopMetal1 pieces over each
strip. The switched TopMetal1 pairs stand in line with the always-on pairs,
and ``flow/post_pdn.tcl`` joins each switched ``VSS`` strap to the strip piece
in line with it across the 1.64 um at the fence, so the strips' ground also
reaches every switched tap. Without these joins the strips took their ground
only from the west end, and run route10's sign-off found 1.64% of drop on
``VSS`` in the south strip near x = 5,092 um (trial ir1). The rails join TopMetal1 through a via stack at each
crossing, and no Metal5 strap touches a rail. In runs route1 and route2 the
strip straps lay over the rails with a direct Metal1 to Metal5 connection,
and the grid builder drew a via stack along the whole length of every rail
under a strap: Metal2 to Metal4 were closed across the strips, and across
the channels and the always-on region under the macro row pairs, which is
where global routing of both runs found no vertical capacity. Each strip now
carries three ``VDD_AON`` straps of 2.5 um (7.5 um in all) in place of the
one of at least 3 um that the plan names. The south strip's straps start with
``VDD_AON``, because the innermost strap of each strip reaches 0.06 um into
the switched fence and the grid builder drops it east of the always-on
region, which left route10's south strip two. No strap is wider than 2.5 um,
because a wider one in the middle of a row comes closer than the Metal5
spacing to the stack pads on its rails. The floorplan check adds the widths of a strip's straps.

The buffer macros take their supplies from the Metal5 pairs of the switched
grid, which cross the macros' upright Metal4 pins (``VDD!``, ``VDDARRAY!``
and ``VSS!``), and a macro grid adds only the vias between the two layers.
Note that pdngen keeps every layer of a region's grid to that grid inside the
region, so straps drawn by a macro grid of its own were removed again and
left the macros unconnected. Each pair lies over the middle of two rows, so
the stacks from the rails of the channels between the macros reach TopMetal1
beside it. A pair every six rows crosses the 47 um tall ``VDD!`` pins at least
twice.

The rails of each channel between two buffer macros, and between a macro and
the region's edge, reach the grid only through a TopMetal1 strap of their own
net that lies wholly over the channel. Because the switched pairs follow the
always-on pairs, whether a channel gets such a strap depends on where the
fence falls. With the fence at 1,219.2 um the west channel of the north row
had no ``VDD_SW`` strap and the grid builder could not repair it, and at
1,224.0 um a ``VDD_SW`` strap overlapped the end of a north channel by
1.2 um, took no vias there, and left that channel's rails unconnected.
``flow/pdn.tcl`` therefore adds a strap of the missing net in each such
channel, as near its middle as the spacing to the other straps allows. The
always-on ``VSS`` rails that end at the domain gap are joined to the switched
rails across it; where an always-on ``VSS`` strap lies over the gap, the grid
builder runs the rails on to its east edge, and the join starts there.

Supplies enter on TopMetal1: six ``VDD_SW`` taps evenly along the switched
region, six ``VSS`` taps evenly along the whole strip (one of them over the
always-on region) and four ``VDD_AON`` taps over the always-on region. The
static drop must stay within 1.6% of 1.2 V (19 mV) at the workload's peak
power on every net, which is 2% at 1.25 times that power.

The plan puts all six ``VSS`` taps along the switched region and joins
``VSS`` in metal across both domains. In run route3 the grid joined the two
domains' ``VSS`` only through the strips, since the rails are cut at the
domain gap and no strap crosses it: the floorplan check found the switched
``VSS`` apart from the always-on ``VSS`` (1,001 shapes), and with all six taps
over the switched region the sign-off found a drop of 601 mV on ``VSS`` at
the west edge. Since then ``flow/post_pdn.tcl`` continues each always-on
``VSS`` rail across the gap on Metal1 to the switched rail at the same height
(149 joins), and the floorplan check finds ``VSS`` in one piece. With these
joins and the taps of ``signoff/davao_tas_power.toml`` (one ``VSS`` tap over
the always-on region and five over the switched region), run route5's
sign-off found 1.41% on ``VSS``, 1.17% on ``VDD_AON`` and 0.45% on
``VDD_SW``. With the strip joins as well, all six ``VSS`` taps over the
switched region gave 2.66% on route10's database (trial ir1), against 0.97%
with one of them over the always-on region, whose ground reaches the
switched taps only through the Metal1 joins at the gap and the strips.

Routing
-------

Signals route on Metal2 to Metal5 and clocks on Metal3 to Metal5.
``flow/fastroute.tcl`` leaves part of each layer to the detailed router:
65% of Metal2, where the cells' pins crowd it, 50% of Metal3 and 15% of
Metal4 and Metal5. Timing is repaired at every stage: setup at placement
with ideal clocks (``flow/post_resize.tcl``) and again after legalization
(``flow/post_detail_place.tcl``), setup and hold after the tree
(``flow/post_cts.tcl``), both again on global-route parasitics, and on
extracted parasitics after routing (``make eco``).

Each repair after the first legalizes only the cells that it added or
resized, every other cell held where it stands (``flow/changed_cells.tcl``).
The stock repairs legalize the whole design after them, and the paths that
legalization lengthens are those that the repair had just shortened: run
route16 read -0.087 ns after the placement repair and -0.80 ns once legal,
and the stock global-route repair ended at -0.170 ns by its own figures but
at -1.843 ns once its moved nets were routed incrementally around the
finished routes. There the nets of port 0's merge went round the crowd: one
``sg13g2_inv_1`` net read 0.083 pF on placement estimates and 0.28 pF on
those routes. ``flow/post_global_route.tcl`` therefore routes every net
afresh after the stock repair (-0.823 ns on route16's database, that net at
0.197 pF) and repairs on those routes while a call gains 10 ps of setup or
hold. Trial grt2 on route16's global-routed database read -0.046 ns and hold
+0.001 ns after the second call's incremental route, and the repair after
legalization took route16's placement from -0.797 to -0.059 ns (runs/grt2).

Every estimate before routing takes the wire resistance and capacitance per
um that ``scripts/fit_wire_rc.py`` fitted to the extraction of a routed
database of this design (``flow/wire_rc.tcl``, written by ``make wire-rc``;
vias and Metal1 keep the platform's values). The platform's values gave
Metal5 0.086 fF/um, where OpenRCX on route17's routed database gave
0.20 fF/um, and the thin metals 0.6 to 2.5 Ohm/um against 0.44. The repairs
had therefore worked to long nets at about half their capacitance: route17's
global routing ended at -0.032 ns and its routed database read -2.256 ns.
On one global route of route17's netlist the fitted values read -1.998 ns
(TNS -123.9 ns) against -0.947 ns (TNS -14.0 ns) with the platform's, next to
the extracted -2.256 ns (TNS -139.4 ns; runs/rcfit). Fitted again after a
change of layers or of the extraction rules, the values stay true to what
the sign-off extracts.

The ECO repairs hold first, then shift timing, then setup by sizing and pin
swaps, because the nets of a buffer that it adds have no parasitics in its
session until they are routed: a round that buffered read -0.261 ns by its
own figures and -7.474 ns once routed, where one of sizing alone read
-0.438 ns on the same database (runs/ecoS). The only buffers that a setup
round adds stand beside the driver whose loads they take, so that the wire
they drive keeps its extracted parasitics: on a path that misses setup, a
driver with over 0.4 ns of output slew at slow gets its next size, or such a
buffer where the kit has that gate in one size only (``sg13g2_nand3b_1``
and ``sg13g2_nand4_1`` on the AHB read path, each with about 1.0 ns of slew
into a long wire).

Before the setup rounds, an electrical step (``flow/eco_drv.tcl``) repairs
the pins over a slew or capacitance limit and the slow clock sinks, and is
kept on its own figures, so that a setup round dropped for its setup does
not take these repairs with it. The drivers of nets over a limit are sized
up within their family, a gate that the kit has in one size only gets a
buffer beside it, and a macro output over a limit gets an ``sg13g2_buf_8``
5 um outside the macro's edge nearest the pin. The sign-off holds register
and clock gate clock pins to 150 ps of slew at typical; the ECO times slow
and fast only, and slews at slow are the larger, so a clock net with such a
pin over 0.15 ns at slow gets a buffer of its driver's cell, which takes the
slowest pin and every sink nearer to it than to the driver, at their centre.

After the setup rounds, a last clock step (``flow/eco_last.tcl``) makes
three repairs that sizing cannot. First, hold delays (``sg13g2_dlygate``
cells) on paths that miss setup come off: hold repair inserts a delay
ahead of the loads whose hold is short, but the setup repair that follows
may buffer behind it, so that every load of the driver then waits for it.
In route24 such a delay held 0.685 ns of a gate scheduler path that missed
setup by 0.133 ns, while only a scan input needed it; the step's hold
repair below puts a delay back ahead of such loads alone. The buffer macros read in about 6.9 ns at slow,
so a read into a register leaves about 0.5 ns for logic and clock skew;
where such a read misses setup, an ``sg13g2_buf_4`` ahead of the capture
registers' clock pins delays their clock, if the paths they launch keep
0.5 ns of setup slack and their inputs 0.15 ns of hold slack at fast. And
the register and clock gate sinks of each clock net with such a pin over
0.10 ns of slew at slow are grouped around the farthest slow pins, each
group behind a buffer of the driver's cell at its centre; macro clock pins
and the tree's own buffers stay on the net, so that no macro clock or
branch moves later. Hold is then repaired to a margin of 0.02 ns where
these later clocks leave it short, on no path with under 0.3 ns of setup
slack. Its bound is tighter than the electrical step's because
the sign-off's extraction read two clock pins over 150 ps at typical that
the ECO's read under 0.15 ns at slow (runs/route21). Hold repaired before routing, on
estimated wires of the new nets, can come out short after routing: in
route24 +0.021 ns before and -0.017 ns after, at the scan inputs of
registers whose clock gate had moved behind a new buffer. Where the step
passes its rule in all but hold, a hold step (``flow/eco_last_hold.tcl``)
repairs hold on its routed database, with the extracted parasitics of
every net that it does not change and a margin of 0.03 ns, routes the
changed nets and is judged by the same rule against the figures before the
last clock step; if it fails, both are dropped.

Every step is kept only if it leaves no hold miss that the database before
it did not have, besides its own bounds on setup. The ECO's sessions load
the slow and the fast corner together and read the flow's constraints
beside the mode's, where the sign-off times one corner a session from the
mode's constraints alone, and their hold can read lower: +0.018 ns where
the sign-off read +0.050 ns at fast (runs/route21). Where the last clock
step's own figure shows a new hold miss, hold is timed again in the
functional, shift and power-down modes at slow and fast, one corner a
session (``flow/eco_hold.tcl``), on its database and on the one before it,
and those figures decide. The typical corner is not timed there.

The asynchronous reset trees that ``repair_design`` builds from
``sg13g2_buf_1`` are sized up for their loads after the placement repair
(``flow/reset_trees.tcl``): in route15 a stage of the ``trst_n`` tree drove
233 fF through 1.27 ns, and the shift recovery from ``trst_n`` missed by
1.031 ns. Scan shift timing is
repaired only in the ECO, in a session of its own, because the functional
constraints leave input delays with a reference pin that OpenSTA can neither
replace nor unset. That step repairs recovery (``trst_n`` at the TAP),
setup and hold from the shift constraints, and its result is kept if
functional setup WNS is at most 25 ps and TNS at most 20% worse, since the
setup rounds follow it, and it leaves no new functional hold miss. A last step adds antenna diodes and
routes only their nets again, up to three times, because the nets that each
repair round reroutes break the rule on other gates. In run route10 the first
round added 65 diodes and left 66 nets over the rule. Two steps of the stock flow are left
out, each with its reason in ``flow/config.mk``:

* Stopping on overflow. Global routing hands what overflow it leaves to the
  detailed router (``-allow_congestion``, also on its incremental rounds
  through ``flow/pre_global_route.tcl``). In run route3 that was 273 tracks
  at 37% use overall, all at the AHB pins above the north list macro and at
  the top of the stream channel, in run route5 74 tracks and in run route7
  46. With the wider stream channel and the AHB pins east of the list macro,
  run route8 had none.
* The stock antenna repair. With diodes the command legalizes them itself,
  without the flow's two passes, and failed beside cells of the exclusive
  regions; with jumpers only it left 225 nets unrepaired and the stage then
  had no global routes to estimate from. In its place,
  ``flow/post_global_route.tcl`` puts an ``sg13g2_antennanp`` diode at each
  offending gate pin, in that cell's group, in two rounds, and legalizes the
  diodes with every other cell held (``flow/antenna_diodes.tcl``). On run
  route3's global routes this left 46 of 383 nets after detailed routing
  (run antenna1); run route5 was made before this step and left 432.

Diodes at the macros
--------------------

``check_antennas`` does not see the metal and gates inside a macro, and it
counts a driver's diffusion, a macro output's among them, on every layer of
the net, while on the wafer a diffusion protects a gate only once a metal
joins the two. A build of commit ``777db54`` with that counted on its GDS had
four macro address inputs at cumulative ratios of 232 to 278 against 200, on
Metal3 and Metal4, none on the list of ``check_antennas``. A diode therefore
stands beside every signal input of a macro and beside every gate input
that a macro output drives, whatever the wires, since a new route moves such
faults to other nets:

* After the repair calls of global routing, ``flow/post_global_route.tcl``
  adds them before its two rounds at the offending gates. A macro pin's diode
  starts 9 um outside the macro's nearest edge, just beyond the pin-side
  halo of 8 um, and a gate's at its cell; both are legalized with every other
  cell held.
* The ECO's antenna step adds, in its first pass, a diode to each such pin
  that has none on its net within 50 um, as at the buffers that the
  electrical step puts at macro outputs, and keeps its result only if it
  leaves fewer nets over the rule, or as many and fewer such pins, setup WNS
  no more than 0.1 ns worse and no hold miss that it did not start with.
* ``make -C checks antenna_strict`` runs the kit's antenna deck on the final
  GDS in a copy, made in the build folder, that counts each layer's metal
  only while no diffusion joins the gate through that layer and those below,
  with the kit's limits; every marker fails it (``checks/README.rst``).
  ``make signoff`` runs it beside the sign-off.

Scan
----

Flops are swapped for their scan twins right after the floorplan is made,
before the grid. The TAP's own flops are held dont_touch through the swap, so
they stay plain flops and out of the chains.
Before global placement the chains are stitched once in any order, so that
the chain head cells have a load and survive buffer removal, and scan enable
is left open. After global placement, ``flow/scan_stitch.tcl`` sorts the
flops by clock domain (found by walking each clock pin back to a root gate) and by power
domain, shares eight chains over the four domains by size, and orders each
chain along the strip in 50 um columns. Chain heads come from the TAP's head
cells, tails go to its tail cells, and every scan enable comes from the TAP's
scan enable cell, through a tree of buffers for each power domain. An
always-on enable buffer stands at the centre of its loads but no further east
than the always-on region, unless all its loads lie in one strip.

Each domain's chains are as even as its flop count allows, and the largest
domain sets the longest chain. The TAP has eight chains, and in run route5
they were shared as follows:

====================  ======  ======  =============
Domain                Flops   Chains  Longest chain
====================  ======  ======  =============
line, switched        8,231   3       2,744
fabric, switched      5,168   2       2,584
line, always-on       3,591   2       1,796
fabric, always-on     1,160   1       1,160
all                   18,150  8       2,744
====================  ======  ======  =============

A chain may hold at most 3,000 flops, so the line switched domain can grow by
9% (to 9,000 flops) before it needs a fourth chain. The floorplan check fails
on more than eight chains or on a chain longer than 3,000 flops. ATPG loads
every chain in series through ``SCAN_ALL``, so the load time of a pattern
depends on the total, about 0.91 ms for 18,150 flops at the 50 ns ``tck``, and
not on how the flops are shared. A chain's length sets only its own shift time
through ``SCAN``, at most 150 us. The first plan's limit of 1,500 flops
followed the 31,000-cell estimate and would need at least 13 chains for the
frozen netlist. Note that ``flow/scan_stitch.tcl`` still counts the chains
over 1,500 flops in its report.

Each chain ends on a flop with a reset that is not a synchronizer's first
stage, because the TAP's lockup registers sample the tails on every falling
``tck`` edge, and a tail without a reset would stay unknown after the
datapath wakes. A chain in the switched domain reaches its tail cell through
an isolation clamp (``scan_tail_clamp_N.u_clamp``, an ``sg13g2_and2_1`` on
the isolation enable), as every other datapath output does. The clamps are
named like the output clamps, so the modes' isolation case analysis reaches
them.

Scan enable reaches the flops through one buffer tree for each power domain.
Each buffer (``sg13g2_buf_4``) drives eight loads taken in order along the
strip and stands at their centre, and each tree ends at four loads, so the
TAP's cell drives both trees within the library's fanout limit of eight.
Test mode gets trees of the same kind for its 396 loads, most of them the
clock gates' test enables, because the flow's constraints hold test mode by
case analysis and repair therefore leaves its net alone.

In functional and power-down modes, the path from ``tdi`` to the chain heads'
scan data pins is bounded at the ``tck`` period instead of the crossing
bound. Those pins capture only with scan enable high, which is shift mode,
where the same path is timed against ``tck``.
