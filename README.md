# Davao-TAS

Davao-TAS is the time-aware transmit and receive block of an industrial
controller chip with four 1 Gb/s time-sensitive Ethernet ports. It packs 64-bit
transactions from the cores into frames, sends them through a gate scheduler
and an IEEE 802.3br merge sublayer with frame preemption, and checks and
reassembles preempted frames on the receive side. It is one flat block,
`davao_tas`, in IHP SG13G2 at 125 MHz, with 14 SRAM macros, a switched datapath
supply (`VDD_SW`) and an always-on domain (`VDD_AON`).

![Final layout, run route15](runs/route15_layout.png)

*Final layout of run route15 (commit `8eb490d`; the frozen die of
5,915.04 x 1,192.74 um): the always-on region at the west end, twelve buffer
macros in two rows facing the logic band, TopMetal1 straps over all. See
[runs/route15.rst](runs/route15.rst).*

**The design is not signed off, and release 1.0 has not been made.** Run
route15 (commit `8eb490d`) is the latest whole run with a sign-off verdict:
one uninterrupted `make signoff` in a clean clone, run alone, with the flow to
GDS, the ECO, the whole sign-off with `--record`, and the own checks and the
views beside it. Its verdict is SIGNOFF FAIL. The clock and IR drop checks
failed only on their pending rows, which are now removed: the `tck` port skew
in shift is 0.929 ns (limit 1.5) and the worst drop 1.018% on `VDD_AON` (limit
1.6%). Routing, LVS, DRC on the kit's main deck, the antenna rule, crossings,
equivalence, rtl, the bench, the gate-level bench, coverage, power and the die
area goal pass, and so does every own check. Open are setup (-2.788 ns at
slow, in port 2's merge), hold (-0.251 ns at slow, -0.170 ns at fast), shift
recovery (-1.031 ns from `trst_n`), 86 slews at the slow corner and the
mutants (24 of 30). The ECO kept none of its repairs in that run
([runs/route15.rst](runs/route15.rst)), so these are the routed database's
own figures. Every failing check stands in `signoff/pending` with its figures
and cause.

| Target | Goal | Measured | Run and commit |
|---|---|---|---|
| Line throughput (`tx_frame_cycles`) | at most 1,538 | 1,538 | route15 sign-off; CI on `bf9d908` |
| Transmit stream (`tx_stream_cycles`) | at most 256 | 256 | route15 sign-off; CI on `bf9d908` |
| Receive stream (`rx_stream_cycles`) | at most 256 | 256 | route15 sign-off; CI on `bf9d908` |
| Gate latency (`gate_latency_cycles`) | at most 5 | 0 at a scheduled edge; 0 to 2 cycles when a new list starts 1 to 20 units into an entry; at most 3 when a list commit completes from 6 line cycles before an opening to 3 after it (bench run `switch`; 6 to 10 before the scheduler fix) | sign-off bench, `5b1144a` |
| Bench runs at RTL | all pass | 9 of 9 sign-off runs pass, `switch` with its commits around an opening and its time steps included | CI on `bf9d908` |
| Coverage | 90% of lines and branches | passes (8 of 8 items), five exclusions with reasons; 100% of lines and 99.8% of branches on `c3de2c8` | CI on `bf9d908`; CI `c3de2c8` |
| Mutants | 26 of 30, 14 of 20 | 24 of 30 and 20 of 20 in route15's sign-off (open); 24 of 30 and 19 of 20 in CI. The six survivors change no port in the operation that the specification describes, and `signoff/pending` gives the reason for each | route15 `8eb490d`; CI on `bf9d908` |
| Cells | the frozen count, 79,083 logic cells with 18,308 flip-flops at `NUM_CLASSES` = 2 (first estimate about 31,000) | 79,083 logic cells and 18,308 flip-flops after synthesis | freeze, `0ffc993` |
| Die area | at most 7,056,000 um2, the 5,915.04 x 1,192.74 um die fixed at RTL freeze | 7,055,105 um2 (5,915.04 x 1,192.74 um, the frozen core); route8 7,096,400 um2 | route15 (the die area goal passes) |
| Utilization | 52% at the floorplan | 52.2% at the floorplan of the frozen core; 61.7% of the core in cells and macros on the final layout (route15; 59.8% in route10) | route15 |
| Always-on region | at most 1,260 um wide (its cells and the list macros at 45%; 1,140 um before the RTL changes after route11) | 1,222.6 um with the time step fix and the line-up copies; 1,204.3 um in route12 | CI flow of `7ec5720`; route12 `c223d6a` |
| Scan chains | 8 chains of at most 3,000 flops | 8 chains, longest 2,744 | route5 |
| Setup at placement | no worse than -0.40 ns line, -0.50 ns fabric | route15, with each merge's template registers moved beside the merge: -0.022 ns line and 0.00 ns fabric after the repair step, -0.53 ns line (TNS -5.9 ns, port 0's merge) and fabric met (+0.41 ns) after detailed placement, which moved cells up to 164 um (flow reports; line open by 0.13 ns); -1.69 ns line and -1.71 ns fabric without the move (route14, whose repair also stopped early); -1.71 ns line and +0.34 ns fabric (route13); -0.153 ns line, +0.04 ns fabric (route6) | route15 `8eb490d`; route14 `facae94`; route13 `7ec5720`; route6 `f437e1c` |
| Scan shift through every chain | all chains shift | 8 chains (longest 2,750) and `SCAN_ALL` (18,457 shifts) pass on the final netlist | route15 |
| Four-state simulation | no unknown control output after reset | passes on the final netlist (2,118 samples) | route15 |
| Clock-domain crossings | every crossing listed | 30 of 30 | route15 |
| Setup and hold, every mode, both corners, on the layout | no negative slack | route15's sign-off: func setup -2.788 ns at slow (port 2's merge, 268 endpoints, TNS -167.7 ns), met at typical and fast; func hold -0.251 ns at slow and -0.170 ns at fast; shift hold -0.251 ns and shift recovery -1.031 ns from `trst_n`; the ECO kept no repair (open). Route12's sign-off: func setup -0.619 ns, shift hold -0.056 ns | route15 `8eb490d`; route12 `c223d6a` |
| Static IR drop at peak workload power | within 1.6% (2% at 1.25 times peak) | `VDD_AON` 1.018% (12.2 mV), `VSS` 0.874% (10.5 mV), `VDD_SW` 0.460% (5.5 mV), with the taps of `signoff/davao_tas_power.toml` (met) | route15 |
| Power-cycle simulation on the final netlist | no unknown always-on state, traffic after wake | passes: 80,937 switched bits unknown while asleep, 0 always-on flops and 0 output samples unknown, 8 frames before and after on all four ports (4 express, 4 preemptable) | route15 |
| Memory BIST on the final netlist | passes | all 14 macros pass through the TAP, `MBIST_STATUS` 0x5 over AHB; fails on a planted stuck bit and address fault (behavioural macro models, no timing) | route15; planted faults route11 |
| Port budgets | streams 4.5 ns, AHB 5.0, GMII 3.2 in and 3.6 out, TAP 20 | port skew at slow 0.287 ns `line_clk`, 0.394 ns `fabric_clk` (limit 0.5), `tck` 0.434 ns and 0.929 ns in shift (limit 1.5); the sign-off's clock checks pass (route15) | route15 |
| Clock insertion | 2.5 ns or less at the slow corner | route15's final layout: mean 4.006 ns (`line_clk`), 4.186 ns (`fabric_clk`), 3.793 ns (TAP) at slow, 2.62, 2.73 and 2.36 ns at typical, 1.82, 1.89 and 1.58 ns at fast (open). Trial cts4 on route15's placement: 3.25 and 3.24 ns against 3.45 and 3.56 ns on placement parasitics with the datapath gates fed from their roots (`ab3a87b`, not routed). The registers stand up to 5.4 mm from the west clock pins, and the test mux, both clock gates and their buffers take about 1.1 ns | route15; trial cts4 |
| Routing, LVS and DRC | clean | route15: 0 router violations, 49 antenna nets after routing and none after the ECO's antenna step; the sign-off's routing, antenna, LVS and DRC checks pass (DRC on the kit's main deck; the extra rules found no marker on route13's GDS in a scratch run; density not checked) | route15; route14 record |
| Gate-level bench on the final netlist | every run passes | 18 of 18 | route15 |
| Equivalence | final netlist equal to the synthesised one and to the RTL | both prove every register and output, the TAP lockups and the split clock gates included | route15 |
| Hand-off views | pin order as listed, no TM2.bR violation, Liberty arcs within 10 ps of the final timing | route15's views: pin order (330 pins), TopMetal2 spacing and every setup, hold and clock-to-output arc within 10 ps at slow, typical and fast pass | route15 |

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
| `make eco` | repair on the routed database as the flow variant `eco`: up to four rounds that route only the nets they touch, the first of hold repair alone ([runs/eco15h.rst](runs/eco15h.rst)) and each later one of design rules, setup and hold, then a recovery, setup and hold repair in scan shift mode kept only if functional timing holds (see [runs/eco4.rst](runs/eco4.rst)), and antenna diodes with only their nets routed again; part of `make signoff` |
| `make signoff` | the flow to GDS, the ECO, then the whole sign-off with `--record` and, beside it, the own gate-level checks on the final netlist and the views; the sign-off's log (`build/signoff_full.log`) is printed once all have ended |
| `make release` | the sign-off's release bars (`signoff run signoff/davao_tas.toml --release`) on what `make signoff` built, log in `build/signoff_release.log` |
| `make views` | the hand-off views: abstract LEF, Liberty at each corner, netlist, SDC, SPEF, GDS and UPF |
| `make -C checks all` | the project's own gate-level checks, see [checks/README.rst](checks/README.rst) |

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
