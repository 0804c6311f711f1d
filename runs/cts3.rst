Trial cts3: strip branches and split BIST read gates, on run route7's placement
================================================================================

Trial ``cts3`` ran the clock tree stage alone (``scripts/cts.tcl`` of the flow,
three threads) on run route7's placed database, with the clock scripts of
commit ``9b7a265`` plus the changes below. It was judged at the stage's own
database, from placement parasitics, and was not routed or signed off.

Causes
------

Run route7's sign-off found one ``fabric_clk`` port register 0.78 ns early:
the clamp copy ``u_power_sequencer.g_clamp_copy[2]``. All six clamp copies of
a strip hung on one serial chain of buffers, 0.2 ns later with every 500 um
step east, and the balance step matched only the chain's mean to the clock's
mean, so the westmost copy stayed early. The trunk was also timed without the
parasitics of its new wire after each move (the copy drifted from 4.41 ns
after the stage to 4.83 ns at sign-off), and a trunk hung on a commit gate's
output slowed that gate's whole tree by about 0.4 ns.

Insertion was about 4.8 ns because the tree builder pads every register of a
clock to its slowest branch. On ``line_clk`` that was the memory BIST's read
gate ``u_datapath.u_buffer_mbist.u_read_gate``, whose registers beside all
twelve buffer macros spread over 3.9 mm and were clocked at 4.62 ns without a
delay buffer. The rest of ``line_clk`` was padded by 2.0 ns on average, and
the balance step then added 11 buffers ahead of the fabric root gate and 33 on
the TAP branch to meet it.

Fixes
-----

* ``flow/strip_clock.tcl``: each strip register hangs on a branch buffer of
  its own off the trunk.
* ``flow/clock_balance.tcl``: each trunk is moved up the tree until its latest
  register is no later than the clock's mean, never onto a clock gate's
  output, with the parasitics estimated again after each move, and each branch
  is then delayed to the mean.
* ``flow/clock_roots.tcl`` and ``flow/pre_cts.tcl``: before the tree, a
  datapath clock gate whose registers spread over more than 1 mm is copied
  once for each 600 um column and half of the band, each copy at the centre of
  its registers. Only the read gate qualifies, and it becomes twelve gates.

Figures
-------

Slow corner, placement parasitics, the same measurement for both columns:

==================================================  ==================  ==================
Figure                                              route7              trial cts3
==================================================  ==================  ==================
``line_clk`` registers, mean arrival (ns)           4.77                3.50
``fabric_clk`` registers, mean arrival (ns)         4.79                3.61
``fabric_clk`` port registers: mean, range (ns)     4.79, 4.41 to 5.60  3.60, 3.45 to 3.81
Builder's delay buffers                             568                 425
Balance chains: ``fabric_clk``, TAP                 11, 33              2, 23
Setup after repair: worst, total (ns)               -0.733, -8.23       -0.796, -8.47
Hold after repair (ns), hold buffers                +0.029, 765         +0.019, 1,059
Shift: worst setup, worst hold (ns)                 -1.179, -0.598      -0.878, -0.373
Shift: endpoints failing hold                       728                 283
==================================================  ==================  ==================

What failed or was not checked
------------------------------

* A buffer of its own beside the root gate for each datapath gate: the tree
  builder built a two-level tree on the root gate's output and left that
  buffer's input unconnected, so the fabric datapath had no clock. Taken out.
* A feed buffer beside each strip trunk's tap slowed the commit gates' trees
  and left hold at -0.203 ns on 230 endpoints. Taken out.
* Insertion is about 3.5 ns, not the 2.5 ns aimed at. The south commit-clock
  trunk still ends 0.2 to 0.4 ns after the mean, and hold buffers rose from
  765 to 1,059 (the worst hold endpoint is still a macro's ``B_ADDR``).
* The final scripts were not run through a whole stage again after their
  comments were rewritten. Routing, sign-off, the typical and fast corners,
  power-down mode, and whether the rtl, equiv and crossings checks accept the
  eleven copied read gates were not checked. Run route8 (commit ``b349e5c``)
  does not contain these changes.
