# Davao-TAS

Davao-TAS is the time-aware transmit and receive block of an industrial
controller chip with four 1 Gb/s time-sensitive Ethernet ports. It packs 64-bit
transactions from the cores into frames, sends them through a gate scheduler
and an IEEE 802.3br merge sublayer with frame preemption, and checks and
reassembles preempted frames on the receive side. It is one flat block,
`davao_tas`, in IHP SG13G2 at 125 MHz, with 14 SRAM macros, a switched datapath
supply (`VDD_SW`) and an always-on domain (`VDD_AON`).

![Routed layout, run route3](runs/route3_layout.png)

*Routed layout of run route3 (RTL `0ffc993`, flow `2f3e541`, 5,905 x 1,179 um
core): the always-on region at the west end, twelve buffer macros in two rows
facing the logic band, TopMetal1 straps over all. See
[runs/route3.rst](runs/route3.rst).*

**The design is not signed off.** The RTL is frozen (commit `0ffc993`, see
[runs/freeze.rst](runs/freeze.rst)). Run route3 is the first routed and
streamed layout: detailed routing finished with no violation, LVS and DRC
pass, and a whole sign-off run has been made on it (SIGNOFF FAIL, figures in
[runs/signoff.csv](runs/signoff.csv)). That run fails on timing, design
rules of the cells (slew, capacitance, fanout), antennas, clock skew at the
port registers, the final netlist's gate-level tap run and the static drop on
`VSS`; every failing check stands in `signoff/pending` with its figures and
cause. The table gives each target against what has been measured.

| Target | Goal | Measured | Run and commit |
|---|---|---|---|
| Line throughput (`tx_frame_cycles`) | at most 1,538 | 1,538 | sign-off bench in CI, `c3de2c8` |
| Transmit stream (`tx_stream_cycles`) | at most 256 | 256 | CI, `c3de2c8` |
| Receive stream (`rx_stream_cycles`) | at most 256 | 256 | CI, `c3de2c8` |
| Gate latency (`gate_latency_cycles`) | at most 5 | 0 at a scheduled edge; 9 to 21 cycles late when a new list starts 3 to 15 units into an entry (open, bench run `switch`) | CI and `tb/run.sh switch`, `c3de2c8` |
| Bench runs at RTL | all pass | 8 of 8 sign-off runs pass; `switch` fails (listed miss) | CI, `c3de2c8` |
| Coverage | 90% of lines and branches | 100% of lines, 99.8% of branches, five exclusions with reasons | CI, `c3de2c8` |
| Mutants | 26 of 30, 14 of 20 | 23 of 30 (open), 16 of 20 | CI, `c3de2c8` |
| Cells | about 31,000 (estimate) | 79,083 logic cells and 18,308 flip-flops after synthesis | freeze, `0ffc993` |
| Utilization | 52% at the floorplan | 51.9% at the floorplan; 59.1% of the core in cells and macros on the final layout | route2; route3 |
| Always-on region | at most 450 um wide | 1,107 um (open) | route2, route3 |
| Scan chains | at most 8 of 1,500 flops | 8 chains, longest 2,753 (open) | route2, route3 |
| Setup at placement | no worse than -0.40 ns line, -0.50 ns fabric | -0.384 ns line, fabric met, after detailed placement (route1); -1.302 ns line (open), -0.051 ns fabric with the strips kept free (route2); -1.630 ns line, fabric met (route3) | route1 `292af86`, route2 `c3de2c8`, route3 `2f3e541` |
| Scan shift through every chain | all chains shift | 8 chains and `SCAN_ALL` pass on the final netlist | route3 |
| Four-state simulation | no unknown control output after reset | passes on the final netlist | route3 |
| Clock-domain crossings | every crossing listed | on the final netlist 27 of 30 items pass; the two crossings unsafe in the RTL and two more, not analysed yet, are unlisted (open) | route3 |
| Setup and hold, every mode, both corners, on the layout | no negative slack | func slow setup -4.127 ns (878 endpoints), hold -0.528 ns; shift recovery -9.64 ns, hold -1.52 ns (open) | route3, RTL `0ffc993`, flow `2f3e541` |
| Static IR drop at peak workload power | within 1.6% | `VDD_SW` 0.47%, `VDD_AON` 1.05%, `VSS` 2.0% with the VSS taps spread (open; 50.1% with all VSS taps over the switched region) | route3 |
| Power-cycle simulation on the final netlist | no unknown always-on state, traffic after wake | fails: three TAP lockup flops sample switched chain tails with no clamp (open) | route3 |
| Memory BIST on the final netlist | passes | passes at RTL (bench run `tap`); the `tap` run fails on the final netlist (open) | CI; route3 |
| Port budgets | streams 4.5 ns, AHB 5.0, GMII 3.2 in and 3.6 out, TAP 20 | output setup -3.56 ns on `rx_data` from a strip copy of the clamp register (open); port register clock spread 0.716 ns on `fabric_clk` against 0.5 (open) | route3 |
| Routing, LVS and DRC | clean | detailed routing 0 violations; routing and LVS checks pass; DRC passes (the macros as black boxes, density not checked); 383 antenna violations (open) | route3 |
| Gate-level bench on the final netlist | every run passes | the `tap` run fails from all four starts (open) | route3 |
| Equivalence | final netlist equal to the synthesised one and to the RTL | equal to the synthesised netlist but for 8 TAP lockup registers (open); 4,598 registers differ from the RTL, not analysed (open) | route3 |

`NUM_CLASSES` is 2, the value nearest the cell estimate within the accepted
range of 2 to 8. The first synthesis gave about three times the estimate at
any class count ([runs/trial_synthesis.rst](runs/trial_synthesis.rst)).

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
| `make bench` | the top-level bench, every run (the `switch` run fails, a listed miss) |
| `make units` | every unit bench under `tests/unit` |
| `make formal` | the time-base proof on smtbmc z3 |
| `make model` | the Murphi models of the merge protocol and pipeline |
| `make synth`, `make floorplan`, `make place` | flow stages, see [doc/floorplan.rst](doc/floorplan.rst) |
| `make ci-flow` | synthesis to global placement from an empty flow build, with the floorplan, constraint and early sign-off checks |
| `make cts`, `make route`, `make final` | the later flow stages |
| `make signoff` | the flow to GDS, the whole sign-off and the own gate-level checks on the final netlist |
| `make views` | the hand-off views: abstract LEF, Liberty at each corner, netlist, SDC, SPEF, GDS and UPF |
| `make -C checks all` | the project's own gate-level checks, see [checks/README.rst](checks/README.rst) |

Sign-off is the machine's `signoff` command, `signoff run signoff/davao_tas.toml`.
Only its `SIGNOFF PASS` signs the design off. Open items stand in
`signoff/pending`, and misses of the plan itself in `flow/open_items.txt`.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, its units, clocks, resets, modes, power and budgets.
- [doc/interface.rst](doc/interface.rst): ports, registers and formats.
- [doc/floorplan.rst](doc/floorplan.rst): outline, regions, macros, pins, grid and the flow.
- [doc/verification.rst](doc/verification.rst): the testbench and its runs.
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them.
- [runs/index.rst](runs/index.rst): the runs and their records.
