Run route21: route20's routed layout with the electrical step and slow-stage buffering
=======================================================================================

Run ``route21`` is ``make signoff NUM_CORES=12`` of commit ``e48aa87`` in a
clean clone, started from a copy of route20's ``base`` flow results
(synthesis to ``6_final``). The commits from route20's ``29b0b34`` to
``e48aa87`` change no input of a stage before the ECO (RTL, constraints,
``flow/config.mk`` and every flow script but the ECO's are the same, and
``flow/buffer_chains.tcl`` differs in a comment only), so those stages would
be the same at twelve threads; their files were dated after the clone's
sources, so that ORFS took them as built, and the run went on from the ECO.
Its first line read route20's figures again to the last digit (``ECO
before: setup WNS -0.653 ns, TNS -3.7 ns; hold WNS -0.113 ns``).

What changed against route20
----------------------------

* ``flow/eco_drv.tcl``, a step of its own after the shift check, kept on its
  own figures: driver sizing for pins over the slew and capacitance limits
  (with ``b4e719d``'s lookup), a ``sg13g2_buf_8`` outside the macro edge at
  a macro output over a limit, and, for a clock net with a register or clock
  gate pin over 0.15 ns of slew at slow, a buffer of the driver's cell for
  the slowest pin and the sinks nearer to it than to the driver.
* Each setup round first sizes up, or buffers beside where the kit has one
  size of the gate, the drivers with over 0.4 ns of output slew at slow on
  the worst path to each endpoint that misses setup
  (``buffer_slow_stages``).

The ECO
-------

Its own lines (slow corner, its own extraction)::

  ECO before: setup WNS -0.653 ns, TNS -3.7 ns; hold WNS -0.113 ns
  ECO after_round_1: setup WNS -0.651 ns, TNS -3.8 ns; hold WNS -0.012 ns
  ECO shift: functional setup WNS -0.610 ns (step round_1 -0.651), TNS -4.0 ns (-3.8); hold WNS 0.027 ns (-0.012)
  ECO drv_start: 5 clock nets with sinks over 0.15 ns of slew
  ECO drv: pass 1, 1 drivers of nets over a limit, 1 sized up
  ECO drv: u_datapath.g_port[1].u_preempt_buffer.u_macro/B_DOUT[7] buffered by eco_drv_macro_1
  ECO drv: 5 clock nets split
  ECO after_drv: setup WNS -0.612 ns, TNS -4.0 ns; hold WNS 0.006 ns
  ECO after_drv: 8 design rule violations
  ECO after_drv: 1 clock nets with sinks over 0.15 ns of slew
  ECO drv: kept
  ECO round_2: 107 slow drivers on paths that miss setup, 56 sized up, 51 buffered
  ECO sized_2: setup WNS -0.133 ns, TNS -0.5 ns; hold WNS 0.006 ns
  ECO after_round_2: setup WNS -0.128 ns, TNS -0.6 ns; hold WNS 0.018 ns
  ECO round 2: kept
  ECO round_3: 12 slow drivers on paths that miss setup, 11 sized up, 1 buffered
  ECO after_round_3: setup WNS -0.128 ns, TNS -0.5 ns; hold WNS 0.018 ns
  ECO round 3: kept, no gain, so no further round
  ECO antenna: no net over the rule

The eight design rule violations left are fanout 9 against 8 at seven
fanout buffers and one register output, by the ECO's count; the sign-off
read fanout 8 at most. Route20's second round had ended at -0.217 ns by the
same measure. The worst path after round 3 was a read of port 1's preempt
buffer macro, ``read_data[1]``.

The ECO took 96 minutes, the finishing steps and GDS 6, and the sign-off
about 30 beside the own checks and the views.

Sign-off
--------

The sign-off (``--record``)::

  FAIL  electrical   pending/*: nothing fails under the pending row davao_tas:electrical: remove the row
  OPEN  slack        setup/func/slow_1p08V_125C: -0.081252 ns (at least 0), u_datapath.g_port[1].u_preempt_buffer.u_macro/B_DOUT[1] to u_datapath.g_port[1].u_preempt_buffer.read_data[1]$_DFFE_PP_/D; 5 of 39340 endpoints miss, by 0.1771 ns in all
  OPEN  clocks       slew/func/typ_1p20V_25C: 169.77 ps (at most 150), g_scheduler[0].u_gate_scheduler.target[29]$_DFFE_PN0P_/CLK; 2 of 18781 pins over
  OPEN  mutants      80 % (at least 85), 24 of 30 caught
  SIGNOFF FAIL davao_tas (not signed off): 25 passed; failed: electrical; open: mutants, slack, clocks

``rebuilt`` passes: the supply taps of the final layout are those
committed. Every slew, capacitance and fanout item passes in every mode and
corner (worst slew at slow 0.546 ns, a list macro's ``A_DIN[21]``), and the
pending row for them is stale, which the sign-off counts as a failure.
Power-down setup passes (+0.122 ns); every hold check passes (func +0.184
slow, +0.050 fast); port skew at slow 0.176 ns ``line_clk``, 0.329 ns
``fabric_clk``, 0.532 ns ``tck`` and 1.388 ns in shift. IR drop with the
committed taps: ``VDD_SW`` 0.460%, ``VSS`` 0.880%, ``VDD_AON`` 1.019%.
Power 128.9 mW.

The AHB read path that led route20 is gone from the misses. The macro read
into ``read_data[1]`` takes 6.94 ns from ``B_CLK`` to ``B_DOUT[1]`` at slow,
and the macro's clock arrives 0.27 ns after the register's (4.53 against
4.26 ns), which leaves 0.50 ns for two gates, a buffer and setup. The three
pins that route20 left at 436 ps now read 170 ps at most: the electrical
step's one split per net took ``target[61]`` and ``target[5]`` of port 0's
gate scheduler on one net and ``target[60]`` on another, and ``target[29]``
and ``target[31]`` stayed 250 to 300 um from their leaf buffer, under 0.15 ns at slow by the ECO's extraction and over
150 ps at typical by the sign-off's. Run route22 continues from this
database with a last clock step for both.
