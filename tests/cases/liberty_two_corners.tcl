# Fast view written with two corners loaded

# Read both corners' libraries, the final database and both corners' SPEF
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    regsub {^.*/(sg13g2_stdcell_[^/]*\.lib)$} $lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/\\1 lib
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEW_ODB)

# Read the functional constraints without their driving cells, as make views does
set clock_tree_built 1
rename set_driving_cell functional_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(DAVAO_CONSTRAINTS)/davao_tas_func.sdc
rename set_driving_cell {}
rename functional_driving_cell set_driving_cell
foreach corner {slow fast} {
  read_spef -corner $corner $::env(VIEWS)/davao_tas_$corner.spef
}

# Write the fast view as make views would, but from this session
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene fast -library_name davao_tas_fast $::env(TWO_CORNER_LIB)
puts "liberty_two_corners: wrote $::env(TWO_CORNER_LIB)"
