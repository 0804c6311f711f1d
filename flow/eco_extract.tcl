# Davao-TAS ECO starting point

source $::env(FLOW_DIR)/eco_steps.tcl

eco_load $::env(RESULTS_DIR)/5_route.odb
read_sdc $::env(RESULTS_DIR)/5_route.sdc
read_sdc $::env(DAVAO_CONSTRAINTS)/davao_tas_func.sdc
set_propagated_clock [all_clocks]

# Start the rounds from a copy of the routed database
file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(ECO_RESULTS)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(ECO_RESULTS)/5_route.sdc
file delete $::env(ECO_RESULTS)/eco_shift.odb

extract eco_before
set figures [summary before]
lappend figures [antenna_count before]
keep_result before $figures
step_time "before extraction and checks"
