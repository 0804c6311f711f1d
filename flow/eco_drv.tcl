# Davao-TAS ECO electrical step: drivers, macro outputs and clock leaves

# The setup rounds size drivers too, but a round is dropped whole when its
# setup sizing reads worse once routed, and its driver sizing goes with it:
# trial eco20t sized the inverter on port 2's express buffer enables and was
# dropped at -0.231 ns against -0.217 ns. This step repairs the pins over
# the slew and capacitance limits and the slow clock sinks alone, before the
# setup rounds, and is kept on its own figures.
source $::env(FLOW_DIR)/eco_steps.tcl
file delete $::env(ECO_RESULTS)/eco_drv.odb

eco_load $::env(ECO_RESULTS)/5_route.odb
read_mode [list $::env(RESULTS_DIR)/5_route.sdc $::env(DAVAO_CONSTRAINTS)/davao_tas_func.sdc] $::env(ECO_RESULTS)/eco_current.spef
set start [summary drv_start]
set clock_start [llength [slow_clock_sinks]]
puts "ECO drv_start: $clock_start clock nets with sinks over [format %.2f $::eco_clock_slew] ns of slew"
step_time "drv load"

record_design
remove_fillers
global_route -start_incremental
set changed [size_drivers drv]
incr changed [buffer_macro_outputs drv]
incr changed [split_clock_leaves drv]
summary drv_repaired
step_time "drv repair"

if {$changed == 0} {
  puts "ECO drv: no cell changed, nothing to route"
  exit
}

place_changed
step_time "drv placement"

reroute drv
set after [finish_step drv]
set clock_after [llength [slow_clock_sinks]]
puts "ECO after_drv: $clock_after clock nets with sinks over [format %.2f $::eco_clock_slew] ns of slew"

# Keep the step if it left fewer pins over a limit or fewer slow clock nets,
# with neither more of the other, setup WNS at most 25 ps and TNS at most
# 20% worse where they miss, as the shift step's bounds
# (flow/eco_check.tcl), and no hold miss that the database before it did
# not have; the setup rounds come after it
lassign $start setup_start tns_start hold_start drv_start
lassign $after setup tns hold drv
set fewer [expr {($drv < $drv_start && $clock_after <= $clock_start) ||
  ($clock_after < $clock_start && $drv <= $drv_start)}]
set setup_kept [expr {min($setup, 0.0) >= min($setup_start, 0.0) - 0.025 &&
  min($tns, 0.0) >= 1.2 * min($tns_start, 0.0) - 0.1}]
if {$fewer && $setup_kept && [hold_kept $hold_start $hold]} {
  keep_result drv $after
  puts "ECO drv: kept"
} else {
  puts "ECO drv: dropped; the database of the step before stands"
}
