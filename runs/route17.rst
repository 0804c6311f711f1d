Run route17: release 1.0, with repairs after legalization and on a fresh global route
=====================================================================================

Run ``route17`` is one ``make signoff NUM_CORES=10`` of commit ``7dbf3cf`` in
a clean clone, followed by ``make release``: the release run of Davao-TAS 1.0
(see :doc:`release1`). Against run route16 it sizes the reset trees' buffers
after the placement repair (``b85417b``), repairs setup once more after
detailed placement and, at global routing, routes every net afresh after the
stage's repair and repairs again on those routes while a call gains
(``fa69408``, ``5f709e7``, trial :doc:`grt2`). The ECO is route15's.

.. image:: route17_layout.png

The picture is the final layout (the flow's own image of the ECO variant's
``6_final``).

Figures by stage
----------------

Slacks are at the slow corner in ns, from the flow's repair tables, reports
and logs.

==============================  ==================================================  ============================================
Stage                           route17                                             route15
==============================  ==================================================  ============================================
Placement, first repair call    -0.087, TNS -0.1, 8 endpoints left                  the same
After detailed placement        -0.845 legalized, -0.059 (TNS -0.3) after the       -0.53 line, TNS -5.9
                                repair after legalization
Clock tree, after repair        -0.129, TNS -8.2, hold +0.030 (996 hold buffers)    -0.057, TNS -8.6, hold +0.030 (981)
Global routing overflow         0                                                   0
Global routing, before repair   -1.238, TNS -216.5, 709 endpoints                   -1.556, TNS -277.6, 831
Global routing, stage's repair  -0.345 (table), -1.378 after its incremental        -0.097 (table), -0.814 after its
                                route, TNS -10.0                                    incremental route, TNS -16.8
Global routing, fresh route     -1.446, TNS -26.3, hold -0.099                      not made
Global routing, repair calls    -0.070, -0.032, -0.032 (TNS -0.1), hold -0.080      not made
Detailed routing                0 violations, 49 antenna nets                       0 violations, 49 antenna nets
After routing (flow report)     -1.54, TNS -36.9                                    -2.096, TNS -78.3
ECO, before (own extraction)    -2.256, TNS -139.4, hold -0.510,                    -2.930, TNS -214.2, hold -0.319,
                                34 design rule violations                           96 design rule violations
==============================  ==================================================  ============================================

The flow to GDS took 100 minutes on ten threads, 38 of them in global
routing (route16: 21), the ECO with its finishing steps 64 minutes and the
sign-off 22. In global routing the fresh route and three repair calls took
about 17 minutes. The reset trees had 2,169 buffers, of which 1,883 were
sized up.

The repairs after legalization did what trial grt2 showed: the legal
placement's -0.845 ns became -0.059 ns, which meets the placement target
(-0.40 ns on ``line_clk``), and global routing ended at -0.032 ns with hold
-0.080 ns, against -0.814 ns in route15 and -1.843 ns in route16. Routing
then lost most of it again: -1.54 ns in the flow's own report and -2.256 ns
in the ECO's extraction, again in port 2's merge.

The ECO
-------

The ECO kept no repair, as in route15::

  ECO repaired_1: setup WNS -0.261 ns, TNS -0.7 ns; hold WNS 0.030 ns
  ECO round_1: 1007 cells added, resized or moved; wires of 1348 nets removed
  ECO after_round_1: setup WNS -7.474 ns, TNS -266.8 ns; hold WNS -0.013 ns
  ECO round 1: dropped, worse than at its start; the database of the step before stands
  ECO shift: functional setup WNS -2.263 ns (step before -2.256), TNS -161.0 ns (-139.4); hold WNS 0.001 ns (-0.510)
  ECO shift: dropped; the final database is that of step before, without the shift-mode repair

After round 1's reroute the worst path ran from port 2's merge's
``step[0]``, whose register drove 0.36 pF through 1.10 ns (0.20 pF before
the round), through buffers that the round had sized up, to ``phase[2]``.
The shift-mode step met shift setup (+0.254 ns) and shift hold (+0.001 ns)
and brought functional hold from -0.510 to +0.001 ns, but lost 7 ps of
functional setup WNS and 15% of its TNS, and its rule keeps it only if
functional setup is no worse. The antenna step was kept.

Trial eco17h ran the later first round of hold repair alone on the same
routed database beside this ECO: hold -0.510 to -0.011 ns for 22 ps of
setup WNS and 2.3% of TNS (:doc:`eco15h`).

Congestion and the worst path
-----------------------------

The flow's congestion picture of the final layout (red is the most used)
shows the four template register groups, one beside each merge, as the
densest spots of the logic band. Port 2's worst path (the flow's picture
below, in red) runs through its merge beside its group, at about 3 mm from
the west edge:

.. image:: route17_congestion.png

.. image:: route17_worst_path.png

Sign-off
--------

