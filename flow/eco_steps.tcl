# Davao-TAS ECO steps

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/changed_cells.tcl
source $::env(FLOW_DIR)/geometry.tcl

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

# A step leaves no hold miss that the database before it did not have: its
# hold WNS meets, or is no worse than at its start where that missed
proc hold_kept {start after} {
  return [expr {min($after, 0.0) >= min($start, 0.0)}]
}

# Hold WNS of a written database with its parasitics in each mode at the
# slow and the fast corner, each in a session of its own with one corner
# loaded, as the sign-off times them (flow/eco_hold.tcl), all six at once.
# Returns {MODE CORNER} -> WNS in ns, or an empty list if any session gave
# no figure, which the caller takes as a miss.
proc corner_holds {label odb spef} {
  set threads [expr {max(1, [ord::thread_count] / 6)}]
  set commands {}
  set logs {}
  foreach mode {func shift powerdown} {
    foreach corner {slow fast} {
      set log $::env(ECO_REPORTS)/eco_hold_${label}_${mode}_$corner.log
      file delete $log
      dict set logs [list $mode $corner] $log
      # A name of its own for each session's parasitics, since reading them
      # writes a scaled copy beside them (read_corner_spefs)
      set own $::env(ECO_REPORTS)/eco_hold_${label}_${mode}_$corner.spef
      file delete $own
      file link -symbolic $own $spef
      lappend commands "CORNERS=$corner ECO_HOLD_MODE=$mode ECO_HOLD_ODB=$odb ECO_HOLD_SPEF=$own\
        openroad -no_init -threads $threads -exit $::env(FLOW_DIR)/eco_hold.tcl > $log 2>&1 &"
    }
  }
  lappend commands wait
  catch {exec sh -c [join $commands "\n"]}
  foreach mode {func shift powerdown} {
    foreach corner {slow fast} {
      file delete $::env(ECO_REPORTS)/eco_hold_${label}_${mode}_$corner.spef
    }
  }
  set holds {}
  dict for {key log} $logs {
    set found ""
    if {[file exists $log]} {
      set fh [open $log]
      while {[gets $fh line] >= 0} {
        if {[regexp {^ECO_HOLD (\S+) (\S+) (\S+)$} $line -> mode corner value] &&
            [list $mode $corner] eq $key} {
          set found $value
        }
      }
      close $fh
    }
    if {$found eq ""} {
      utl::warn FLW 968 "ECO $label: no hold figure in mode [lindex $key 0] at [lindex $key 1], see $log"
      return {}
    }
    puts "ECO $label: hold WNS [format %.3f $found] ns in mode [lindex $key 0] at [lindex $key 1],\
      one corner loaded"
    dict set holds $key $found
  }
  return $holds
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

# Largest slew at a pin over rise and fall, at any corner read
proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# The timer's pin and net of a database pin and net, found by name: the
# database keeps the brackets of the names escaped
proc timer_pin {iterm} {
  return [sta::find_pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

proc timer_net {net} {
  return [sta::find_net [string map {\\ {}} [$net getName]]]
}

# Register and clock gate clock pins whose slew is over the bound at slow,
# by clock net: a list of the net and its slow pins
# The sign-off holds these pins to 150 ps of slew at typical, and the ECO
# reads only the slow and fast corners, where slow slews are the larger.
# The tree's own buffers and the clock ports are left out, as the sign-off
# leaves them out.
set ::eco_clock_slew 0.15

proc slow_clock_sinks {{bound ""} {macros 1}} {
  if {$bound eq ""} {
    set bound $::eco_clock_slew
  }
  set sinks {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set slow {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" ||
          [regexp {^sg13g2_(buf|inv|antenna|mux)} [[[$iterm getInst] getMaster] getName]] ||
          (!$macros && [[[$iterm getInst] getMaster] isBlock])} {
        continue
      }
      set pin [timer_pin $iterm]
      if {$pin ne "NULL" && $pin ne "" && [pin_slew $pin] > $bound} {
        lappend slow $iterm
      }
    }
    if {[llength $slow]} {
      lappend sinks [list $net $slow]
    }
  }
  return $sinks
}

# On each clock net with a slow pin, a clock buffer takes the slowest pin
# and every sink nearer to it than to the net's driver, and stands at their
# centre
# The tree grouped sinks 700 um apart under one leaf buffer on route20's
# database (two target registers of port 0's gate scheduler at 436 ps of
# slew at typical). The buffer is the driver's own cell, so the branch keeps
# the tree's drive, and its output net is a clock net.
proc split_clock_leaves {label} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set split 0
  foreach entry [slow_clock_sinks] {
    lassign $entry net slow
    set net_name [$net getName]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      utl::warn FLW 963 "ECO: clock net $net_name has slow sinks and no buffer driving it"
      continue
    }
    # The slowest sink, and every sink nearer to it than to the driver
    set slowest [lindex $slow 0]
    foreach iterm $slow {
      if {[pin_slew [timer_pin $iterm]] > [pin_slew [timer_pin $slowest]]} {
        set slowest $iterm
      }
    }
    lassign [iterm_centre $slowest] sx sy
    lassign [iterm_centre $driver] dx dy
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || [$iterm getIoType] ne "INPUT"} {
        continue
      }
      lassign [iterm_centre $iterm] x y
      if {abs($x - $sx) + abs($y - $sy) <= abs($x - $dx) + abs($y - $dy)} {
        lappend loads [timer_pin $iterm]
        incr sum_x $x
        incr sum_y $y
      }
    }
    set cx [expr {$sum_x / [llength $loads]}]
    set cy [expr {$sum_y / [llength $loads]}]
    incr split
    set name eco_${label}_clk_$split
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell [[[$driver getInst] getMaster] getName] \
      -net [timer_net $net] -load_pins $loads \
      -location [list [expr {double($cx) / $units}] [expr {double($cy) / $units}]] \
      -buffer_name $name -net_name ${name}_net]]
    [[$buffer findITerm X] getNet] setSigType CLOCK
    puts "ECO $label: clock net $net_name, [llength $slow] slow sinks; $name takes [llength $loads] sinks at\
      ([format %.1f [expr {double($cx) / $units}]], [format %.1f [expr {double($cy) / $units}]])"
  }
  puts "ECO $label: $split clock nets split"
  return $split
}

