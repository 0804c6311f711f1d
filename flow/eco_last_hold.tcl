# Davao-TAS ECO hold step after the last clock step

# The last clock step repairs hold before it routes, on estimated wires of
# its new clock and data nets; after routing, the extracted wires can leave
# hold short again (route24: +0.021 ns before routing, -0.017 ns after, at
# the scan inputs of g_scheduler[3]'s target registers, whose clock gate the
# step had moved behind a new buffer). Where the last clock step passed its
# rule in all but hold, it leaves its start figures in eco_last_hold.start,
# and this step repairs hold on its routed database, with the extracted
# parasitics of every net that the repair does not touch, routes the
# changed nets and judges the result by the last clock step's rule against
# the figures before that step.
source $::env(FLOW_DIR)/eco_steps.tcl
file delete $::env(ECO_RESULTS)/eco_last_hold.odb
set marker $::env(ECO_RESULTS)/eco_last_hold.start
if {![file exists $marker]} {
  puts "ECO last_hold: the last clock step left no hold to repair"
  exit
}
set fh [open $marker]
lassign [read $fh] start clock_start holds_start
close $fh
file delete $marker
set bound 0.10

eco_load $::env(ECO_RESULTS)/eco_last.odb
read_mode [list $::env(RESULTS_DIR)/5_route.sdc $::env(DAVAO_CONSTRAINTS)/davao_tas_func.sdc] $::env(ECO_RESULTS)/eco_last.spef
summary last_hold_start
step_time "last_hold load"

record_design
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 0.03 -setup_margin 0.3
summary last_hold_repaired
step_time "last_hold repair"
place_changed
step_time "last_hold placement"

reroute last_hold
set after [finish_step last_hold]
set clock_after [llength [slow_clock_sinks $bound 0]]
puts "ECO after_last_hold: $clock_after clock nets with sinks over [format %.2f $bound] ns of slew"

lassign [judge_last last_hold $start $clock_start $after $clock_after $holds_start] verdict
if {$verdict eq "keep"} {
  keep_result last_hold $after
  puts "ECO last_hold: kept, with the last clock step"
} else {
  puts "ECO last_hold: dropped ($verdict); the database before the last clock step stands"
}
