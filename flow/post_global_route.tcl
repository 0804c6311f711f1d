# Davao-TAS after global routing

# Route every net afresh, then repair on those routes while it gains
# The stage's repair legalizes the whole design after it and routes the
# moved nets incrementally around the finished routes. In run route16 its
# own figures ended at -0.170 ns, but the design read -1.843 ns once routed
# so: the merge nets of port 0 went round the crowd, one sg13g2_inv_1 net
# from 0.083 pF on placement estimates to 0.28 pF. A fresh global route of
# the same database read -0.823 ns and hold -0.181 ns, with that net at
# 0.197 pF. On that route a second repair, with only its new and resized
# cells legalized, read -0.046 ns and hold +0.001 ns, both by its own figures
# and after its incremental route (trial grt2, on route16's database).
# Calls end once one gains less than 10 ps of setup or hold. Each call
# repairs slew, capacitance and fanout first, with the margins of the other
# stages, since timing repair alone left slews of up to 2.71 ns against
# 2.51 ns and a fanout of 10 in the same trial.
source $::env(FLOW_DIR)/changed_cells.tcl

proc route_figures {label} {
  set figures [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
  lassign $figures setup tns hold
  puts [format "Global route: %s: setup WNS %.3f ns, TNS %.1f ns; hold WNS %.3f ns" $label $setup $tns $hold]
  return $figures
}

route_figures "after the stage's repair"

# Take out the buffer chains of the stage's repair before the fresh route
# (flow/buffer_chains.tcl); the repair calls below size what they leave.
source $::env(FLOW_DIR)/buffer_chains.tcl
remove_buffer_chains
global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_fresh.rpt
estimate_parasitics -global_routing
set figures [route_figures "fresh route"]

for {set call 1} {$call <= 3} {incr call} {
  lassign $figures setup_before tns_before hold_before
  if {$setup_before >= 0.0 && $hold_before >= 0.0} {
    break
  }
  record_cells
  repair_design -slew_margin 15 -cap_margin 15
  repair_setup_unchained
  repair_timing_helper -hold
  global_route -start_incremental
  place_changed
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_$call.rpt
  estimate_parasitics -global_routing
  set figures [route_figures "repair call $call, routed"]
  lassign $figures setup tns hold
  if {$setup < $setup_before + 0.01 && $hold < $hold_before + 0.01} {
    break
  }
}
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Put diodes beside every macro input and every gate that a macro output
# drives, then at the gates that break an antenna rule, in two rounds
source $::env(FLOW_DIR)/antenna_diodes.tcl
insert_macro_diodes macro
insert_antenna_diodes $::env(REPORTS_DIR)/grt_antennas_1.log 1
insert_antenna_diodes $::env(REPORTS_DIR)/grt_antennas_2.log 2
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Write the guides again, with the diodes' pins
write_guides $::env(RESULTS_DIR)/route.guide