# A buffer just outside a macro's edge takes the loads of each macro output
# over the capacitance or slew limit
# The driver sizing skips macros, being fixed: on route20's database port 1's
# preempt buffer drove 67.2 fF from B_DOUT[7] against 64.
proc buffer_macro_outputs {label} {
  report_check_types -max_slew -max_capacitance -violators > $::env(ECO_REPORTS)/eco_${label}_macros.drv
  set buffered 0
  set done {}
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set fh [open $::env(ECO_REPORTS)/eco_${label}_macros.drv]
  while {[gets $fh line] >= 0} {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set iterm [sta::sta_to_db_pin $driver]
      if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock] || [dict exists $done [get_full_name $driver]]} {
        continue
      }
      dict set done [get_full_name $driver] 1
      # Step out of the macro's nearest edge by 5 um
      lassign [iterm_centre $iterm] x y
      set box [[$iterm getInst] getBBox]
      set gap [expr {round(5.0 * $units)}]
      set edges [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
      lassign [lindex [lsort -integer -index 0 $edges] 0] distance bx by
      incr buffered
      insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
        -location [list [expr {double($bx) / $units}] [expr {double($by) / $units}]] \
        -buffer_name eco_${label}_macro_$buffered -net_name eco_${label}_macro_${buffered}_net
      puts "ECO $label: [get_full_name $driver] buffered by eco_${label}_macro_$buffered"
    }
  }
  close $fh
  puts "ECO $label: $buffered macro outputs buffered"
  return $buffered
}

# The kit's single-size gates drive long wires slowly: on route20's AHB read
# path, u_ahb_slave.bus_addr[2] to hrdata[2], a sg13g2_nand4_1 and a
# sg13g2_nand3b_1 each gave 1.0 ns of slew into 56 and 78 fF, and the
# second's slew cost 0.6 ns of setup time at the register. Sizing cannot
# answer them, and the setup repair here does not buffer (flow/eco.tcl).
# On the worst path to each endpoint that misses setup, each driver whose
# output slew at slow is over the bound gets its next size, or, where its
# family has none, a buffer beside it that takes its loads, as in
# size_drivers.
set ::eco_stage_slew 0.4

proc buffer_slow_stages {label} {
  set drivers {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max 0.0 -sort_by_slack] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [$pin is_top_level_port] || [pin_slew $pin] <= $::eco_stage_slew} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set dbinst [sta::sta_to_db_inst $cell]
      if {$dbinst eq "NULL" || [$dbinst isFixed] || [$dbinst isDoNotTouch] || [[$dbinst getMaster] isBlock]} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      set dbnet [expr {$net eq "" ? "NULL" : [sta::sta_to_db_net $net]}]
      if {$dbnet eq "NULL" || [$dbnet getSigType] eq "CLOCK"} {
        continue
      }
      dict set drivers [get_full_name $pin] [list $cell $dbinst $net]
    }
  }
  set sized 0
  set buffered 0
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set seen {}
  dict for {name driver} $drivers {
    lassign $driver cell dbinst net
    set master [[$dbinst getMaster] getName]
    set next [next_drive $master]
    if {$next ne ""} {
      if {![dict exists $seen [$dbinst getName]]} {
        replace_cell $cell [lindex [get_lib_cells $next] 0]
        incr sized
        dict set seen [$dbinst getName] 1
      }
      continue
    }
    if {[string match sg13g2_buf_* $master]} {
      continue
    }
    lassign [$dbinst getLocation] x y
    incr buffered
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name eco_${label}_stage_$buffered -net_name eco_${label}_stage_${buffered}_net
  }
  puts "ECO $label: [dict size $drivers] slow drivers on paths that miss setup, $sized sized up, $buffered buffered"
  return [expr {$sized + $buffered}]
}

