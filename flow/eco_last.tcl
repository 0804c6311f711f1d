# Davao-TAS ECO last clock step: slow clock groups and late macro reads

# After the setup rounds, repairs that sizing cannot make: hold delays
# taken off paths that miss setup (hold repair puts them back on the
# branches that need them alone), a buffer for each group of sinks on a
# clock net with a pin still over 0.10 ns of slew at slow (macro clock pins
# left out, since a later macro clock costs its reads), and a buffer ahead
# of the clock pins of registers that a macro read misses setup into, then
# hold repair where these later clocks leave it short. Kept on its own
# figures; where only hold after routing stands in the way, the step after
# it (flow/eco_last_hold.tcl) repairs hold on the routed database.
source $::env(FLOW_DIR)/eco_steps.tcl
file delete $::env(ECO_RESULTS)/eco_last.odb $::env(ECO_RESULTS)/eco_last_hold.start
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
# In route24 a hold delay between g_scheduler[0]'s generation register and
# the buffer of its six loads held 0.685 ns of a path that missed setup by
# 0.133 ns, while only a scan input behind it needed the delay.
set changed [free_hold_delays last]
incr changed [delay_macro_captures last]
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

# Kept on the rule of judge_last (flow/eco_steps.tcl); where only hold stands
# in the way, the hold step after it starts from this step's database
lassign [judge_last last $start $clock_start $after $clock_after {}] verdict holds_start
if {$verdict eq "keep"} {
  keep_result last $after
  puts "ECO last: kept"
} elseif {$verdict eq "hold"} {
  # The start figures, for the hold step to judge its result against
  set fh [open $::env(ECO_RESULTS)/eco_last_hold.start w]
  puts $fh [list $start $clock_start $holds_start]
  close $fh
  puts "ECO last: hold short after routing; flow/eco_last_hold.tcl repairs it on the routed database"
} else {
  puts "ECO last: dropped; the database of the step before stands"
}