The sign-off (``--record``) took 1,325 s, with the own checks and the views
beside it. Its verdict is SIGNOFF OPEN, the first of this design: every
check that fails stands on the pending list::

  OPEN  electrical   25 of 28 items passed, 575 s
          fail slew/func/slow_1p08V_125C: 28 pins over; worst u_datapath.g_port[0].u_tx_merge.crc[18]$_DFF_P_/D 2.603 ns (at most 2.507)
  OPEN  slack        51 of 63 items passed, 577 s
          fail setup/func/slow_1p08V_125C: -2.1437 ns (at least 0), u_datapath.g_port[2].u_tx_merge.step[0]$_DFFE_PN0P_/Q to u_datapath.g_port[2].u_tx_merge.phase[1]$_DFFE_PN0P_/D; 235 of 38834 endpoints miss, by 101.9 ns in all
          fail hold/func/slow_1p08V_125C: -0.4375 ns (at least 0), g_scheduler[2].u_gate_scheduler.prepare_index[0]$_DFFE_PN0P_/Q to u_config_sync.time_incr_ns[4]$_DFF_PN0_/SCD; 47 of 37757 endpoints miss
          fail hold/shift/slow_1p08V_125C: -0.59586 ns (at least 0), u_registers.admin_incr_ns[24]$_DFF_PN0_/Q to u_config_sync.time_incr_ns[24]$_DFF_PN0_/D; 280 of 38840 endpoints miss
          fail setup/powerdown/slow_1p08V_125C: -0.56279 ns (at least 0), u_ahb_slave.bus_addr[8]$_DFFE_PN0P_/Q to u_ahb_slave.hrdata[16]$_DFF_PN0_/D; 33 of 10307 endpoints miss
  OPEN  mutants      1 of 2 items passed, 1088 s
          fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
  SIGNOFF OPEN davao_tas (not signed off): 26 passed; open: mutants, slack, electrical; not applicable: lock, frozen, levels, faults, record

The 26 checks that pass include routing, LVS, DRC on the main deck, the
antenna rule, crossings (30 of 30), equivalence, rtl, the bench, the
gate-level bench, coverage, clocks, IR drop, power and the die area goal.
The lock check had nothing to compare in the run's clone.

=========================================  =====================================================
Check                                      route17 figure (route15)
=========================================  =====================================================
``tck`` port skew in shift, slow           0.910 ns (0.929; at most 1.5)
IR drop at peak power                      ``VDD_AON`` 1.000%, ``VSS`` 0.872%, ``VDD_SW`` 0.461% (at most 1.6%)
clock insertion, mean at slow              ``line_clk`` 3.889 ns, ``fabric_clk`` 3.840 ns, ``tck`` 3.248 ns
                                           (4.018, 4.202, 3.552; own Liberty arc check)
slews at slow                              28 pins (86)
power at the workload                      125.7 mW (126.0), clock 71.1 mW
=========================================  =====================================================

Timing by mode and corner
-------------------------

The sign-off's worst slack of each mode and corner, in ns (shift's setup
column includes the recovery from ``trst_n``):

==========  ==============  ==============  ==============  ==============  ==============  ==============
Mode        setup, slow     hold, slow      setup, typical  hold, typical   setup, fast     hold, fast
==========  ==============  ==============  ==============  ==============  ==============  ==============
func        -2.144          -0.438          +1.627          -0.254          +2.807          -0.208
shift       +0.530          -0.596          +1.603          -0.379          +2.206          -0.247
powerdown   -0.563          -0.438          +1.801          -0.254          +2.947          -0.146
==========  ==============  ==============  ==============  ==============  ==============  ==============

The worst paths: functional setup from port 2's ``u_tx_merge.step[0]`` to
``phase[1]``; powerdown setup from ``u_ahb_slave.bus_addr[8]`` to
``hrdata[16]``; functional hold at slow from scheduler 2's
``prepare_index[0]`` into the scan input of ``u_config_sync.time_incr_ns[4]``,
at fast from scheduler 2's ``gate[28]`` into ``u_datapath.gate_west[130]``;
shift hold from ``u_registers.admin_incr_ns[24]`` to
``u_config_sync.time_incr_ns[24]``, and a shift output hold of -0.0016 ns at
``ahb_hreadyout`` at fast. The shift recovery from ``trst_n``, -1.031 ns in
route15, is met: the ECO's shift step read +0.267 ns at its start, before
any repair of its own, so the reset trees' sizing (``b85417b``) met it. Hold
is worse than in
route15 (-0.438 against -0.251 ns at slow); the ECO's hold repairs, which
would have met it, were dropped with their rounds.

Supply drop
-----------

Static drop at the workload's peak power, typical corner, with ideal sources
at the 16 taps of ``signoff/davao_tas_power.toml`` (black squares), drawn by
``scripts/ir_map.py`` from the sign-off's voltage files. The limit is 1.6% of
1.2 V (19.2 mV) at peak power, the specification's 2% at 1.25 times it.

========  =========  =================================================================
Net       Worst      Where
========  =========  =================================================================
VDD_AON   12.0 mV    1.000%, the input buffer ``input9377`` at (5128.8, 11.2) um, the east end of the south strip
VSS       10.5 mV    0.872%, a clock leaf buffer at (923.3, 257.4) um in the always-on region
VDD_SW    5.5 mV     0.461%, a datapath clock buffer at (2811.1, 472.0) um
========  =========  =================================================================

.. image:: route17_ir_VDD_AON.png

.. image:: route17_ir_VSS.png

.. image:: route17_ir_VDD_SW.png

Own checks and views
--------------------

Every own check passed on the final netlist and database: four-state
simulation (2,118 samples), the power cycle, scan shift through the 8 chains
(longest 2,750) and ``SCAN_ALL`` (18,457 shifts), memory BIST on all 14
macros (``MBIST_STATUS`` 0x5), the measurements (61.7% utilization, 86.1% of
flops behind clock gates), the pin order (330 pins), TopMetal2 spacing (no
TopMetal2 shape) and the Liberty arcs (every setup, hold and latest
clock-to-output arc within 10 ps at slow, typical and fast). ``make views``
wrote the GDS, the abstract, Liberty and SPEF at each corner, the netlist, the
SDC of each mode and the UPF.

What stays open
---------------

Setup in port 2's merge and in the AHB read path at powerdown, hold in every
mode, 28 slews at slow and the mutants. Hold and the slews are what the ECO
repairs when a round is kept; the merge's setup is lost between global and
detailed routing, beside the densest spot of the layout.
