# Hand-off views of one corner

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)

# Read this corner's libraries and the final database
# The standard cells' Liberty comes from the kit: the flow platform's copy is
# an older revision (0.1.3 against the kit's 0.1.4), which times port paths
# up to 0.15 ns faster at the slow corner.
puts "views: $corner corner, [file tail $::env(VIEW_ODB)]"
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  regsub {^.*/(sg13g2_stdcell_[^/]*\.lib)$} $lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/\\1 lib
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# Read the functional constraints as the sign-off does, after the tree, but
# without their driving cells
# write_timing_model sets the loads and derates aside but keeps the driving
# cells, so the delay of sg13g2_buf_4 into each clock pin would be in every
# arc, and the chip's timer adds its own driver's delay into the pin on top.
set clock_tree_built 1
rename set_driving_cell functional_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(DAVAO_CONSTRAINTS)/davao_tas_func.sdc
rename set_driving_cell {}
rename functional_driving_cell set_driving_cell
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract this corner's parasitics
# The kit supports one OpenRCX rule set, the nominal one. Slow and fast scale
# it by the median ratio of the kit's max and min rule sets to their nominal
# set: resistance 1.17 and 0.83, capacitance 1.11 and 0.89.
set scale [dict get {slow {1.17 1.11} typ {1.0 1.0} fast {0.83 0.89}} $corner]
lassign $scale res_factor cap_factor
extract_parasitics -ext_model_file $::env(RCX_RULES)
if {$corner ne "typ"} {
  adjust_rc -res_factor $res_factor -cc_factor $cap_factor -gndc_factor $cap_factor
}
write_spef $views/davao_tas_$corner.spef
read_spef $views/davao_tas_$corner.spef
puts "views: wrote davao_tas_$corner.spef (resistance x$res_factor, capacitance x$cap_factor)"

# Write the timing model
# Only this corner is loaded: with several, the model's clock-to-output arcs
# take the worst corner's arrival.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name davao_tas_$corner $views/davao_tas_$corner.lib
puts "views: wrote davao_tas_$corner.lib"

# Write the abstract and the netlist once, from the slow session
# The netlist keeps the antenna diodes, which the flow's 6_final.v leaves out.
# The SPEF names them, and a timer that reads it with a netlist without them
# loses their pin capacitance and every wire segment that ends at one.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/davao_tas.lef
  puts "views: wrote davao_tas.lef"

  set fillers {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "CORE_SPACER"} {
        lappend fillers [$master getName]
      }
    }
  }
  write_verilog -remove_cells $fillers $views/davao_tas.v
  set diodes [llength [get_cells -quiet -filter "ref_name == sg13g2_antennanp" *]]
  puts "views: wrote davao_tas.v with $diodes antenna diodes"
}
