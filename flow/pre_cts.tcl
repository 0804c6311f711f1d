# Davao-TAS clock tree set-up

source $::env(FLOW_DIR)/domain_cells.tcl
source $::env(FLOW_DIR)/strip_clock.tcl
source $::env(FLOW_DIR)/clock_roots.tcl

buffer_clock_roots
split_clock_gates

# Hold the test muxes, root and datapath clock gates and every other
# always-on clock gate where placement put them
# The tree builder moves a clock gate towards its sinks, which took the
# datapath gates 2.9 mm east, away from the clock pins and the registers that
# drive their enables.
set locked 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match u_clock_control.* $name] || ([string match sg13g2_slgcp* $master] && ![string match u_datapath.* $name])} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
puts "Clock tree: $locked clock control cells and always-on clock gates locked"

# Estimate clock wires on Metal5, where global routing puts them
set_wire_rc -clock -layer Metal5

# Keep the strip registers out of the tree; post_cts.tcl gives them chains
# along their strips
detach_strip_clocks
