Run route24: diodes beside every macro input and every gate that a macro drives, from synthesis
===============================================================================================

Run ``route24`` is a ``make signoff NUM_CORES=12`` in a clean clone, from
synthesis. It started at commit ``777db54``. While its clock tree stage ran,
the clone was brought to ``93c4d5c``, whose changes against ``777db54`` are
the antenna diodes at the macros (``flow/antenna_diodes.tcl``,
``flow/post_global_route.tcl``, ``flow/eco_antenna.tcl``), a procedure moved
from ``flow/eco_steps.tcl`` into ``flow/geometry.tcl``, the strict antenna
check and documents. Every stage from global routing on ran the files of
``93c4d5c``; the stages before it read no changed file but
``flow/geometry.tcl``, which only gained that procedure. The top-level make
had read ``777db54``'s Makefile, so its sign-off step does not start the
strict antenna check; that check is run by hand on this run's GDS.

Stages before the ECO
---------------------

Up to global routing's repair calls every figure equals route20's and
route23's (runs/route20, runs/route23): -0.558 ns legalized and -0.050 ns
after the placement repair, -0.281 ns after global routing's stage repair,
-1.050 ns on the fresh route and -0.176 ns after the repair calls. Then::

  Antenna diodes: macro, 4648 diodes added beside macro inputs and gates that macros drive, 4648 such pins, 0 without a diode
  Antenna diodes: round 1, 329 diodes at the gates of 329 pins
  Antenna diodes: round 2, 10 diodes at the gates of 10 pins

