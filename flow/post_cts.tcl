# Davao-TAS timing repair after the clock tree

# Hang the strip registers on their chains
attach_strip_clocks

# Clock the buffer macros ahead of their interface registers
source $::env(FLOW_DIR)/macro_clock.tcl

# Read the constraints again with the tree built, so that the port budgets
# count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(DAVAO_CONSTRAINTS)/davao_tas_func.sdc

# Feed the datapath gates from their root buffers, and take out the delay
# that the always-on registers then no longer need
source $::env(FLOW_DIR)/clock_balance.tcl
set datapath_before [datapath_arrivals]
feed_datapath_gates
trim_delay_chains $datapath_before

# Keep every clock buffer within the fanout limit
source $::env(FLOW_DIR)/clock_fanout.tcl
split_clock_fanout

# Bring the trees, the TAP branch and the strip chains to one arrival
balance_clocks
estimate_parasitics -placement
report_clock_latency -digits 3

# Repair the nets that case analysis holds constant once more
# The copies of the split clock gates join the test enable nets after the
# placement repair, and in run route10 the enables of the 14 read gate copies
# carried 3.53 ns of slew.
source $::env(DAVAO_CONSTRAINTS)/davao_tas_control.sdc
unset_case_analysis $test_mode_pin
unset_case_analysis $scan_enable_pin
repair_design -verbose -max_wire_length 600 -match_cell_footprint -slew_margin 15 -cap_margin 15
read_sdc $::env(DAVAO_CONSTRAINTS)/davao_tas_func.sdc

# Setup first, without the repair's buffer chains, then hold
source $::env(FLOW_DIR)/buffer_chains.tcl
repair_setup_unchained
repair_timing_helper -hold

source $::env(FLOW_DIR)/domain_cells.tcl
detailed_placement
check_placement -verbose
