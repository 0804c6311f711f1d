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

# Put one diode on the net of each gate pin given (dbITerms), at the point
# given (database units, lower left) or, where that is empty, at the gate's
# cell, in the group of that cell; legalize the diodes with every other cell
# held, and route their nets again on the global routes
proc place_diodes {iterms points round} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]

  global_route -start_incremental

  # Hold every placed cell where it stands
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }

  set added 0
  foreach iterm $iterms point $points {
    set inst [$iterm getInst]
    set diode [odb::dbInst_create $block $master "antenna_diode_${round}_$added"]
    [$diode findITerm A] connect [$iterm getNet]
    if {$point eq ""} {
      set point [$inst getLocation]
    }
    $diode setLocation {*}$point
    $diode setPlacementStatus PLACED
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      $group addInst $diode
    }
    incr added
  }

  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  return $added
}

proc insert_antenna_diodes {report round} {
  set block [ord::get_db_block]
  check_antennas -report_file $report
  set iterms {}
  foreach pin [antenna_pins $report] {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 959 "Antenna diodes: no cell for pin $pin"
    }
    lappend iterms [$inst findITerm [string range $pin [expr {$split + 1}] end]]
  }
  set added [place_diodes $iterms {} $round]
  puts "Antenna diodes: round $round, $added diodes at the gates of [llength $iterms] pins"
  return $added
}

# Diodes beside every signal input of a macro and beside every gate input
# that a macro output drives, whatever the wires
# check_antennas does not see the metal and gates inside a macro, and counts
# a driver's diffusion, a macro output's among them, on every layer of the
# net, while a diffusion protects a gate only once a metal joins them. On
# the GDS of a build of commit 777db54, with both counted, four macro
# address inputs stood at cumulative ratios of 232 to 278 on Metal3 and
# Metal4 against 200, none of them on check_antennas' list.
# A diode counts as beside its pin within 50 um of it: the legalizer put
# them 1.4 to 34 um from their pins (median 15 um) on run route24's
# placement, and 50 um of wire at the minimum width of 0.2 um is a ratio of
# 50 on the smallest macro input gate (0.20 um2). A macro pin's diode starts
# just outside the pin-side halo of 8 um (flow/macros.tcl).
set ::macro_diode_reach 50.0
set ::macro_diode_gap 9.0

proc is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

# Gate pins that want a diode beside them: macro inputs and the inputs that
# macro outputs drive, on signal and clock nets
proc macro_diode_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend pins $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock] && ![is_diode [$load getInst]]} {
            lappend pins $load
          }
        }
      }
    }
  }
  return $pins
}

# Whether a diode on the pin's net stands within reach of the pin
proc has_diode_beside {iterm} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {$::macro_diode_reach * $units}]
  lassign [iterm_centre $iterm] x y
  foreach other [[$iterm getNet] getITerms] {
    if {![is_diode [$other getInst]]} {
      continue
    }
    set box [[$other getInst] getBBox]
    set dx [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$dx + $dy <= $reach} {
      return 1
    }
  }
  return 0
}

# Where a diode for the pin starts before legalizing: for a macro pin, just
# outside the halo on the macro's edge nearest the pin; for a gate, at its cell
proc macro_diode_point {iterm} {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    return {}
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set gap [expr {round($::macro_diode_gap * $units)}]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [iterm_centre $iterm] x y
  set box [$inst getBBox]
  set edges [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap - $width}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap - $height}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
  return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}

# Pins that macro_diode_pins names and that have no diode beside them
proc pins_without_diode {} {
  set missing {}
  foreach iterm [macro_diode_pins] {
    if {![has_diode_beside $iterm]} {
      lappend missing $iterm
    }
  }
  return $missing
}

# Add the diodes that pins_without_diode asks for
proc insert_macro_diodes {round} {
  set iterms [pins_without_diode]
  set points [lmap iterm $iterms {macro_diode_point $iterm}]
  set added [place_diodes $iterms $points $round]
  puts "Antenna diodes: $round, $added diodes added beside macro inputs and gates that macros drive,\
    [llength [macro_diode_pins]] such pins, [llength [pins_without_diode]] without a diode"
  return $added
}
