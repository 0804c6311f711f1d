# Davao-TAS repair on the routed database (ECO)

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(DAVAO_CONSTRAINTS)/davao_tas_func.sdc
set_propagated_clock [all_clocks]

# Parasitics from the routed wires
define_process_corner -ext_model_index 0 X
proc extract {name} {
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

# Record every cell and every net's pins, to find what the repair changed
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc record_design {} {
  set block [ord::get_db_block]
  set ::eco_cells {}
  foreach inst [$block getInsts] {
    dict set ::eco_cells [$inst getName] [cell_state $inst]
  }
  set ::eco_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set ::eco_nets [$net getName] [net_pins $net]
    }
  }
}

proc changed_cell {inst} {
  set name [$inst getName]
  return [expr {![dict exists $::eco_cells $name] || [dict get $::eco_cells $name] ne [cell_state $inst]}]
}

# Repair, then place what the repair changed and route again along the guides
proc eco_round {round} {
  set block [ord::get_db_block]
  record_design
  remove_fillers
  global_route -start_incremental

  # Design rules, then setup, then hold, against the extracted wires
  repair_design
  repair_timing -setup -setup_margin 0.0 -skip_last_gasp
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  summary repaired_$round

  # Place the new and resized cells, every other cell held where it stands
  source $::env(FLOW_DIR)/domain_cells.tcl
  set held {}
  foreach inst [$block getInsts] {
    if {![changed_cell $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Take the wires off every net whose pins changed or whose cells moved or
  # changed size, for global routing to route them again
  set cells 0
  foreach inst [$block getInsts] {
    if {[changed_cell $inst]} {
      incr cells
    }
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $::eco_nets $name] || [dict get $::eco_nets $name] ne [net_pins $net]}]
    if {!$touched} {
      foreach iterm [$net getITerms] {
        if {[changed_cell [$iterm getInst]]} {
          set touched 1
          break
        }
      }
    }
    if {$touched && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "ECO round $round: $cells cells added, resized or moved; wires of $unrouted nets removed"

  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(ECO_REPORTS)/eco_congestion_$round.rpt

  # Take the wires off the other nets as well, keeping their guides, so that
  # the detailed router reads no wire of the routed database
  # Read back, routed wires of nets that the repair had not touched stopped
  # the router (DRT-1010, non-orthogonal wires that are not there, a known
  # fault of the router's reader; run eco3). Routed again along their own
  # guides, their timing stays close to the first routing.
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "ECO round $round: wires of $rerouted more nets removed, their guides kept"

  # Diodes at the gates whose nets break an antenna rule on the new guides
  # The ECO routes every net again, and in run route7 that left 87 nets over
  # the rule against 64 after the base routing, with no diode step between.
  source $::env(FLOW_DIR)/antenna_diodes.tcl
  insert_antenna_diodes $::env(ECO_REPORTS)/eco_antennas_$round.log eco$round
  detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc_$round.rpt -verbose 1 \
    -droute_end_iter 64

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  # Write the routed database ahead of extraction, which drops the router's
  # patches: run route7 lost them and failed the minimum-area rules
  orfs_write_db $::env(ECO_RESULTS)/5_route.odb
  extract eco_after_$round
  summary after_$round
}

eco_round 1

file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(ECO_RESULTS)/5_route.sdc
