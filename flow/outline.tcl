# Davao-TAS outline

source $::env(FLOW_DIR)/geometry.tcl

source $::env(FLOW_DIR)/keep_cells.tcl

# Hold the scan access cells through dead logic removal, since the chain
# heads drive nothing until the chains are stitched
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {\.u_buffer(_[0-9]+)?$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Add up the cells, counting each flop at its scan twin's area
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  # Leave out the buffers from logic mapping, which the floorplan removes
  if {[string match sg13g2_buf_* [$master getName]] && ![regexp {\.u_buffer(_[0-9]+)?$} [$inst getName]]} {
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set scan_twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {[string match sg13g2_df* [$master getName]] && $scan_twin ne "NULL"} {
    set area [expr {[microns [$scan_twin getWidth]] * [microns [$scan_twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Size the 5:1 core for the target utilization, but never below the
# rows of buffer macros and their channels beside the always-on region
set core_area [expr {($cell_area + $macro_area) / $::target_utilization}]
set width_min [expr {[datapath_width_min] + $::aon_width_max}]
lassign [master_size $::buffer_macro] macro_width macro_height
set height_min [expr {2 * ($macro_height + $::strip_height) + $::band_height_min}]
set width [expr {max($width_min, sqrt(5.0 * $core_area))}]
set height [expr {max($height_min, $core_area / $width)}]
puts [format "Outline: %.2f x %.2f um at %.0f%% for this netlist" $width $height [expr {100 * $::target_utilization}]]

# Snap to the placement sites
foreach lib [$db getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / $row_height) * $row_height}]

# Hold the core at the outline of the RTL freeze
# The closure changes grew the netlist by about 1%, and a core sized from it
# (5,921.28 x 1,186.92 um in run route8) broke the frozen die area. The
# frozen sizes are whole sites and rows already, and snapping them again can
# add a row through rounding.
set width $::frozen_core_width
set height $::frozen_core_height

set margin $::die_margin
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

puts [format "Outline: cells %.0f um2 with scan, macros %.0f um2" $cell_area $macro_area]
puts [format "Outline: minimum %.1f x %.1f um, core %.2f x %.2f um, utilization %.1f%%" \
  $width_min $height_min $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
