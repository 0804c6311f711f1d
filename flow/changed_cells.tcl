# Davao-TAS cells that a repair changed, and their legalization alone

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Record every cell's master, location and orientation
proc record_cells {} {
  set ::eco_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::eco_cells [$inst getName] [cell_state $inst]
  }
}

proc changed_cell {inst} {
  set name [$inst getName]
  return [expr {![dict exists $::eco_cells $name] || [dict get $::eco_cells $name] ne [cell_state $inst]}]
}

# Place the new and resized cells, every other cell held where it stands
proc place_changed {} {
  source $::env(FLOW_DIR)/domain_cells.tcl
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![changed_cell $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
