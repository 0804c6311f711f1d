# Davao-TAS

Davao-TAS is the time-aware transmit and receive block of an industrial
controller chip with four 1 Gb/s time-sensitive Ethernet ports. It packs 64-bit
transactions from the cores into frames, sends them through a gate scheduler
and an IEEE 802.3br merge sublayer with frame preemption, and checks and
reassembles preempted frames on the receive side. It is one flat block,
`davao_tas`, in IHP SG13G2 at 125 MHz, with 14 SRAM macros, a switched datapath
supply (`VDD_SW`) and an always-on domain (`VDD_AON`).

![Final layout, run route25](runs/route25_layout.png)

*Final layout of run route25 (route24's flow results of `93c4d5c` with the
ECO of `e34fdeb`; the frozen die of 5,915.04 x 1,192.74 um): the always-on
region at the west end, twelve buffer macros in two rows facing the logic
band, TopMetal1 straps over all. See [runs/route25.rst](runs/route25.rst).*

**The design is not signed off.** Release 1.0 is commit `7dbf3cf`, built by
run route17: one uninterrupted `make signoff` in a clean clone, then `make
release`, SIGNOFF OPEN (slack, electrical and mutants open) and SIGNOFF FAIL
on the release bars ([runs/release1.rst](runs/release1.rst)).

The latest layout with a whole sign-off is route25, of the RTL of
`29b0b34`. Run route24 ran `make signoff` of `93c4d5c` in a clean clone from
synthesis, with an antenna diode beside every macro input and every gate
that a macro output drives; its ECO went on in a second working session
from its third setup round, and its sign-off read functional setup
-0.0955 ns at a preempt buffer read and clock slew at 162 ps
([runs/route24.rst](runs/route24.rst)). Route25 took route24's build after
that round and ran the ECO's later steps of `e34fdeb`: the last clock step,
which now also takes hold delays off paths that miss setup, a hold repair on
its routed database, the antenna step, finishing and GDS, then `make
signoff` at `435aca5` ([runs/route25.rst](runs/route25.rst)).

Its verdict is SIGNOFF FAIL, only because the pending rows of slack and
clocks had nothing failing under them; those rows are now removed, and a
run of those checks alone on the same build then passed them. Every
timing, clock, electrical, IR, routing, LVS and DRC item passes:
functional setup +0.0128 ns at slow, power-down +0.094 ns, every hold check
(+0.054 ns at fast), clock slew 68.9 ps at typical against 150, `rebuilt`
with the committed supply taps, and the own checks on the final netlist,
database and views. One item stays open in `signoff/pending`:
- mutants, 24 of 30 against 26 (the six survivors are argued in
  `signoff/pending`).

Antenna ratios on the GDS: a build of `777db54`, measured on its GDS with
the macros' own metal and gates and with each diffusion counted only from
the metal that joins it to the gate, had four macro address inputs at
cumulative ratios of 232 to 278 against 200, which the flow's
`check_antennas` does not see. The flow of `93c4d5c` puts a diode beside
every macro input and every gate that a macro output drives, and `make
signoff` runs that count on the final GDS (`make -C checks antenna_strict`).
On the final GDS of route24 and of route25 it finds no marker at a macro or
at a gate that a macro drives, and fails on two cells that are listed
misses: the inputs of a hold delay (`hold89801`) at 202 and of a buffer
(`wire72028`) at 200 from Metal3, against the deck's 200, on nets that
`check_antennas` passes.

