# Davao-TAS ECO last clock step: slow clock groups and late macro reads

# After the setup rounds, two clock repairs that sizing cannot make: a
# buffer for each group of sinks on a clock net with a pin still over
# 0.10 ns of slew at slow (macro clock pins left out, since a later macro
# clock costs its reads), and a buffer ahead of the clock pins of registers
# that a macro read misses setup into. Kept on its own figures.
source $::env(FLOW_DIR)/eco_steps.tcl
file delete $::env(ECO_RESULTS)/eco_last.odb
set bound 0.10

eco_load $::env(ECO_RESULTS)/5_route.odb
read_mode [list $::env(RESULTS_DIR)/5_route.sdc $::env(DAVAO_CONSTRAINTS)/davao_tas_func.sdc] $::env(ECO_RESULTS)/eco_current.spef
set start [summary last_start]
set clock_start [llength [slow_clock_sinks $bound 0]]
puts "ECO last_start: $clock_start clock nets with sinks over [format %.2f $bound] ns of slew"
step_time "last load"

record_design
remove_fillers
global_route -start_incremental
set changed [delay_macro_captures last]
incr changed [split_clock_groups last $bound]
summary last_repaired
step_time "last repair"

if {$changed == 0} {
  puts "ECO last: no cell changed, nothing to route"
  exit
}

place_changed
step_time "last placement"

reroute last
set after [finish_step last]
set clock_after [llength [slow_clock_sinks $bound 0]]
puts "ECO after_last: $clock_after clock nets with sinks over [format %.2f $bound] ns of slew"

# Keep the step if setup WNS gained 5 ps or the slow clock nets fell, with
# neither worse: setup WNS at most 5 ps and hold WNS at most 10 ps worse
# where they miss (the hold bound of the shift and electrical steps), setup
# TNS no worse, no more slow clock nets and no more pins over a limit
lassign $start setup_start tns_start hold_start drv_start
lassign $after setup tns hold drv
set no_worse [expr {min($setup, 0.0) >= min($setup_start, 0.0) - 0.005 &&
  min($tns, 0.0) >= min($tns_start, 0.0) - 0.01 &&
  min($hold, 0.0) >= min($hold_start, 0.0) - 0.010 &&
  $clock_after <= $clock_start && $drv <= $drv_start}]
set gained [expr {$setup > $setup_start + 0.005 || $clock_after < $clock_start}]
if {$no_worse && $gained} {
  keep_result last $after
  puts "ECO last: kept"
} else {
  puts "ECO last: dropped; the database of the step before stands"
}
