Trial eco5: the ECO recipe end to end on route8's database
==========================================================

Trial ``eco5`` is ``make eco NUM_CORES=3`` in a clone of commit ``b5e94d5``
whose build held run route8's routed database (``base/6_final.odb`` and its
objects). It is the first run of the whole make recipe of the incremental
ECO: extraction, up to three repair rounds that route only the nets they
touch, the repair in scan shift mode, its functional check, and the ORFS
finishing and GDS steps of the variant ``eco``. The recipe ran to the end
without an error in 2 h 20 min, each detailed routing taking 21 to 25 minutes
on three threads.

Rounds
------

The figures are the ECO's own, from its extraction of each step's database,
at nominal capacitance (see below).

===================  ==========  ==========  ==========  ======  ========  ======================
Step                 WNS (ns)    TNS (ns)    Hold (ns)   DRV     Antenna   Cells changed
===================  ==========  ==========  ==========  ======  ========  ======================
Before                -1.457     -30.5       -0.447      235     53        --
Round 1               -1.179     -18.1       -0.134       73     40        730 (837 nets rerouted)
Round 2               -0.914      -4.1       -0.027       71      2        89 (86 nets)
Round 3               -0.249      -1.3       +0.030       70      1        11 (32 nets)
Shift, functional     -0.249      -1.6       +0.013       71      3        844 (837 nets)
===================  ==========  ==========  ==========  ======  ========  ======================

Each round's repair reported about -0.22 ns, and its routing gave part of it
back, less in each round. The antenna diodes that each round puts at the gates
over the rule before routing took the antenna nets from 53 to 1. In shift
mode the step found recovery at -0.654 ns (``trst_n`` at the TAP) and hold at
-0.483 ns, and repaired hold to +0.030 ns; it has no setup repair, so recovery
stayed at -0.646 ns.

The functional check then dropped the shift repair::

  ECO shift: functional setup WNS -0.249 ns (step round_3 -0.249), TNS -1.6 ns (-1.3); hold WNS 0.013 ns (0.030)
  ECO shift: dropped; the final database is that of step round_3, without the shift-mode hold repair

Functional hold still met (+0.013 ns), but the check asked for no loss at all
against +0.030 ns. It now counts a positive slack as 0, so that only a new or
larger miss drops the repair.

The flow's capacitance against the sign-off's
----------------------------------------------

The ECO timed route8's final database at -1.209 ns, where the sign-off found
-1.857 ns on the same endpoint (``u_tx_selector.gmii_txd[5]`` of port 1). The
extraction is not the cause: with the same rules, the sign-off's SPEF of the
typical corner differs from the ECO's only in its header. The sign-off scales
the extracted capacitance by the corner, in the unit line of each SPEF::

  slow_1p08V_125C.spef   *C_UNIT 1.12 PF
  typ_1p20V_25C.spef     *C_UNIT 1 PF
  fast_1p32V_m40C.spef   *C_UNIT 0.88 PF

The flow read one SPEF at nominal capacitance for both corners, and its
estimates used the platform's nominal layer values. Read with the capacitance
unit at 1.12, the ECO's own SPEF gives -1.974 ns at that endpoint, and the
sign-off's own slow SPEF gives the same -1.974 ns in the same session, with
fast hold at -0.065 ns as in the sign-off. The long nets of the merge path
(0.26 and 0.31 pF from ``sg13g2_buf_1`` and ``sg13g2_a21oi_2``) carry most of
the difference.

Since commit ``bcf1dca`` the ECO reads each extraction once for each corner
with the sign-off's scale, and the flow's estimates use the platform's layer
values with the capacitance scaled the same way (``flow/set_rc.tcl``). The
ECO of this trial ran before that change, so its figures above are nominal and
optimistic at slow.

Sign-off timing of the trial
----------------------------

``signoff run signoff/davao_tas.toml --only timing`` on the trial's final
database (parasitics, electrical, slack, corners, clocks and the constraint
checks, 9 minutes)::

  fail setup/func/slow_1p08V_125C: -0.95362 ns, u_datapath.u_tx_ingress.queue_valid[0]$_DFF_PN0_/Q to u_datapath.drained$_DFF_PN0_/D; 123 of 38555 endpoints miss
  fail recovery/shift/slow_1p08V_125C: -0.66996 ns, trst_n to u_tap.tdo$_DFFE_NN0P_/RESET_B; 10 of 11625 endpoints miss
  fail hold/shift/fast_1p32V_m40C: -0.26809 ns, u_config_sync.list_wdata[13]$_DFF_P_/Q to g_list_memory[0].u_list_memory.u_sram.u_macro/A_DIN[13]; 651 of 38560 endpoints miss
  fail setup/powerdown/slow_1p08V_125C: -0.58189 ns, u_ahb_slave.bus_addr[2]$_DFFE_PN0P_/Q to u_ahb_slave.hrdata[1]$_DFF_PN0_/D; 60 of 10117 endpoints miss

==========================  ==================  ==================
Sign-off figure (slow)      route8 (one round)  eco5 (three rounds)
==========================  ==================  ==================
func setup                  -1.857 ns           -0.954 ns
func hold                   -0.065 ns           met
shift recovery              -0.653 ns           -0.670 ns
shift hold (fast)           -0.245 ns           -0.268 ns
powerdown setup             -0.998 ns           -0.582 ns
slew, capacitance, fanout   49, 91, 49          58, 78, 49
==========================  ==================  ==================

The merge path of route8 now meets, and the worst functional path runs into
``u_datapath.drained``. The gap between the ECO's -0.249 ns and the sign-off's
-0.954 ns is the capacitance scale above. The shift figures are those of a
database without the dropped shift repair, and the 49 fanout pins are the
clock buffers that ``flow/clock_fanout.tcl`` now splits after the tree.

Not checked
-----------

* No full sign-off ran on the trial's database, only its timing groups. The
  setup and recovery repair in shift mode and the corner capacitance were not
  in this trial.
* The ORFS final report of the variant ``eco`` was written but not read.
