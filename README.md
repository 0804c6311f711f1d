# Davao-TAS

Davao-TAS is the time-aware transmit and receive block of an industrial
controller chip with four 1 Gb/s time-sensitive Ethernet ports. It packs 64-bit
transactions from the cores into frames, sends them through a gate scheduler
and an IEEE 802.3br merge sublayer with frame preemption, and checks and
reassembles preempted frames on the receive side. It is one flat block,
`davao_tas`, in IHP SG13G2 at 125 MHz, with 14 SRAM macros, a switched datapath
supply (`VDD_SW`) and an always-on domain (`VDD_AON`).

![Final layout, run route8](runs/route8_layout.png)

*Final layout of run route8 after its ECO (commit `b349e5c`; die 5,914 x
1,193 um): the always-on region at the west end, twelve buffer macros in two
rows facing the logic band with the wide stream channel in the north row,
TopMetal1 straps over all. See [runs/route8.rst](runs/route8.rst).*

**The design is not signed off.** Run route8 (commit `b349e5c`) is the last
whole run: `make signoff` in a clean clone built the layout and ran the ECO,
the own checks and the views. Its sign-off step ran out of memory beside a
release run started by hand, and was run again alone with the same command
and `--record`: SIGNOFF FAIL. Routing, DRC, LVS, the static IR drop of all
three supplies, rtl, equiv, crossings and the bench pass (routing, LVS and IR
fail only on their stale pending rows, now removed). The die area goal fails,
because the flow sized the core from the grown netlist (fixed in `6d1710c`).
Open are setup (-1.857 ns in a port's merge on `line_clk`), hold (one endpoint
at -0.065 ns; -0.245 ns in shift mode), recovery in shift mode (-0.653 ns),
the electrical limits, the `fabric_clk` port skew (0.898 ns), 50 antenna nets
and the mutants (25 of 30 with the latest bench). Trials eco4 and cts3 on run
route7's layout fix the ECO's lost repair, shift hold, the port skew and most
of the insertion delay; no full run has used them yet. Release 1.0 has not
been made. Every failing check stands in `signoff/pending` with its figures
and cause.

| Target | Goal | Measured | Run and commit |
|---|---|---|---|
| Line throughput (`tx_frame_cycles`) | at most 1,538 | 1,538 | sign-off bench in CI, `c3de2c8` |
| Transmit stream (`tx_stream_cycles`) | at most 256 | 256 | CI, `c3de2c8` |
| Receive stream (`rx_stream_cycles`) | at most 256 | 256 | CI, `c3de2c8` |
| Gate latency (`gate_latency_cycles`) | at most 5 | 0 at a scheduled edge; 0 to 2 cycles when a new list starts 1 to 20 units into an entry (bench run `switch`) | sign-off bench, `0cc0e6f` |
| Bench runs at RTL | all pass | 9 of 9 sign-off runs pass, `switch` and the closure tests included | sign-off bench, `0cc0e6f` |
| Coverage | 90% of lines and branches | 100% of lines, 99.8% of branches, five exclusions with reasons | CI, `c3de2c8` |
| Mutants | 26 of 30, 14 of 20 | 25 of 30 (open: the five survivors change no port in specified operation, reasons in `signoff/pending`), 19 of 20 | sign-off mutants, `9b7a265` |
| Cells | the frozen count, 79,083 logic cells with 18,308 flip-flops at `NUM_CLASSES` = 2 (first estimate about 31,000) | 79,083 logic cells and 18,308 flip-flops after synthesis | freeze, `0ffc993` |
| Die area | at most 7,056,000 um2, the 5,915.04 x 1,192.74 um die fixed at RTL freeze | 7,096,400 um2 (5,930.88 x 1,196.52 um), the core sized from the grown netlist (open; the flow builds the frozen core from `6d1710c`); route5 7,053,960 um2 | route8; route5 |
| Utilization | 52% at the floorplan | 51.9% at the floorplan; 59.4% of the core in cells and macros on the final layout | route2; route8 |
| Always-on region | at most 1,140 um wide (its cells and the list macros at 45%) | 1,135.2 um (route8); 1,138.6 um in the frozen core (CI floorplan check) | route8; CI `e20b3a0` |
| Scan chains | 8 chains of at most 3,000 flops | 8 chains, longest 2,744 | route5 |
| Setup at placement | no worse than -0.40 ns line, -0.50 ns fabric | -0.153 ns line, +0.04 ns fabric (route6, met); -0.591 ns line on the time base count (route8, line open) | route6 `f437e1c`, route8 `b349e5c` |
| Scan shift through every chain | all chains shift | 8 chains (longest 2,748) and `SCAN_ALL` pass on the final netlist | route8 |
| Four-state simulation | no unknown control output after reset | passes on the final netlist (2,118 samples) | route8 |
| Clock-domain crossings | every crossing listed | 30 of 30 | route8 |
| Setup and hold, every mode, both corners, on the layout | no negative slack | func slow setup -1.857 ns (a port's merge into `gmii_txd`), hold -0.065 ns (one endpoint); shift recovery -0.653 ns, hold -0.245 ns; powerdown -0.998 ns (open; route7: -1.087, -0.012, -1.42, -0.347 ns; route5: -3.304, -5.52, -1.82 ns) | route8 |
| Static IR drop at peak workload power | within 1.6% (2% at 1.25 times peak) | `VSS` 1.47% (17.6 mV), `VDD_AON` 1.24% (14.9 mV), `VDD_SW` 0.47% (5.7 mV) | route8 |
| Power-cycle simulation on the final netlist | no unknown always-on state, traffic after wake | passes: 78,777 switched bits unknown while asleep, 0 always-on flops and 0 outputs unknown, 8 frames before and after on all four ports | route8 |
| Memory BIST on the final netlist | passes | all 14 macros pass through the TAP, `MBIST_STATUS` 0x5 over AHB; fails on a planted stuck bit and address fault (behavioural macro models, no timing) | route8 |
| Port budgets | streams 4.5 ns, AHB 5.0, GMII 3.2 in and 3.6 out, TAP 20 | every output meets its budget (route7: `rx_data` -2.334 ns); `ahb_hsel` to the address capture -0.061 ns; port register clock spread 0.898 ns on `fabric_clk` against 0.5 (open) | route8 |
| Clock insertion | 2.5 ns or less at the slow corner | route8's final layout, from an ideal edge at the pin: mean 5.12 ns (`line_clk`), 5.24 ns (`fabric_clk`), 5.17 ns (TAP) at slow, 3.28, 3.34 and 3.24 ns at typical, 2.23, 2.24 and 2.16 ns at fast (open); trial cts3 on route7's placement, 3.50 and 3.61 ns at slow from placement parasitics, with the BIST read gate split (not yet in a full run) | route8; cts3 |
| Routing, LVS and DRC | clean | routing, LVS and DRC clean (DRC density not checked by the sign-off); 50 antenna nets (open) | route8 |
| Gate-level bench on the final netlist | every run passes | 18 of 18 | route8 |
| Equivalence | final netlist equal to the synthesised one and to the RTL | both prove every register and output, the TAP lockups included | route8 |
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