Of the 4,648 pins, 4,052 are macro inputs and 596 gate inputs that macro
outputs drive (counted on the base variant's final database). Detailed
routing ended with 0 violations after six iterations (41,493 after the
first) and 53 nets over the antenna rule by ``check_antennas``, as in
route20, and took 45 minutes. The ECO's first extraction read::

  ECO before: setup WNS -0.651 ns, TNS -5.5 ns; hold WNS -0.106 ns

against route23's -0.653 ns, -3.7 ns and -0.113 ns without the diodes.

Times on this machine: synthesis to detailed placement 48 minutes, clock
tree 24, global routing 1 hour 43 minutes, detailed routing 45, finishing
and GDS 11; 3 hours 51 minutes to the base GDS, as route23.

Strict antenna check on the base GDS
------------------------------------

``checks/antenna_strict/run.sh`` ran on the base variant's ``6_final.gds``
(the layout before the ECO, whose antenna step repairs the 53 nets) with 3
threads beside the ECO, in 49 minutes::

  FAIL antenna_strict: 511 antenna markers in 6 rules, at 118 gates

The 118 gates lie in 56 standard cells, found by the cell under each marker
in the base ``6_final.odb``. 55 of those cells have an input on one of the
53 nets that ``check_antennas`` lists before the ECO
(``eco_antennas_before.log``). The other is ``wire72028``
(``sg13g2_buf_2``, net ``net81338``), at a cumulative ratio of 200 on Metal3
(84 on Metal2 and 115 on Metal3), which the deck flags at 200 or more and
``check_antennas`` passes. No marker lies in a macro, none of the 56 cells
has an input that a macro output drives, and every one of the 4,648 macro
inputs and macro-driven gate inputs has a diode within 50 um. The four macro
inputs at 232 to 278 on the GDS of a build of ``777db54`` are not among the
markers.

The ECO
-------

Its lines, as far as they had run (slow and fast corners, the ECO's own
extraction)::

  ECO before: setup WNS -0.651 ns, TNS -5.5 ns; hold WNS -0.106 ns
  ECO after_round_1: setup WNS -0.659 ns, TNS -5.7 ns; hold WNS -0.007 ns
  ECO round 1: kept
  ECO shift: functional setup WNS -0.596 ns (step round_1 -0.659), TNS -6.5 ns (-5.7); hold WNS 0.016 ns (-0.007)
  ECO shift: kept; the steps after it start from the shift-mode repair
  ECO drv: u_datapath.g_port[1].u_preempt_buffer.u_macro/B_DOUT[7] buffered by eco_drv_macro_1
  ECO drv: 5 clock nets split
  ECO after_drv: setup WNS -0.602 ns, TNS -6.5 ns; hold WNS 0.015 ns
  ECO after_drv: 2 nets over the antenna rule
  ECO drv: kept

The electrical step's buffer at port 1's preempt buffer output ``B_DOUT[7]``
is a gate that a macro drives, with no diode beside it; the diodes of that
net's former loads stay on the buffer's output. The ECO's antenna step is
the one that adds it.

Test of the ECO's antenna step
------------------------------

Since the ECO could not reach its antenna step within the working session,
``flow/eco_antenna.tcl`` of ``93c4d5c`` ran on a copy of this run's ECO
database after the shift step, with six of the macro diodes removed by a
scratch script, with 3 threads and its own results folder::

  ECO antenna_start: 3 nets over the antenna rule
  ECO antenna_start: 6 macro inputs and gates that macros drive without a diode beside them
  Antenna diodes: round antenna1, 3 diodes at the gates of 3 pins
  Antenna diodes: antenna_macro, 6 diodes added beside macro inputs and gates that macros drive, 4648 such pins, 0 without a diode
  ECO antenna_1: 9 cells added, resized or moved; wires of 0 nets removed

Then::

  ECO antenna_1: 0 routing violations
  ECO antenna_1 detailed route: 3253 s
  ECO antenna_pass_1: 0 nets over the antenna rule
  ECO antenna: setup WNS -0.596 ns, TNS -6.5 ns; hold WNS 0.016 ns
  ECO antenna: 0 nets over the antenna rule
  ECO antenna: 0 macro inputs and gates that macros drive without a diode beside them
  ECO antenna: kept, 3 nets over the rule before and 0 after, 6 macro pins without a diode before and 0 after

The step ran to its end in about 76 minutes on 3 threads, and setup and hold came
out as they went in. The three nets over the rule fell to none, which
``check_antennas``, walking the routed wires, reads only once their diodes are joined. Whether
each of the six macro diodes is joined by wire was not read separately. The
step counted no net whose wires it removed, although nine nets had gained a
diode: either their wires were gone before that count or the step did not
take them as changed. This was not traced; the diodes driven by the check in
the ECO's setup rounds take the same path.

The rest of the ECO
-------------------

The working session ended while the third setup round was extracting its
result. In the next session the build folder was still on the machine, and
the ECO went on in the same clone, with the same twelve threads, from the
start of that round (``flow/eco.tcl`` for round 3, then
``flow/eco_last.tcl``, ``flow/eco_antenna.tcl``, the finishing steps and
GDS, each run by hand with the Makefile's settings), then ``make signoff
NUM_CORES=12`` in the clone at ``87af9c5``, whose Makefile starts the strict
antenna check. Round 3 ran again from its start and printed the same lines
as its first attempt (12 cells changed, wires of 23 nets removed)::

  ECO after_round_3: setup WNS -0.145 ns, TNS -0.7 ns; hold WNS 0.014 ns
  ECO round 3: kept, no gain, so no further round
  ECO last_start: 11 clock nets with sinks over 0.10 ns of slew
  ECO last: 7 clock buffers ahead of registers that macro reads miss
  ECO last: 16 clock buffers for groups of slow sinks
  ECO last_hold: setup WNS -0.132 ns, TNS -0.2 ns; hold WNS 0.021 ns
  ECO after_last: setup WNS -0.133 ns, TNS -0.2 ns; hold WNS -0.017 ns
  ECO after_last: 0 clock nets with sinks over 0.10 ns of slew
  ECO last: hold WNS -0.017 ns in mode func at fast, one corner loaded
  ECO last: dropped; the database of the step before stands
  ECO antenna_start: 1 macro inputs and gates that macros drive without a diode beside them
  ECO antenna: kept, 0 nets over the rule before and 0 after, 1 macro pins without a diode before and 0 after

The last clock step's hold miss was -0.017 ns at fast in all three modes, at
the scan inputs of ``g_scheduler[3]``'s target registers, whose clock gate
the step had put behind one of its group buffers. Its worst setup path after
routing was no macro read but ``g_scheduler[0]``'s ``generation`` register to
``remaining_stepped[13]`` (-0.133 ns), through a hold delay
(``hold90015``, ``sg13g2_dlygate4sd3_1``, 0.685 ns at slow) that only a scan
input behind it needed. Both led to the changes of ``e34fdeb``, run in
route25 (runs/route25.rst). The macro pin that the antenna step found
without a diode was the electrical step's buffer at port 1's preempt buffer
``B_DOUT[7]``. The antenna step took 31 minutes, finishing and GDS 9.

Sign-off
--------

The sign-off of the final database, 65 minutes beside the own checks, the
views and the strict antenna check::

  SIGNOFF FAIL davao_tas (not signed off): 25 passed; failed: electrical; open: mutants, slack, clocks

- ``rebuilt`` passes with the committed supply taps; IR drop ``VDD_AON``
  1.004%, ``VSS`` 0.879%, ``VDD_SW`` 0.460%.
- ``electrical`` fails only on its stale pending row: every slew,
  capacitance and fanout item passes in every mode and corner (worst slew
  2.484 ns against 2.507 at ``g_scheduler[2]``'s ``data_units[5]`` at slow;
  worst capacitance 50.98 fF against 64 at a receive buffer's
  ``B_DOUT[23]``).
- ``slack`` (open): functional setup -0.0955 ns at slow, port 1's preempt
  buffer ``B_DOUT[1]`` to ``read_data[1]``, 4 of 39,340 endpoints, 0.1835 ns
  in all; power-down setup +0.097 ns at slow; every hold check passes
  (functional +0.048 ns at fast, ``u_registers.fabric_cfg[233]``'s scan
  input).
- ``clocks`` (open): 162.32 ps against 150 at typical at
  ``g_scheduler[0].u_gate_scheduler.target[29]/CLK``, 2 pins in each mode;
  port skew passes (``line_clk`` 0.179, ``fabric_clk`` 0.325, ``tck`` 0.544 ns
  at slow, 1.428 ns in shift against 1.5).
- ``mutants`` (open): 24 of 30, the same six survivors.
- ``antenna``, ``lvs``, ``drc``, ``routing``, ``equiv``, ``gatesim`` and
  the rest pass. The own checks (four-state, power cycle, scan shift, memory
  BIST, measure), the views and the clock arrival passed.

Strict antenna check on the final GDS
-------------------------------------

The check ran on the ECO's ``6_final.gds`` with 4 threads in 3,871 seconds::

  FAIL antenna_strict: 20 antenna markers in 5 rules, at 4 gates

No marker lies in a macro or at a gate that a macro drives. The four gates
are the inputs of two cells, found by the cell under each marker in the
final database:

- ``hold89801`` (``sg13g2_dlygate4sd3_1``, a hold delay of the ECO, net
  ``g_list_memory[0].u_list_memory.mailbox_wdata[28]``) at (230.12, 753.24)
  and (230.12, 755.20) um: cumulative ratio 202 from Metal3 (Metal1 4,
  Metal2 101, Metal3 97);
- ``wire72028`` (``sg13g2_buf_2``, net ``net81338``) at (2328.43, 288.29)
  and (2328.43, 289.92) um: 200 from Metal3 (1, 84, 115), the pair that the
  check found on the base GDS.

``check_antennas`` passes both nets, so no step of the flow puts a diode
on them. They stay listed misses at 202 and 200 against 200; the check is
not eased.