# Group the register and clock gate sinks of clock nets with such a pin
# still over a bound, and give each group a buffer of the net's driver cell
# at its centre
# The farthest slow pin from the driver takes every sink not yet grouped
# that stands nearer to it than to the driver; the next farthest slow pin
# not yet grouped starts the next group. On route21's database the electrical
# step's single split left three target registers of port 0's gate
# scheduler 250 to 300 um from their leaf buffer, at 170 ps of slew at
# typical by the sign-off and under 0.15 ns at slow by the ECO's extraction.
proc split_clock_groups {label bound} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set buffers 0
  foreach entry [slow_clock_sinks $bound 0] {
    lassign $entry net slow
    set driver [$net getFirstOutput]
    if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      utl::warn FLW 964 "ECO: clock net [$net getName] has slow sinks and no buffer driving it"
      continue
    }
    lassign [iterm_centre $driver] dx dy
    # Registers and clock gates only: the tree's buffers and the macros'
    # clock pins stay on the net, so no branch or macro clock moves later
    set free {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {$iterm ne $driver && [$iterm getIoType] eq "INPUT" && ![$master isBlock] &&
          ![regexp {^sg13g2_(buf|inv|antenna|mux)} [$master getName]]} {
        lappend free $iterm
      }
    }
    set groups {}
    while {1} {
      set far ""
      set far_distance -1
      foreach iterm $slow {
        if {[lsearch -exact $free $iterm] < 0} {
          continue
        }
        lassign [iterm_centre $iterm] x y
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$distance > $far_distance} {
          set far $iterm
          set far_distance $distance
        }
      }
      if {$far eq ""} {
        break
      }
      lassign [iterm_centre $far] fx fy
      set group {}
      set rest {}
      foreach iterm $free {
        lassign [iterm_centre $iterm] x y
        if {abs($x - $fx) + abs($y - $fy) <= abs($x - $dx) + abs($y - $dy)} {
          lappend group $iterm
        } else {
          lappend rest $iterm
        }
      }
      set free $rest
      lappend groups $group
    }
    set master [[[$driver getInst] getMaster] getName]
    foreach group $groups {
      set loads {}
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [iterm_centre $iterm] x y
        incr sum_x $x
        incr sum_y $y
        lappend loads [timer_pin $iterm]
      }
      set cx [expr {double($sum_x) / [llength $group] / $units}]
      set cy [expr {double($sum_y) / [llength $group] / $units}]
      incr buffers
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $master -net [timer_net $net] \
        -load_pins $loads -location [list $cx $cy] \
        -buffer_name eco_${label}_clk_$buffers -net_name eco_${label}_clk_${buffers}_net]]
      [[$buffer findITerm X] getNet] setSigType CLOCK
      puts "ECO $label: clock net [$net getName], [$buffer getName] takes [llength $group] sinks at\
        ([format %.1f $cx], [format %.1f $cy])"
    }
  }
  puts "ECO $label: $buffers clock buffers for groups of slow sinks"
  return $buffers
}

