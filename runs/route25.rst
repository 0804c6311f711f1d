Run route25: route24's ECO from its third setup round with the last clock step of e34fdeb
=========================================================================================

.. image:: route25_layout.png

The picture is the flow's own image of the ECO variant's ``6_final``.

Run ``route25`` takes run route24's build (runs/route24.rst) as it stood after
the ECO's third setup round and runs the ECO's later steps with the flow of
``e34fdeb``: the last clock step that takes hold delays off paths that miss
setup (``flow/eco_last.tcl``), the hold step on its routed database
(``flow/eco_last_hold.tcl``), the antenna step, the finishing steps and
GDS, then ``make signoff NUM_CORES=12`` at ``435aca5``. Its stages from
synthesis to the third setup round are route24's (``93c4d5c``'s flow, the
RTL of ``29b0b34``); ``e34fdeb`` changes no step before the last clock
step.

How it ran
----------

Route24's build folder was copied whole into the build of a new clone at
``e34fdeb``. The paths of route24's clone in the flow's variable files
(``vars.sh`` and ``vars.tcl``) were rewritten to the new clone's, and every
file of the copy was dated after the clone's sources, so that ``make`` takes
the stages before the ECO as done. The ECO steps ran by hand with the
Makefile's settings and twelve threads.

The last clock step's session was killed by the kernel for want of memory
(14.5 GB resident) while it timed hold one corner a session, with route24's
sign-off running beside it. By then it had written its database and
extraction (``eco_last.odb``, ``eco_last.spef``) and the six hold figures of
the database before it. The start figures that the step hands to the hold
step (``eco_last_hold.start``: its start summary, which equals the third
round's kept figures, 11 slow clock nets, and those six hold figures) were
written by a short script from those files, and the build went on from the
hold step. The step's own hold figures one corner a session were not made:
had they shown no new miss, the step would have been kept without the hold
step. In route24 the same step's figures showed -0.017 ns at fast in every
mode.

The last clock step
-------------------

Its lines (slow and fast corners, the ECO's own extraction)::

  ECO last_start: setup WNS -0.145 ns, TNS -0.7 ns; hold WNS 0.014 ns
  ECO last_start: 11 clock nets with sinks over 0.10 ns of slew
  ECO last: hold delay hold90015 taken off a path that misses setup
  ECO last: 7 clock buffers ahead of registers that macro reads miss
  ECO last: 16 clock buffers for groups of slow sinks
  ECO last_hold: setup WNS -0.031 ns, TNS -0.0 ns; hold WNS 0.021 ns
  ECO last: 26 cells added, resized or moved; wires of 22 nets removed
  ECO last: 0 routing violations
  ECO after_last: setup WNS -0.016 ns, TNS -0.0 ns; hold WNS -0.017 ns
  ECO after_last: 0 clock nets with sinks over 0.10 ns of slew

Taking ``hold90015`` off (``sg13g2_dlygate4sd3_1`` between
``g_scheduler[0]``'s ``generation`` register and the buffer of its six
loads) took that register's path to ``remaining_stepped[13]`` from -0.133 ns
to about +0.46 ns; the step's hold repair put one delay back, ahead of the
scan input that needed it. The hold miss after routing is the one of
route24's step, at the scan inputs of ``g_scheduler[3]``'s target
registers.

The hold step::

  ECO last_hold_start: setup WNS -0.016 ns, TNS -0.0 ns; hold WNS -0.017 ns
  ECO last_hold_repaired: setup WNS -0.016 ns, TNS -0.0 ns; hold WNS 0.030 ns
  ECO last_hold: 38 cells added, resized or moved; wires of 0 nets removed
  ECO last_hold: 0 routing violations
  ECO after_last_hold: setup WNS -0.016 ns, TNS -0.0 ns; hold WNS 0.028 ns
  ECO after_last_hold: 0 nets over the antenna rule
  ECO after_last_hold: 0 clock nets with sinks over 0.10 ns of slew
  ECO last_hold: kept, with the last clock step

It counted no net whose wires it removed, although it added hold buffers,
as the antenna step does when it adds diodes (runs/route24.rst); the router
reported no violation, and the sign-off's routing and LVS checks pass on
the final layout. The cause of the count was not traced.

The last clock step took 48 minutes (its detailed routing 28, with
route24's sign-off beside it), the hold step 33 (detailed routing 21).

The antenna step found one macro pin without a diode (the electrical step's
buffer at port 1's preempt buffer ``B_DOUT[7]``, as in route24), added it
and was kept with no net over the rule and setup and hold as they went in
(-0.016 ns, +0.028 ns). It took 33 minutes, finishing and GDS 10.

Sign-off
--------

``make signoff NUM_CORES=12`` at ``435aca5`` (whose pending list has no
electrical row), 50 minutes::

  SIGNOFF FAIL davao_tas (not signed off): 26 passed; failed: slack, clocks; open: mutants

``slack`` and ``clocks`` fail only on their pending rows, under which
nothing fails any more; those rows are removed after this run, which leaves
``mutants`` the one open item:

- ``slack``: every item passes. Functional setup +0.0128 ns at slow (a
  receive buffer's ``B_DOUT[13]`` to the buffer memory test's
  ``read_word[13]``, a ``set_max_delay`` path), +1.988 ns at typical,
  +2.976 ns at fast; power-down setup +0.094 ns at slow (a list macro read);
  hold +0.161 ns at slow and +0.054 ns at fast in the functional mode,
  +0.054 ns at fast in shift and power-down; recovery and removal pass.
- ``clocks``: every item passes. Clock slew at typical 68.9 ps against 150
  (``u_datapath.u_rx_egress.read_addr[5]``), none over; port skew at slow
  ``line_clk`` 0.181 ns, ``fabric_clk`` 0.325 ns, ``tck`` 0.544 ns, and
  1.427 ns in shift against 1.5.
- ``electrical``: 28 of 28 items pass, every slew, capacitance and fanout
  item in every mode and corner.
- ``rebuilt`` passes with the committed supply taps; IR drop ``VDD_AON``
  1.007%, ``VSS`` 0.880%, ``VDD_SW`` 0.461%.
- ``mutants`` (open): 24 of 30, the same six survivors.
- ``antenna``, ``lvs``, ``drc``, ``routing``, ``equiv``, ``rtl``, ``bench``
  (16 of 16), ``gatesim`` (22 of 22), ``crossings`` (30 of 30),
  ``coverage``, ``power``, ``grid``, ``macros`` and the rest pass.

The own checks passed: four-state (2,118 samples), power cycle, scan shift
(8 chains and ``SCAN_ALL``, 18,709 shifts), memory BIST (14 macros), measure
(utilization 63.0%), the views (pin order, TopMetal2 spacing, Liberty arcs
within 10 ps) and the clock arrival (mean late arrival at slow: ``line_clk``
4.296 ns, ``fabric_clk`` 4.321 ns, ``tck`` 5.845 ns).

After the two rows were removed (``09537fd``), ``signoff run --only
slack,clocks,electrical`` on the same build, with its own output folder,
read::

  PASS  electrical   28 of 28 items passed
  PASS  slack        63 of 63 items passed
  PASS  clocks       24 of 24 items passed

Strict antenna check on the final GDS
-------------------------------------

``make signoff`` ran the check beside the sign-off, 4 threads, 2,936
seconds::

  FAIL antenna_strict: 20 antenna markers in 5 rules, at 4 gates

The markers are route24's, at the same places and ratios: the inputs of
``hold89801`` (``sg13g2_dlygate4sd3_1``, net
``g_list_memory[0].u_list_memory.mailbox_wdata[28]``) at 202 from Metal3
(Metal1 4, Metal2 101, Metal3 97) and of ``wire72028`` (``sg13g2_buf_2``,
net ``net81338``) at 200 from Metal3 (1, 84, 115), against the deck's 200.
No marker lies in a macro or at a gate that a macro drives; the cells under
the markers were found in route25's final database. ``check_antennas`` passes both nets, so no
step of the flow puts a diode on them; they are listed misses, and the check
is not eased.
