# Davao-TAS ECO steps

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/changed_cells.tcl

# Load a routed database with the libraries of both corners
# Extraction rewrites every wire as long paths that turn, and drops the
# router's patches. The detailed router misreads such paths as diagonal
# (DRT-1010, runs eco1 and eco3), and route7 lost its patches. A session that
# routes therefore extracts only after it has written its database, and the
# next step reads that database, whose wires are still the router's own.
proc eco_load {odb} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $odb
  source $::env(FLOW_DIR)/set_rc.tcl
  define_process_corner -ext_model_index 0 X
  set ::clock_tree_built 1
}

# Print the time of the step just ended
set ::eco_clock [clock seconds]
proc step_time {label} {
  set now [clock seconds]
  puts "ECO $label: [expr {$now - $::eco_clock}] s"
  set ::eco_clock $now
}

# Read extracted parasitics at each corner, with the capacitance unit
# scaled as the sign-off scales it (flow/set_rc.tcl)
proc read_corner_spefs {spef} {
  dict for {corner scale} $::corner_cap_scale {
    set scaled [file rootname $spef]_$corner.spef
    set in [open $spef]
    set out [open $scaled w]
    set found 0
    while {[gets $in line] >= 0} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        puts $out "*C_UNIT [expr {$value * $scale}] $unit"
        set found 1
        break
      }
      puts $out $line
    }
    if {!$found} {
      utl::error FLW 960 "ECO: $spef has no C_UNIT line"
    }
    fcopy $in $out
    close $in
    close $out
    read_spef -corner $corner $scaled
    file delete $scaled
  }
}

# Read a mode's constraints against extracted parasitics
# The port budgets take the register nearest the mean clock arrival as their
# reference pin when the constraints are read, so the parasitics go in first.
# Read after the constraints alone, the pin is chosen on wires with no
# parasitics and the ECO's input hold can differ from the sign-off's. The
# parasitics are read again after the constraints, because a load set after
# them is timed wrongly until they are.
proc read_mode {sdcs spef} {
  read_corner_spefs $spef
  foreach sdc $sdcs {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  read_corner_spefs $spef
}

# Parasitics from the routed wires
proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_RESULTS)/$name.spef
  file delete $::env(DESIGN_NAME).totCap
  read_corner_spefs $::env(ECO_RESULTS)/$name.spef
}

# Print and return setup WNS, TNS, hold WNS and the design-rule count
proc summary {label} {
  set setup [worst_slack -max]
  set tns [total_negative_slack -max]
  set hold [worst_slack -min]
  puts "ECO $label: setup WNS [format %.3f $setup] ns, TNS [format %.1f $tns] ns;\
    hold WNS [format %.3f $hold] ns"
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
  return [list $setup $tns $hold $count]
}

proc antenna_count {label} {
  set nets [check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas_$label.log]
  puts "ECO $label: $nets nets over the antenna rule"
  return $nets
}

# Make a step's database, parasitics and figures the ones the next step reads
proc keep_result {label figures} {
  if {[file exists $::env(ECO_RESULTS)/eco_$label.odb]} {
    file copy -force $::env(ECO_RESULTS)/eco_$label.odb $::env(ECO_RESULTS)/5_route.odb
  }
  file copy -force $::env(ECO_RESULTS)/eco_$label.spef $::env(ECO_RESULTS)/eco_current.spef
  set fh [open $::env(ECO_RESULTS)/eco_current.figures w]
  puts $fh [list $label {*}$figures]
  close $fh
}

# Record every cell and every net's pins, to find what a repair changed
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

proc record_design {} {
  record_cells
  set ::eco_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set ::eco_nets [$net getName] [net_pins $net]
    }
  }
}

# Route again the nets whose pins changed or whose cells moved or changed
# size, and fill
# The detailed router keeps the wires of every other net in its first passes,
# and later rips up only nets near its own violations.
proc reroute {label} {
  set block [ord::get_db_block]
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
  puts "ECO $label: $cells cells added, resized or moved; wires of $unrouted nets removed"

  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(ECO_REPORTS)/eco_congestion_$label.rpt
  step_time "$label global route"

  set report $::env(ECO_REPORTS)/eco_route_drc_$label.rpt
  file delete $report
  detailed_route -output_drc $report -verbose 1 -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
  set violations 0
  if {[file exists $report]} {
    set fh [open $report]
    while {[gets $fh line] >= 0} {
      if {[string match "violation type:*" $line]} {
        incr violations
      }
    }
    close $fh
  }
  puts "ECO $label: $violations routing violations"
  step_time "$label detailed route"

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}