# Delay the clock of registers that a macro read reaches too late
# The buffer macros read in about 6.9 ns at slow, so a read into a register
# leaves about 0.5 ns for the logic and the clock skew: on route21's
# database port 1's preempt buffer missed by 0.081 ns at read_data[1] with a
# clock 0.27 ns later at the macro than at the register. The capture
# registers of missing macro reads that share a clock net get one buffer
# beside them, provided the paths they launch keep 0.5 ns of setup slack
# and their own inputs 0.15 ns of hold slack at fast, twice what the buffer
# adds there.
proc delay_macro_captures {label} {
  # The path ends first, since a slack query afterwards frees them
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                      -slack_max 0.0] {
    set start [get_property $path_end startpoint]
    if {[get_property $start is_port]} {
      continue
    }
    set start_inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
    if {$start_inst eq "NULL" || ![[$start_inst getMaster] isBlock]} {
      continue
    }
    lappend ends [get_full_name [get_property $path_end endpoint]]
  }
  set groups {}
  foreach end_name $ends {
    set end_pin [sta::find_pin $end_name]
    set register [get_cells -of_objects $end_pin]
    set clock_pin [sta::find_pin "[get_full_name $register]/CLK"]
    if {$clock_pin eq "NULL" || $clock_pin eq ""} {
      continue
    }
    set out_slack 1e9
    foreach out [get_pins -quiet -of_objects $register -filter "direction == output"] {
      set out_slack [expr {min($out_slack, [get_property $out slack_max])}]
    }
    set hold_slack [get_property $end_pin slack_min]
    if {$out_slack < 0.5 || $hold_slack < 0.15} {
      puts "ECO $label: [get_full_name $register] left, launch setup slack [format %.3f $out_slack], hold slack [format %.3f $hold_slack]"
      continue
    }
    set dbpin [sta::sta_to_db_pin $clock_pin]
    dict lappend groups [[$dbpin getNet] getName] $dbpin
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set buffers 0
  dict for {net_name pins} $groups {
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
      lassign [iterm_centre $iterm] x y
      incr sum_x $x
      incr sum_y $y
      lappend loads [timer_pin $iterm]
    }
    set net [[lindex $pins 0] getNet]
    incr buffers
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_4 -net [timer_net $net] \
      -load_pins $loads \
      -location [list [expr {double($sum_x) / [llength $pins] / $units}] [expr {double($sum_y) / [llength $pins] / $units}]] \
      -buffer_name eco_${label}_capture_$buffers -net_name eco_${label}_capture_${buffers}_net]]
    [[$buffer findITerm X] getNet] setSigType CLOCK
    puts "ECO $label: [$buffer getName] delays [llength $pins] capture registers on $net_name"
  }
  puts "ECO $label: $buffers clock buffers ahead of registers that macro reads miss"
  return $buffers
}

# Judge the last clock step or its hold step (label last or last_hold) on
# its figures against those before the last clock step: keep, hold or drop.
# It is kept if setup WNS gained 5 ps or the slow clock nets fell, with
# neither worse: setup WNS at most 5 ps worse where it misses, setup TNS no
# worse, no more slow clock nets and no more pins over a limit, and no hold
# miss that the database before it did not have. Where the session's hold
# figure, with both corners loaded, shows such a miss, hold is timed again in
# each mode and corner with one corner a session, as the sign-off times it,
# on the step's database and on the one before the last clock step (unless
# holds_start already gives those), and those figures decide. A result that
# passes all but hold is "hold". Returns the verdict and the figures before.
proc judge_last {label start clock_start after clock_after holds_start} {
  lassign $start setup_start tns_start hold_start drv_start
  lassign $after setup tns hold drv
  set no_worse [expr {min($setup, 0.0) >= min($setup_start, 0.0) - 0.005 &&
    min($tns, 0.0) >= min($tns_start, 0.0) - 0.01 &&
    $clock_after <= $clock_start && $drv <= $drv_start}]
  set gained [expr {$setup > $setup_start + 0.005 || $clock_after < $clock_start}]
  if {!$no_worse || !$gained} {
    return [list drop $holds_start]
  }
  if {[hold_kept $hold_start $hold]} {
    return [list keep $holds_start]
  }
  puts "ECO $label: hold WNS [format %.3f $hold] ns against [format %.3f $hold_start] ns at the start\
    with both corners loaded; timed again with one corner a session"
  step_time "$label judged"
  if {[llength $holds_start] == 0} {
    set holds_start [corner_holds last_start $::env(ECO_RESULTS)/5_route.odb $::env(ECO_RESULTS)/eco_current.spef]
  }
  set holds [corner_holds $label $::env(ECO_RESULTS)/eco_$label.odb $::env(ECO_RESULTS)/eco_$label.spef]
  set hold_met [expr {[llength $holds_start] > 0 && [llength $holds] > 0}]
  dict for {key value} $holds {
    if {![dict exists $holds_start $key] || ![hold_kept [dict get $holds_start $key] $value]} {
      set hold_met 0
    }
  }
  step_time "$label hold by corner"
  return [list [expr {$hold_met ? "keep" : "hold"}] $holds_start]
}

# Take off the hold delays (sg13g2_dlygate cells) that lie on paths missing
# setup, and return their count. Hold repair puts delays back only ahead of
# the loads whose hold is short and whose setup has the margin for them.
proc free_hold_delays {label} {
  # The path points first, since a slack query afterwards frees the path ends
  set names {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                      -slack_max 0.0] {
    foreach point [get_property $path_end points] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
      if {$inst ne "NULL" && [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        dict set names [$inst getName] 1
      }
    }
  }
  foreach name [dict keys $names] {
    puts "ECO $label: hold delay $name taken off a path that misses setup"
  }
  if {[dict size $names] > 0} {
    remove_buffers [get_cells [dict keys $names]]
  }
  puts "ECO $label: [dict size $names] hold delays on paths that miss setup taken off"
  return [dict size $names]
}
