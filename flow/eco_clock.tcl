# Davao-TAS ECO port register clocks

# The port budgets count from the mean clock arrival at the registers on port
# paths, and the sign-off holds each of those within 0.5 ns of the mean. The
# balance after the tree works on placement estimates, which in run route18
# set the AHB read data registers and the clamp copies 0.57 ns before the
# fabric_clk mean once routed. This step measures the same registers on the
# extracted wires and delays each early branch towards the mean, before the
# hold round, which then repairs what the later edges cost.
source $::env(FLOW_DIR)/eco_steps.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
file delete $::env(ECO_RESULTS)/eco_clock.odb

# Registers on port paths of a clock, by their clock pins
# Clock, reset and test inputs are left out, since they reach every register
# and carry no port budget, and so are the clock gates, which are no sinks of
# the tree.
proc port_registers {clock} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {(rst_n|test_mode|scan_enable)$} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set pins {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                      [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set clock_pin [sta::find_pin "[get_full_name [$pin instance]]/CLK"]
    if {$clock_pin eq "NULL" || [string match *lgcp* [get_name [[$pin instance] cell]]] ||
        [lsearch -exact [get_property $clock_pin clocks] [get_clocks $clock]] < 0} {
      continue
    }
    dict set pins [get_full_name $clock_pin] $clock_pin
  }
  return [dict values $pins]
}

# Mean arrival, and the farthest register from it with its distance
proc port_skew {clock pins} {
  set mean [mean_arrival $pins]
  set worst 0.0
  set farthest {}
  foreach pin $pins {
    set distance [expr {abs([mean_arrival [list $pin]] - $mean)}]
    if {$distance > $worst} {
      set worst $distance
      set farthest [get_full_name $pin]
    }
  }
  return [list $mean $worst $farthest]
}

# Clock buffer that drives a register's clock pin, or NULL
proc clock_driver {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return [$driver getInst]
}

# Highest buffer above a register whose port registers are all early, and
# at least half of whose registers are early port registers
# Climbing further delays registers that need no delay. In trial eco19p, on
# a rebuild of route18's layout, seven branches, one of them at the second
# level of the line_clk tree, cost 0.47 ns of setup before any repair.
proc early_branch {buffer early} {
  while {1} {
    set driver [[[$buffer findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      return $buffer
    }
    set upper [$driver getInst]
    set sinks [tree_sinks [list [$upper findITerm A]]]
    set count 0
    foreach pin $sinks {
      set name [get_full_name $pin]
      if {[dict exists $::port_pins $name] && ![dict exists $early $name]} {
        return $buffer
      }
      if {[dict exists $early $name]} {
        incr count
      }
    }
    if {2 * $count < [llength $sinks]} {
      return $buffer
    }
    set buffer $upper
  }
}

eco_load $::env(ECO_RESULTS)/5_route.odb
read_mode [list $::env(RESULTS_DIR)/5_route.sdc $::env(DAVAO_CONSTRAINTS)/davao_tas_func.sdc] \
  $::env(ECO_RESULTS)/eco_current.spef
set start [summary clock_start]
step_time "clock load"

# Find the early port registers of each clock whose farthest port register
# is more than 0.45 ns from the mean
# A register more than 0.3 ns before the mean is taken up to 0.2 ns before
# it, which leaves 0.3 ns of the sign-off's 0.5 ns for what rerouting moves.
set branches {}
set skew_start {}
foreach clock {line_clk fabric_clk} {
  set pins [port_registers $clock]
  lassign [port_skew $clock $pins] mean worst farthest
  dict set skew_start $clock $worst
  puts [format "ECO clock: %s, %d port registers, mean %.3f ns, farthest %.3f ns from it (%s)" \
    $clock [llength $pins] $mean $worst $farthest]
  if {$worst <= 0.45} {
    continue
  }
  set ::port_pins {}
  set early {}
  foreach pin $pins {
    dict set ::port_pins [get_full_name $pin] $pin
    if {[mean_arrival [list $pin]] < $mean - 0.3} {
      dict set early [get_full_name $pin] $pin
    }
  }
  foreach pin [dict values $early] {
    set buffer [clock_driver $pin]
    if {$buffer eq "NULL"} {
      puts "ECO clock: [get_full_name $pin] has no buffer to delay"
      continue
    }
    set branch [early_branch $buffer $early]
    dict set branches [$branch getName] [list $clock [expr {$mean - 0.2}] [dict keys $early]]
  }
}
if {![dict size $branches]} {
  puts "ECO clock: no early branch to delay, nothing to change"
  exit
}

# Delay each early branch ahead of its top buffer
record_design
remove_fillers
global_route -start_incremental
set block [ord::get_db_block]
dict for {name entry} $branches {
  lassign $entry clock target early
  set input [[$block findInst $name] findITerm A]
  set sinks [lmap pin [tree_sinks [list $input]] {expr {[get_full_name $pin] in $early ? $pin : [continue]}}]
  set chain [delay_to_target [$input getNet] [list $input] $sinks $target eco_$name]
  puts "ECO clock: [llength $chain] buffers ahead of $name ($clock)"
}
summary clock_changed
step_time "clock buffers"

place_changed
step_time "clock placement"

reroute clock
set after [finish_step clock]

# Keep the step if it brought the port registers nearer their mean and cost
# setup no more than 25 ps of WNS and 20% of TNS; the hold round follows
set better 1
foreach clock {line_clk fabric_clk} {
  lassign [port_skew $clock [port_registers $clock]] mean worst farthest
  puts [format "ECO clock: %s after the step, mean %.3f ns, farthest %.3f ns from it (%s; %.3f before)" \
    $clock $mean $worst $farthest [dict get $skew_start $clock]]
  if {$worst > [dict get $skew_start $clock] + 0.01} {
    set better 0
  }
}
lassign $start setup_start tns_start
lassign $after setup tns
if {!$better || $setup < min(0.0, $setup_start) - 0.025 || $tns < $tns_start - max(0.1, -0.2 * $tns_start)} {
  puts "ECO clock: dropped; the database of the step before stands"
} else {
  keep_result clock $after
  puts "ECO clock: kept"
}
