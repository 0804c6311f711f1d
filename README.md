# Davao-TAS

Davao-TAS is the time-aware transmit and receive block of an industrial
controller chip with four 1 Gb/s time-sensitive Ethernet ports. It packs 64-bit
transactions from the cores into frames, sends them through a gate scheduler
and an IEEE 802.3br merge sublayer with frame preemption, and checks and
reassembles preempted frames on the receive side. It is one flat block,
`davao_tas`, in IHP SG13G2 at 125 MHz, with 14 SRAM macros, a switched datapath
supply (`VDD_SW`) and an always-on domain (`VDD_AON`).

![Final layout, run route10](runs/route10_layout.png)

*Final layout of run route10 after its ECO (commit `b5e94d5`; the frozen die
of 5,915.04 x 1,192.74 um): the always-on region at the west end, twelve
buffer macros in two rows facing the logic band with the wide stream channel
in the north row, TopMetal1 straps over all. See
[runs/route10.rst](runs/route10.rst).*

**The design is not signed off, and release 1.0 has not been made.** Run
route10 (commit `b5e94d5`) is the last whole run: one uninterrupted `make
signoff` in a clean clone, run alone, with the flow to GDS, the ECO, the
whole sign-off with `--record`, the own checks and the views. Its verdict is
SIGNOFF FAIL. It is the first full run with the frozen core, the split clock
gates and strip branches of trial cts3 and the incremental ECO rounds:
the clock checks now pass (the `fabric_clk` port skew and clock slew of
route8 are gone, so only their stale pending row fails), as do routing, LVS,
DRC (density not checked), rtl, equiv, crossings, the bench, the gate-level
bench, coverage, power and the die area goal (7,055,105 um2; it too fails
only on its stale pending row). Open are setup (-0.986 ns), hold (-0.041 ns; -0.339 ns in
shift mode), recovery (-0.126 ns), the electrical limits, 66 antenna nets,
`VSS` drop (1.64% against 1.6%) and the mutants (25 of 30). The flow and the
ECO of that run timed the slow corner at nominal wire capacitance, while the
sign-off scales it by 1.12 ([runs/eco5.rst](runs/eco5.rst)); the commits
after it time every estimate and extraction at the sign-off's capacitance,
put repeaters on long wires, split clock buffers over the fanout limit,
repair recovery in shift mode and keep the shift repair when functional
slack still meets. No full run has used them yet. Every failing check stands
in `signoff/pending` with its figures and cause.