| Target | Goal | Measured | Run and commit |
|---|---|---|---|
| Line throughput (`tx_frame_cycles`) | at most 1,538 | 1,538 | route20 and route18 sign-offs; CI on `4885a35` |
| Transmit stream (`tx_stream_cycles`) | at most 256 | 256 | route20 and route18 sign-offs; CI on `4885a35` |
| Receive stream (`rx_stream_cycles`) | at most 256 | 256 | route20 and route18 sign-offs; CI on `4885a35` |
| Gate latency (`gate_latency_cycles`) | at most 5 | 0 at a scheduled edge; 0 to 2 cycles when a new list starts 1 to 20 units into an entry; at most 3 when a list commit completes from 6 line cycles before an opening to 3 after it (bench run `switch`; 6 to 10 before the scheduler fix); 0 behind a verify mPacket received 8 to 60 line cycles before an express opening (bench run `schedule`; 29 to 81 before mPackets waited for the gates), and 0 at the express openings of a list switched behind a time step | 0 in route20's sign-off bench (`29b0b34`) and in CI on `4885a35`; bench runs `switch` and `schedule` on `c705cf7`, and at `NUM_CLASSES` 2 and 8 on the bench of `4885a35` |
| Bench runs at RTL | all pass | 11 of 11 runs pass at `NUM_CLASSES` = 2 and at 8 (3 to 7 not run), with `frames` (frame growth, drops and region changes) and `schedule` (`STATUS` behind `COMMIT`, a past base time behind a step, mPackets before an opening); the unit bench `tx_descriptor_crossing` passes 19 of 19 | `tb/run.sh` on the bench of `4885a35` at both class counts; CI replica of `4885a35` (bench 16 of 16) |
| Coverage | 90% of lines and branches | passes (8 of 8 items), five exclusions with reasons; 100% of lines and 99.8% of branches on `c3de2c8` | CI on `bf9d908`; CI `c3de2c8` |
| Mutants | 26 of 30, 14 of 20 | 24 of 30 (open) in the sign-offs of route25 and route24; 24 of 30 and 18 of 20 in the sign-off of route20 and in CI on `4885a35`; 24 of 30 and 20 of 20 in the sign-offs of route18, route17 and route15. The six survivors change no port in the operation that the specification describes, and `signoff/pending` gives the reason for each | route25; route24; route20 `29b0b34`; CI replica of `4885a35`; route18 `fedf323` |
| Cells | the frozen count, 79,083 logic cells with 18,308 flip-flops at `NUM_CLASSES` = 2 (first estimate about 31,000) | 79,083 logic cells and 18,308 flip-flops after synthesis at the freeze; the RTL of `29b0b34` synthesizes to 181,975 cells in all with 18,813 flip-flops, against 175,758 and 18,561 for `bf7c541` (buffers and tie cells included, the same flow) | freeze, `0ffc993`; synthesis of runs route20 and route19p |
| Die area | at most 7,056,000 um2, the 5,915.04 x 1,192.74 um die fixed at RTL freeze | 7,055,105 um2 (5,915.04 x 1,192.74 um, the frozen core); route8 7,096,400 um2 | route20 and route18 (the die area goal passes) |
| Utilization | 52% at the floorplan | 52.2% at the floorplan of the frozen core; 63.0% of the core in cells and macros on the final layout (route25 and route20; 62.3% in route18) | route25; route20 |
| Always-on region | at most 1,260 um wide (its cells and the list macros at 45%; 1,140 um before the RTL changes after route11) | 1,222.6 um with the time step fix and the line-up copies; 1,204.3 um in route12 | CI flow of `7ec5720`; route12 `c223d6a` |
| Scan chains | 8 chains of at most 3,000 flops | 8 chains, longest 2,744 | route5 |
| Setup at placement | no worse than -0.40 ns line, -0.50 ns fabric | met in route20: -0.050 ns (TNS -0.3 ns) after detailed placement and the repair after it, which legalizes only what it changed; the legal placement read -0.558 ns before that repair (flow log). Route18: -0.079 ns; route15: -0.53 ns line after detailed placement (open by 0.13 ns) | route20 `29b0b34`; route18 `fedf323`; route15 `8eb490d` |
| Scan shift through every chain | all chains shift | 8 chains (longest 2,771) and `SCAN_ALL` (18,709 shifts) pass on the final netlist | route25; route20 |
| Four-state simulation | no unknown control output after reset | passes on the final netlist (2,118 samples) | route25; route20 |
| Clock-domain crossings | every crossing listed | 30 of 30 | route25; route20 |
| Setup and hold, every mode, both corners, on the layout | no negative slack | route25's sign-off: every setup, hold, recovery and removal check passes in every mode and corner; func setup +0.0128 ns at slow (a `set_max_delay` path from a receive buffer read), +1.988 ns at typical, +2.976 ns at fast; power-down setup +0.094 ns at slow; func hold +0.161 ns at slow and +0.054 ns at fast, shift and power-down hold +0.054 ns at fast (met). Route24: func setup -0.0955 ns at slow at a preempt buffer read (4 endpoints). Route21: -0.081 ns; route20: -0.093 ns; route18: -0.026 ns at slow with hold -0.007 ns at fast | route25 (`93c4d5c`, ECO `e34fdeb`); route24 `93c4d5c`; route21 `e48aa87`; route20 `29b0b34`; route18 `fedf323` |
| Static IR drop at peak workload power | within 1.6% (2% at 1.25 times peak) | `VDD_AON` 1.007% (12.1 mV), `VSS` 0.880% (10.6 mV), `VDD_SW` 0.461% (5.5 mV) with the committed taps (met); route24 1.004%, 0.879% and 0.460% | route25; route24 |
| Power-cycle simulation on the final netlist | no unknown always-on state, traffic after wake | passes: no always-on flop or output unknown while asleep, traffic on all four ports and always-on state correct after wake | route25; route20 |
| Memory BIST on the final netlist | passes | all 14 macros pass through the TAP, `MBIST_STATUS` 0x5 over AHB; fails on a planted stuck bit and address fault (behavioural macro models, no timing) | route25; route20; planted faults route11 |
| Port budgets | streams 4.5 ns, AHB 5.0, GMII 3.2 in and 3.6 out, TAP 20 | port skew at slow 0.181 ns `line_clk`, 0.325 ns `fabric_clk` (route18 0.573 ns, which failed), `tck` 0.544 ns and 1.427 ns in shift (limit 1.5); every port budget passes | route25; route18 |
| Clock insertion | 2.5 ns or less at the slow corner | the sign-off's clock arrival, the mean over every register of each clock of its latency midway between early and late, functional mode at slow: route20 4.553 ns (`line_clk`), 4.004 ns (`fabric_clk`), 5.224 ns (`tck`); route21 4.555, 4.005 and 5.227 ns (open). The registers stand up to 5.4 mm from the west clock pins, and the test mux, both clock gates and their buffers take about 1.1 ns | route20; route21 |
| Routing, LVS and DRC | clean | route25: 0 router violations and 0 antenna nets after the ECO's antenna step; the sign-off's routing, antenna, LVS and DRC checks pass (DRC on the kit's main deck; the extra rules found no marker on route13's GDS in a scratch run; density not checked). The strict antenna check on the final GDS (`checks/antenna_strict`), which found four macro inputs at 232 to 278 against 200 on a build of `777db54`, finds no marker at a macro on route24's and route25's, and fails on two cells at 202 and 200 against 200 (listed misses; see above) | route25; route24; route14 record |
| Gate-level bench on the final netlist | every run passes | 22 of 22 | route25; route20 |
| Equivalence | final netlist equal to the synthesised one and to the RTL | both prove every register and output, the TAP lockups and the split clock gates included | route25; route20 |
| Hand-off views | pin order as listed, no TM2.bR violation, Liberty arcs within 10 ps of the final timing | route25's views: pin order (330 pins), TopMetal2 spacing and every setup, hold and clock-to-output arc within 10 ps at slow, typical and fast pass | route25; route20 |

