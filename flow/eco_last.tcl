# Davao-TAS ECO last clock step: slow clock groups and late macro reads

# After the setup rounds, two clock repairs that sizing cannot make: a
# buffer for each group of sinks on a clock net with a pin still over
# 0.10 ns of slew at slow (macro clock pins left out, since a later macro
# clock costs its reads), and a buffer ahead of the clock pins of registers
# that a macro read misses setup into, then hold repair where these later
# clocks leave it short. Kept on its own figures.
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
# The later clocks shorten hold into the registers they feed: route22's step
# read hold -0.008 ns after routing against +0.018 ns before. Repair hold to
# a margin, never on a path left with under 0.3 ns of setup slack.
if {$changed > 0} {
  repair_timing -hold -hold_margin 0.02 -setup_margin 0.3
  summary last_hold
}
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
# neither worse: setup WNS at most 5 ps worse where it misses, setup TNS no
# worse, no more slow clock nets and no more pins over a limit, and no hold
# miss that the database before it did not have. Where this session's hold
# figure, with both corners loaded, shows such a miss, hold is timed again in
# each mode and corner with one corner a session, as the sign-off times it,
# on the step's database and on the one before it, and those figures decide.
lassign $start setup_start tns_start hold_start drv_start
lassign $after setup tns hold drv
set no_worse [expr {min($setup, 0.0) >= min($setup_start, 0.0) - 0.005 &&
  min($tns, 0.0) >= min($tns_start, 0.0) - 0.01 &&
  $clock_after <= $clock_start && $drv <= $drv_start}]
set gained [expr {$setup > $setup_start + 0.005 || $clock_after < $clock_start}]
set hold_met [hold_kept $hold_start $hold]
if {$no_worse && $gained && !$hold_met} {
  puts "ECO last: hold WNS [format %.3f $hold] ns against [format %.3f $hold_start] ns at the start\
    with both corners loaded; timed again with one corner a session"
  step_time "last judged"
  set holds_start [corner_holds last_start $::env(ECO_RESULTS)/5_route.odb $::env(ECO_RESULTS)/eco_current.spef]
  set holds [corner_holds last $::env(ECO_RESULTS)/eco_last.odb $::env(ECO_RESULTS)/eco_last.spef]
  set hold_met [expr {[llength $holds_start] > 0 && [llength $holds] > 0}]
  dict for {key value} $holds {
    if {![dict exists $holds_start $key] || ![hold_kept [dict get $holds_start $key] $value]} {
      set hold_met 0
    }
  }
  step_time "last hold by corner"
}
if {$no_worse && $gained && $hold_met} {
  keep_result last $after
  puts "ECO last: kept"
} else {
  puts "ECO last: dropped; the database of the step before stands"
}