| Target | Goal | Measured | Run and commit |
|---|---|---|---|
| Line throughput (`tx_frame_cycles`) | at most 1,538 | 1,538 | sign-off bench in CI, `c3de2c8` |
| Transmit stream (`tx_stream_cycles`) | at most 256 | 256 | CI, `c3de2c8` |
| Receive stream (`rx_stream_cycles`) | at most 256 | 256 | CI, `c3de2c8` |
| Gate latency (`gate_latency_cycles`) | at most 5 | 0 at a scheduled edge; 0 to 2 cycles when a new list starts 1 to 20 units into an entry (bench run `switch`) | sign-off bench, `0cc0e6f` |
| Bench runs at RTL | all pass | 9 of 9 sign-off runs pass, `switch` and the closure tests included | sign-off bench, `0cc0e6f` |
| Coverage | 90% of lines and branches | 100% of lines, 99.8% of branches, five exclusions with reasons | CI, `c3de2c8` |
| Mutants | 26 of 30, 14 of 20 | 25 of 30 and 19 of 20 on route10's commit; 24 of 30 and 18 of 20 on the RTL with the list mailbox fix, on the same draw, where two mutants proved equivalent before ran out of proof time (open: the five other survivors change no port in specified operation, reasons in `signoff/pending`) | route10 `b5e94d5`; mutants check on `2f9d48e` |
| Cells | the frozen count, 79,083 logic cells with 18,308 flip-flops at `NUM_CLASSES` = 2 (first estimate about 31,000) | 79,083 logic cells and 18,308 flip-flops after synthesis | freeze, `0ffc993` |
| Die area | at most 7,056,000 um2, the 5,915.04 x 1,192.74 um die fixed at RTL freeze | 7,055,105 um2 (5,915.04 x 1,192.74 um, the frozen core); route8 7,096,400 um2 | route10 |
| Utilization | 52% at the floorplan | 52.2% at the floorplan of the frozen core; 59.8% of the core in cells and macros on the final layout | route10 |
| Always-on region | at most 1,140 um wide (its cells and the list macros at 45%) | 1,135.2 um (route8); 1,138.6 um in the frozen core (CI floorplan check) | route8; CI `e20b3a0` |
| Scan chains | 8 chains of at most 3,000 flops | 8 chains, longest 2,744 | route5 |
| Setup at placement | no worse than -0.40 ns line, -0.50 ns fabric | -0.153 ns line, +0.04 ns fabric (route6, met); -0.551 ns line on the time base count (route10, line open); -0.660 ns at the sign-off's capacitance with long-wire repeaters (trial rc1) | route6 `f437e1c`, route10 `b5e94d5`, rc1 |
| Scan shift through every chain | all chains shift | 8 chains (longest 2,748) and `SCAN_ALL` (18,318 shifts) pass on the final netlist | route10 |
| Four-state simulation | no unknown control output after reset | passes on the final netlist (2,118 samples) | route10 |
| Clock-domain crossings | every crossing listed | 30 of 30 | route10 |
| Setup and hold, every mode, both corners, on the layout | no negative slack | func slow setup -0.986 ns (the clamp enable into the list macro 1 address; 238 endpoints), recovery -0.126 ns, hold -0.015 ns at slow and -0.041 ns at fast; shift hold -0.339 ns, shift recovery met; powerdown setup -0.967 ns (open; route8: -1.857, -0.065, -0.245, -0.653, -0.998 ns) | route10 |
| Static IR drop at peak workload power | within 1.6% (2% at 1.25 times peak) | `VSS` 1.64% (19.7 mV, open), `VDD_AON` 1.49% (17.9 mV), `VDD_SW` 0.46% (5.5 mV), with the taps of the frozen outline | route10 |
| Power-cycle simulation on the final netlist | no unknown always-on state, traffic after wake | passes: 78,366 switched bits unknown while asleep, 0 always-on flops and 0 outputs unknown, 8 frames before and after on all four ports | route10 |
| Memory BIST on the final netlist | passes | all 14 macros pass through the TAP, `MBIST_STATUS` 0x5 over AHB; fails on a planted stuck bit and address fault (behavioural macro models, no timing) | route10 |
| Port budgets | streams 4.5 ns, AHB 5.0, GMII 3.2 in and 3.6 out, TAP 20 | every input and output meets its budget, and every clock check passes, the port register arrivals included (route8: `ahb_hsel` -0.061 ns, `fabric_clk` spread 0.898 ns) | route10 |
| Clock insertion | 2.5 ns or less at the slow corner | route10's final layout, from an ideal edge at the pin: mean 4.65 ns (`line_clk`), 4.71 ns (`fabric_clk`), 4.40 ns (TAP) at slow, 1.97, 2.01 and 1.84 ns at fast (open; route8: 5.12, 5.24 and 5.17 ns at slow) | route10, views written again by the present scripts |
| Routing, LVS and DRC | clean | routing, LVS and DRC clean (DRC density not checked by the sign-off); 66 antenna nets (open) | route10 |
| Gate-level bench on the final netlist | every run passes | 18 of 18 | route10 |
| Equivalence | final netlist equal to the synthesised one and to the RTL | both prove every register and output, the TAP lockups and the split clock gates included | route10 |
| Hand-off views | pin order as listed, no TM2.bR violation, Liberty arcs within 10 ps of the final timing | pin order and TopMetal2 spacing pass; Liberty arcs within 3 ps at every corner on views written again from route8's database (route8's own views failed on 9 arcs, up to 81 ps, because their netlist lacked the antenna diodes) | route8; views_route8 |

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
| `make eco` | repair on the routed database as the flow variant `eco`: up to three rounds that route only the nets they touch, then a recovery, setup and hold repair in scan shift mode kept only if functional timing holds (see [runs/eco4.rst](runs/eco4.rst)); part of `make signoff` |
| `make signoff` | the flow to GDS, the ECO, the whole sign-off with `--record`, the own gate-level checks on the final netlist, and the views |
| `make views` | the hand-off views: abstract LEF, Liberty at each corner, netlist, SDC, SPEF, GDS and UPF |
| `make -C checks all` | the project's own gate-level checks, see [checks/README.rst](checks/README.rst) |

Sign-off is the machine's `signoff` command, `signoff run signoff/davao_tas.toml`.
Only its `SIGNOFF PASS` signs the design off. Open items stand in
`signoff/pending`.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, its units, clocks, resets, modes, power and budgets.
- [doc/interface.rst](doc/interface.rst): ports, registers and formats.
- [doc/floorplan.rst](doc/floorplan.rst): outline, regions, macros, pins, grid and the flow.
- [doc/verification.rst](doc/verification.rst): the testbench and its runs.
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them.
- [runs/index.rst](runs/index.rst): the runs and their records.