`NUM_CLASSES` is 2, the value nearest the cell estimate within the accepted
range of 2 to 8. The first synthesis gave about three times the estimate at
any class count ([runs/trial_synthesis.rst](runs/trial_synthesis.rst)), so
the planned cell count, the always-on width and the scan chain length now
follow the frozen netlist, as derived in the Outline and Scan sections of
*Floorplan, clocking and power grid*.

## Using the repository

You need the tools installed on this machine: the sign-off command `signoff`,
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with its slang front
end, Verilator, Icarus Verilog, sby with z3, KLayout, and the IHP SG13G2 kit in
`$PDK_ROOT`. `rumur` (Debian package) is needed only for `make model`. Build
products go to `build/`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` from an empty build |
| `make ci` | unit benches, the time-base proof, sign-off of the design, bench, coverage and mutants, and the flow through global placement with its checks |
| `make bench` | the top-level bench, every run |
| `make units` | every unit bench under `tests/unit` |
| `make formal` | the time-base proof on smtbmc z3 |
| `make model` | the Murphi models of the merge protocol and pipeline |
| `make synth`, `make floorplan`, `make place` | flow stages, see [doc/floorplan.rst](doc/floorplan.rst) |
| `make ci-flow` | synthesis to global placement from an empty flow build, with the floorplan, constraint and early sign-off checks |
| `make cts`, `make route`, `make final` | the later flow stages |
| `make eco` | repair on the routed database as the flow variant `eco`, each step routing only the nets it touches and reading the extracted parasitics before the constraints, so that the port budgets take the sign-off's reference register: a round of hold repair alone ([runs/eco15h.rst](runs/eco15h.rst)), a recovery, setup and hold repair in scan shift mode kept within bounds of functional timing (see [runs/eco4.rst](runs/eco4.rst)), an electrical step for pins over the slew and capacitance limits, macro outputs and slow clock sinks, kept on its own figures ([runs/route21.rst](runs/route21.rst)), up to three rounds of setup repair by sizing, pin swaps and a buffer beside a slow single-size gate, with driver sizing and hold repair ([runs/ecoS.rst](runs/ecoS.rst)), a last clock step that takes hold delays off paths that miss setup, delays the capture registers of macro reads that miss and buffers groups of slow clock sinks ([runs/route22.rst](runs/route22.rst)), with a hold repair on its routed database where only hold stops it (`flow/eco_last_hold.tcl`), and antenna diodes, among them one beside every macro input and every gate that a macro output drives where none stands, with only their nets routed again; no step is kept with a hold miss that the database before it did not have, and where the last clock step's own figure shows one, hold is timed again one corner a session in each mode (`flow/eco_hold.tcl`); part of `make signoff` |
| `make signoff` | the flow to GDS, the ECO, then the whole sign-off with `--record` and, beside it, the own gate-level checks on the final netlist, the strict antenna check on the final GDS and the views; the sign-off's log (`build/signoff_full.log`) is printed once all have ended |
| `make release` | the sign-off's release bars (`signoff run signoff/davao_tas.toml --release`) on what `make signoff` built, log in `build/signoff_release.log` |
| `make eco-clock` | on the ECO's present database, delay ahead of the clock branches of port registers that stand early of their clock's mean arrival, routed and kept within bounds; not part of `make eco` and not needed since route20's layout, whose port skew passes; last run at `a246352` in trial eco19p ([runs/eco19p.rst](runs/eco19p.rst)) |
| `make wire-rc WIRE_RC_SOURCE="run and commit"` | `flow/wire_rc.tcl`, the wire resistance and capacitance per um that every estimate before routing uses, fitted by `scripts/fit_wire_rc.py` to the ECO's first extraction of the build's routed database ([runs/rcfit.rst](runs/rcfit.rst)) |
| `make views` | the hand-off views: abstract LEF, Liberty at each corner, netlist, SDC, SPEF, GDS and UPF |
| `make clock-arrival` | after the views: mean, least and greatest clock arrival over every rising-edge register of each clock at each corner, on the views' extracted parasitics (`scripts/clock_arrival.tcl`); part of `make signoff` |
| `make -C checks all` | the project's own gate-level checks, see [checks/README.rst](checks/README.rst) |
| `make -C checks antenna_strict` | the kit's antenna deck on the ECO's final GDS, in a copy written into the build that counts each layer's metal against a gate only while no diffusion joins the gate through that layer and those below, with the kit's limits; every marker fails it; over half an hour; part of `make signoff` |

Sign-off is the machine's `signoff` command, `signoff run signoff/davao_tas.toml`.
Only its `SIGNOFF PASS` signs the design off. Open items stand in
`signoff/pending`. Its layout rule check runs the kit's main deck and leaves
out the kit's extra rules (`extra_rules = false` under `[decks]`), as the
sign-off's release bar does for a design of over 10,000 cells. On this die the
extra rules run first, one thread each, and took 104 minutes (the main decks
12) in a scratch run on run route13's GDS before its ECO, which a whole `make
signoff` cannot spare within a working session. They found no rule marker
there. That scratch run is the only run of the extra rules on a recent layout
([runs/route14.rst](runs/route14.rst)).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, its units, clocks, resets, modes, power and budgets.
- [doc/interface.rst](doc/interface.rst): ports, registers and formats.
- [doc/floorplan.rst](doc/floorplan.rst): outline, regions, macros, pins, grid and the flow.
- [doc/verification.rst](doc/verification.rst): the testbench and its runs.
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them.
- [runs/index.rst](runs/index.rst): the runs and their records.
