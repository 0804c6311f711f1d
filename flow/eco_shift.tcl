# Davao-TAS ECO repair in scan shift mode

# The shift constraints are read into a session of their own, because the
# functional ones leave input delays with a reference pin that OpenSTA can
# neither replace nor unset.
source $::env(FLOW_DIR)/eco_steps.tcl
file delete $::env(ECO_RESULTS)/eco_shift.odb

eco_load $::env(ECO_RESULTS)/5_route.odb
read_mode $::env(DAVAO_CONSTRAINTS)/davao_tas_shift.sdc $::env(ECO_RESULTS)/eco_current.spef
summary shift_start
step_time "shift load"

record_design
remove_fillers

# Add diodes at the gates that break an antenna rule on the present wires
source $::env(FLOW_DIR)/antenna_diodes.tcl
set diodes [insert_antenna_diodes $::env(ECO_REPORTS)/eco_antennas_start_shift.log eco_shift]
step_time "shift antenna diodes"

# Repair recovery and setup, then hold
# The recovery of trst_n at the TAP's falling-edge registers has half a tck
# period less its input budget, and only this mode times it. Setup is
# repaired by sizing and pin swaps alone, as in the functional rounds
# (flow/eco.tcl).
global_route -start_incremental
repair_timing -setup -setup_margin 0.0 -skip_last_gasp -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
summary shift_repaired
step_time "shift repair"

set changed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[changed_cell $inst]} {
    incr changed
  }
}
if {$changed == 0} {
  puts "ECO shift: no cell changed, nothing to route"
  exit
}

place_changed
step_time "shift placement"

reroute shift
finish_step shift
