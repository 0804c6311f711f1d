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

Not done
--------

At the time of this record the ECO was in its second setup round. Its later
steps, its antenna step, the final GDS, the strict antenna check on that
GDS, the sign-off, the own checks and the views had not run. A whole run
from synthesis takes about 7.5 to 8 hours on this machine, more than one
working session.