# Write the database ahead of extraction, then extract and report
proc finish_step {label} {
  orfs_write_db $::env(ECO_RESULTS)/eco_$label.odb
  extract eco_$label
  set figures [summary after_$label]
  lappend figures [antenna_count after_$label]
  step_time "$label extraction and checks"
  return $figures
}

# Size up, one drive step a pass, the driver of every net that a pin over
# the slew or capacitance limit is on, within the driver's own cell family;
# then buffer, once, the output of each driver still over a limit whose
# family has no larger size
proc drivers_over_limits {report} {
  report_check_types -max_slew -max_capacitance -violators > $report
  set drivers {}
  set fh [open $report]
  while {[gets $fh line] >= 0} {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
      continue
    }
    # By exact name: a pattern with escaped brackets misses the macros' pins
    # (route18's u_datapath.g_port[2].u_preempt_buffer.u_macro/A_ADDR[0])
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      utl::warn FLW 962 "ECO: pin $name over a limit not found"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    # Clock nets keep the tree's balance. The database net comes from the
    # timer's, since a lookup by name misses names with brackets (route20's
    # u_datapath.g_port[2].express_write_enable)
    set dbnet [sta::sta_to_db_net $net]
    if {$dbnet eq "NULL" || [$dbnet getSigType] eq "CLOCK"} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set dbinst [sta::sta_to_db_inst $cell]
      if {$dbinst ne "NULL" && ![$dbinst isFixed] && ![$dbinst isDoNotTouch]} {
        dict set drivers [get_full_name $cell] [list $cell $dbinst]
      }
    }
  }
  close $fh
  return $drivers
}

proc next_drive {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> family drive]} {
    return ""
  }
  set dont_use [split $::env(DONT_USE_CELLS)]
  set next ""
  foreach cell [get_lib_cells -quiet ${family}_*] {
    set cell_name [get_name $cell]
    if {![regexp "^[string map {. \\.} $family]_(\[0-9\]+)\$" $cell_name -> size] || $size <= $drive ||
        [lsearch -exact $dont_use $cell_name] >= 0} {
      continue
    }
    if {$next eq "" || $size < $next_size} {
      set next $cell_name
      set next_size $size
    }
  }
  return $next
}

proc size_drivers {label} {
  set total 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set drivers [drivers_over_limits $::env(ECO_REPORTS)/eco_${label}_drivers_$pass.drv]
    set sized 0
    dict for {name driver} $drivers {
      lassign $driver cell dbinst
      set next [next_drive [[$dbinst getMaster] getName]]
      if {$next ne ""} {
        replace_cell $cell [lindex [get_lib_cells $next] 0]
        incr sized
      }
    }
    puts "ECO $label: pass $pass, [dict size $drivers] drivers of nets over a limit, $sized sized up"
    incr total $sized
    if {$sized == 0} {
      break
    }
  }

  # The kit has one size of most complex gates (sg13g2_o21ai_1,
  # sg13g2_a22oi_1). A buffer beside such a driver takes its loads, and the
  # wire between the two is too short to need an estimate. Until routed,
  # the driver's net keeps its extracted wires with the buffer's input on
  # it, so the timer sees the old load there, and a second buffer would only
  # lengthen the chain: each driver gets one in a round.
  set buffered 0
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {name driver} [drivers_over_limits $::env(ECO_REPORTS)/eco_${label}_drivers_left.drv] {
    lassign $driver cell dbinst
    set master [[$dbinst getMaster] getName]
    if {[next_drive $master] ne "" || [string match sg13g2_buf_* $master]} {
      continue
    }
    lassign [$dbinst getLocation] x y
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      incr buffered
      insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name eco_${label}_drv_$buffered -net_name eco_${label}_drv_${buffered}_net
    }
  }
  puts "ECO $label: $buffered outputs of single-size drivers buffered"
  return [expr {$total + $buffered}]
}
