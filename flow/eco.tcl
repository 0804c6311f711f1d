# Davao-TAS repair on the routed database (ECO)
#
# Reads the base flow's routed database, extracts its wires, repairs design
# rules and then setup and hold against the extracted parasitics, places the
# new and resized cells with every other cell held, and routes again the nets
# whose pins changed. The result is written as the routed database of the
# flow variant ECO_VARIANT, which the flow's finishing steps take on.
#
# Environment: RESULTS_DIR (the base results), ECO_RESULTS, ECO_REPORTS,
# DAVAO_CONSTRAINTS, FLOW_DIR and the flow's variables.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(DAVAO_CONSTRAINTS)/davao_tas_func.sdc
set_propagated_clock [all_clocks]

# Parasitics from the routed wires
proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_RESULTS)/$name.spef
  file delete $::env(DESIGN_NAME).totCap
  read_spef $::env(ECO_RESULTS)/$name.spef
}

proc summary {label} {
  puts "ECO $label: setup WNS [format %.3f [worst_slack -max]] ns, TNS [format %.1f [total_negative_slack -max]] ns;\
    hold WNS [format %.3f [worst_slack -min]] ns"
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(ECO_REPORTS)/eco_$label.drv
  set count 0
  set fh [open $::env(ECO_REPORTS)/eco_$label.drv]
  while {[gets $fh line] >= 0} {
    if {[regexp {\(VIOLATED\)} $line]} {
      incr count
    }
  }
  close $fh
  puts "ECO $label: $count design rule violations"
}

extract eco_before
summary before

# Record every cell, to find what the repair changed
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers

# Design rules, then setup, then hold, against the extracted wires
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
summary repaired

# Place the new and resized cells, every other cell held where it stands
source $::env(FLOW_DIR)/domain_cells.tcl
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] &&
      [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Route every signal net again from new global routes
# Routing only the changed nets stopped on run route3: the detailed router
# refused wires of the routed database as it read them back (DRT-1010,
# non-orthogonal Metal2 segments on nets that the repair had not touched).
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed_cells
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "ECO: $changed_cells cells added, resized or moved; wires of $unrouted nets removed"

pin_access
global_route -congestion_report_file $::env(ECO_REPORTS)/eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1

# Fill, supplies, and the timing of the result
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
extract eco_after
summary after

orfs_write_db $::env(ECO_RESULTS)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(ECO_RESULTS)/5_route.sdc
