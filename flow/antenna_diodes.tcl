# Davao-TAS antenna diodes

# repair_antennas legalizes its diodes itself, outside the domains' groups,
# and failed beside the exclusive regions (DPL-0036, run route3). Each diode
# here joins the group of the cell whose gate it protects and is legalized by
# the domain-aware wrapper of detailed_placement, with every other cell held.
source $::env(FLOW_DIR)/domain_cells.tcl

# Read the gate pins that break a rule from an antenna report
proc antenna_pins {report} {
  set pins {}
  set pin ""
  set fh [open $report]
  while {[gets $fh line] >= 0} {
    if {[regexp {^Net: } $line]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [string match *VIOLATED* $line]} {
      dict set pins $pin 1
    }
  }
  close $fh
  return [dict keys $pins]
}

proc insert_antenna_diodes {report round} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  check_antennas -report_file $report
  set pins [antenna_pins $report]

  global_route -start_incremental

  # Hold every placed cell where it stands
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }

  # Add one diode at each gate, in the gate's group
  set added 0
  foreach pin $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 959 "Antenna diodes: no cell for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    set diode [odb::dbInst_create $block $master "antenna_diode_${round}_$added"]
    [$diode findITerm A] connect $net
    $diode setLocation {*}[$inst getLocation]
    $diode setPlacementStatus PLACED
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      $group addInst $diode
    }
    incr added
  }
  puts "Antenna diodes: round $round, $added diodes at the gates of [llength $pins] pins"

  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  return $added
}
