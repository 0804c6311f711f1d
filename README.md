# Davao-TAS

Davao-TAS is the time-aware transmit and receive block of an industrial
controller chip with four 1 Gb/s time-sensitive Ethernet ports. It packs 64-bit
transactions from the cores into frames, sends them through a gate scheduler
and an IEEE 802.3br merge sublayer with frame preemption, and checks and
reassembles preempted frames on the receive side. It is one flat block,
`davao_tas`, in IHP SG13G2 at 125 MHz, with 14 SRAM macros, a switched datapath
supply (`VDD_SW`) and an always-on domain (`VDD_AON`).

![Routed layout, run route7](runs/route7_layout.png)

*Routed layout of run route7 (commit `aa6cb6f`, before its ECO; die 5,914 x
1,193 um): the always-on region at the west end, twelve buffer macros in two
rows facing the logic band, TopMetal1 straps over all. See
[runs/route7.rst](runs/route7.rst).*

**The design is not signed off.** Run route5 is the last whole sign-off run
(SIGNOFF FAIL, [runs/route5.rst](runs/route5.rst)). Since then the RTL has
taken the fixes that the reports and a review called for (AHB write capture,
the list switch, the refuse registers, the clock-stop interlock), and the flow
repairs timing at placement, after the tree, at global routing and after
routing, balances the clock trees across the modes and places antenna diodes.
Run route7 built the new layout and ran the whole sign-off on its ECO's
database: every check but DRC ended in the session. The rtl and equiv checks
now prove every register, the crossings pass, the worst functional setup
slack went from -3.30 ns (route5) to -1.09 ns and the shift recovery from
-5.52 to -1.42 ns. DRC had not ended, so the run has no verdict or record.
Every failing check stands in `signoff/pending` with its figures and cause.

| Target | Goal | Measured | Run and commit |
|---|---|---|---|
| Line throughput (`tx_frame_cycles`) | at most 1,538 | 1,538 | sign-off bench in CI, `c3de2c8` |
| Transmit stream (`tx_stream_cycles`) | at most 256 | 256 | CI, `c3de2c8` |
| Receive stream (`rx_stream_cycles`) | at most 256 | 256 | CI, `c3de2c8` |
| Gate latency (`gate_latency_cycles`) | at most 5 | 0 at a scheduled edge; 0 to 2 cycles when a new list starts 1 to 20 units into an entry (bench run `switch`) | sign-off bench, `0cc0e6f` |
| Bench runs at RTL | all pass | 9 of 9 sign-off runs pass, `switch` and the closure tests included | sign-off bench, `0cc0e6f` |
| Coverage | 90% of lines and branches | 100% of lines, 99.8% of branches, five exclusions with reasons | CI, `c3de2c8` |
| Mutants | 26 of 30, 14 of 20 | 24 of 30 (open: the six survivors change no port, reasons in `signoff/pending`), 19 of 20 | sign-off mutants, `43f1341` |
| Cells | the frozen count, 79,083 logic cells with 18,308 flip-flops at `NUM_CLASSES` = 2 (first estimate about 31,000) | 79,083 logic cells and 18,308 flip-flops after synthesis | freeze, `0ffc993` |
| Die area | at most 7,056,000 um2, the 5,915.04 x 1,192.74 um die fixed at RTL freeze | 7,053,960 um2 (5,914.08 x 1,192.74 um) | route5 |
| Utilization | 52% at the floorplan | 51.9% at the floorplan; 58.7% of the core in cells and macros on the final layout | route2; route5 |
| Always-on region | at most 1,140 um wide (its cells and the list macros at 45%) | 1,135.2 um | route8 |
| Scan chains | 8 chains of at most 3,000 flops | 8 chains, longest 2,744 | route5 |
| Setup at placement | no worse than -0.40 ns line, -0.50 ns fabric | -0.153 ns line, +0.04 ns fabric (route6, met); -0.84 ns line on the time base count, 0.00 ns fabric (route7, line open) | route6 `f437e1c`, route7 `aa6cb6f` |
| Scan shift through every chain | all chains shift | 8 chains (longest 2,748) and `SCAN_ALL` pass on the final netlist | route7 |
| Four-state simulation | no unknown control output after reset | passes on the final netlist | route7 |
| Clock-domain crossings | every crossing listed | 30 of 31 items; the last is the stale pending row, so every crossing passes | route7 |
| Setup and hold, every mode, both corners, on the layout | no negative slack | func slow setup -1.087 ns (AHB read path), output setup -2.334 ns (`rx_data`), fast hold -0.012 ns; shift recovery -1.42 ns, hold -0.347 ns; powerdown -1.087 ns (open; route5: -3.304, -5.52, -1.82 ns) | route7 |
| Static IR drop at peak workload power | within 1.6% (2% at 1.25 times peak) | route7: `VDD_AON` 1.39%; `VDD_SW` and `VSS` not analysed (the committed taps were route5's, now replaced); route5: `VSS` 1.41%, `VDD_AON` 1.17%, `VDD_SW` 0.45% | route7; route5 |
| Power-cycle simulation on the final netlist | no unknown always-on state, traffic after wake | passes: 79,324 switched bits unknown while asleep, 0 always-on flops and 0 outputs unknown, 8 frames before and after on all four ports | route7 |
| Memory BIST on the final netlist | passes | all 14 macros pass through the TAP, `MBIST_STATUS` 0x5 over AHB; fails on a planted stuck bit and address fault (behavioural macro models, no timing) | route7 |
| Port budgets | streams 4.5 ns, AHB 5.0, GMII 3.2 in and 3.6 out, TAP 20 | route5: worst setup -3.304 ns from `ahb_hwdata[1]`, port register clock spread 0.554 ns on `fabric_clk` against 0.5 (open); the RTL now captures the AHB data phase beside the pins, and the path is no longer among route6's worst | route5; route6 |
| Clock insertion | 2.5 ns or less at the slow corner | mean arrival 4.70 ns (`line_clk`), 4.66 ns (`fabric_clk`), 4.65 ns (TAP) after the balance, from placement parasitics; route5 6.53 and 5.02 ns, TAP 0.69 ns (open: the tree builder's balancing chains, see *Floorplan, clocking and power grid*, Clocks) | route6 |
| Routing, LVS and DRC | clean | route7: 28,000 minimum-area violations from router patches lost in the ECO (script fixed), 22 Metal5 shorts, one LVS short, DRC not ended (open); route5: clean but for 432 antenna nets | route7; route5 |
| Gate-level bench on the final netlist | every run passes | 18 of 18 | route7 |
| Equivalence | final netlist equal to the synthesised one and to the RTL | both prove every register and output, the TAP lockups included | route7 |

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
| `make eco` | repair on the routed database, as the flow variant `eco`; part of `make signoff` |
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
