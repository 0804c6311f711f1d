# Davao-TAS clock balance after the tree

# The tree builder balances each clock's tree on its own. In shift mode tck
# reaches the TAP's registers directly and every domain through the test muxes
# and the domains' trees, so the TAP saw the edge 5.5 ns before the domains in
# run route5 (tck port skew 5.49 ns, trst_n recovery -5.52 ns, shift hold
# -1.82 ns between the line and fabric trees). The domains' trees, the TAP
# branch and the strip chains are therefore brought to one arrival here,
# measured with the tree built and the functional constraints read.

source $::env(FLOW_DIR)/clock_buffer.tcl

proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    # Take the earlier edge, so that a register clocked on the falling edge
    # counts its latency and not the half period
    set arrival {}
    foreach property {arrival_max_rise arrival_max_fall} {
      set value [get_property $pin $property]
      if {[string is double -strict $value] && abs($value) < 1e6} {
        lappend arrival $value
      }
    }
    if {![llength $arrival]} {
      continue
    }
    set arrival [tcl::mathfunc::min {*}$arrival]
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    return 0.0
  }
  return [expr {$total / $count}]
}

proc clock_sinks {clock} {
  return [all_registers -clock $clock -clock_pins -edge_triggered]
}

# Put a chain of buffers between a net and the loads given, beside the first
# load, and return the chain
proc insert_delay_chain {net loads master count tag} {
  set block [ord::get_db_block]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set chain {}
  set input $net
  for {set index 0} {$index < $count} {incr index} {
    set name "clock_delay_${tag}_$index"
    while {[$block findInst $name] ne "NULL"} {
      append name _
    }
    lassign [create_clock_buffer [[ord::get_db] findMaster $master] $name $input $x $y] buffer output
    lappend chain $buffer
    set input $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  return $chain
}

# Put buffers ahead of the loads until their registers reach the target
# arrival: two to measure a chained buffer's delay, then the rest in rounds,
# each sized from the delay measured in the round before
proc delay_to_target {net loads sinks target tag} {
  set arrival [mean_arrival $sinks]
  puts [format "Clock balance: %s at %.3f ns against %.3f ns" $tag $arrival $target]
  if {$arrival >= $target - 0.05} {
    return {}
  }
  set chain [insert_delay_chain $net $loads sg13g2_buf_4 1 ${tag}_0]

  # Stop at one buffer when it comes nearer to the target than two
  # In trial cts4 the second buffer took fabric_clk 0.16 ns past line_clk.
  set before $arrival
  set arrival [mean_arrival $sinks]
  set step [expr {max(0.02, $arrival - $before)}]
  if {$arrival >= $target - $step / 2} {
    puts [format "Clock balance: %s brought to %.3f ns with 1 buffer" $tag $arrival]
    return $chain
  }
  set round 1
  set count 1
  while {$round < 8} {
    set before [mean_arrival $sinks]
    set last [lindex $chain end]
    set output [[$last findITerm X] getNet]
    set last_loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set chain [concat $chain [insert_delay_chain $output $last_loads sg13g2_buf_4 $count ${tag}_$round]]
    set arrival [mean_arrival $sinks]
    set step [expr {max(0.02, ($arrival - $before) / $count)}]
    incr round
    if {$arrival >= $target - $step / 2} {
      break
    }
    set count [expr {max(1, int(0.8 * ($target - $arrival) / $step))}]
  }
  puts [format "Clock balance: %s brought to %.3f ns with %d buffers" $tag $arrival [llength $chain]]
  return $chain
}

# Nearest builder delay buffer above a cell, or NULL
proc delay_above {inst} {
  set iterm [$inst findITerm A]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set cell [$driver getInst]
    if {[string match delaybuf_* [$cell getName]]} {
      return $cell
    }
    switch -glob [[$cell getMaster] getName] {
      sg13g2_buf* - sg13g2_dlygate* { set iterm [$cell findITerm A] }
      sg13g2_*lgcp* { set iterm [$cell findITerm CLK] }
      default { return NULL }
    }
  }
  return NULL
}

# Builder delay chains of a clock, each from its top buffer down to the first
# that drives more than the next buffer, either those below no other chain
# (top 1) or those below one (top 0)
proc delay_chains {clock top} {
  set chains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "delaybuf_*_$clock" [$inst getName]]} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match delaybuf_* [[$driver getInst] getName]]} {
      continue
    }
    if {([delay_above $inst] eq "NULL") != $top} {
      continue
    }
    set chain [list $inst]
    while {1} {
      set loads [lmap iterm [[[[lindex $chain end] findITerm X] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
      }]
      if {[llength $loads] != 1 || ![string match delaybuf_* [[[lindex $loads 0] getInst] getName]]} {
        break
      }
      lappend chain [[lindex $loads 0] getInst]
    }
    lappend chains $chain
  }
  return $chains
}

proc datapath_pins {pins} {
  set switched [[ord::get_db_block] findGroup PD_SW]
  return [lmap pin $pins {expr {[[sta::sta_to_db_inst [$pin instance]] getGroup] eq $switched ? $pin : [continue]}}]
}

# Mean arrival of each clock's datapath registers
proc datapath_arrivals {} {
  estimate_parasitics -placement
  set means {}
  foreach clock {line_clk fabric_clk} {
    dict set means $clock [mean_arrival [datapath_pins [clock_sinks $clock]]]
  }
  return $means
}

# Take builder delay buffers off the top of each chain that clocks always-on
# registers alone, so that those registers come earlier by as much as the
# clock's datapath registers have since the arrivals given were read
# The always-on registers keep the offset from the datapath that the builder
# gave them. In run route15 the builder set them 0.22 ns after the datapath
# on placement parasitics, and the routed layout still clocked them 0.25 ns
# early, because the estimate on Metal5 understates the long datapath wires.
# Chains below another chain are trimmed in a second pass, on the arrivals
# that the first pass left.
proc trim_delay_chains {datapath_before} {
  foreach clock {line_clk fabric_clk} {
    set shift [expr {[dict get $datapath_before $clock] - [dict get [datapath_arrivals] $clock]}]
    set start {}
    foreach pin [clock_sinks $clock] {
      dict set start [get_full_name $pin] [mean_arrival [list $pin]]
    }
    foreach top {1 0} {
      set removed 0
      foreach chain [delay_chains $clock $top] {
        set head [lindex $chain 0]
        set sinks [tree_sinks [list [$head findITerm A]]]
        if {![llength $sinks] || [llength [datapath_pins $sinks]]} {
          continue
        }
        set head_arrival [mean_arrival [list [sta::find_pin "[$head getName]/A"]]]
        set tail_arrival [mean_arrival [list [sta::find_pin "[[lindex $chain end] getName]/X"]]]
        set step [expr {($tail_arrival - $head_arrival) / [llength $chain]}]
        if {$step < 0.02} {
          continue
        }
        set target 0.0
        foreach pin $sinks {
          set target [expr {$target + [dict get $start [get_full_name $pin]]}]
        }
        set target [expr {$target / [llength $sinks] - $shift}]
        set count [expr {int(floor(([mean_arrival $sinks] - $target) / $step + 0.5))}]
        set count [expr {min([llength $chain], max(0, $count))}]
        if {$count == 0} {
          continue
        }

        # Hand the loads of the last buffer taken out to the chain's input
        set input [[$head findITerm A] getNet]
        set output [[[lindex $chain [expr {$count - 1}]] findITerm X] getNet]
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
          }
        }
        foreach buffer [lrange $chain 0 [expr {$count - 1}]] {
          set net [[$buffer findITerm X] getNet]
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $net
        }
        incr removed $count
      }
      estimate_parasitics -placement
      puts [format "Clock balance: %d delay buffers of %s taken out ahead of always-on registers for %.3f ns" \
        $removed $clock $shift]
    }
  }
}

proc balance_clocks {} {
  set block [ord::get_db_block]
  estimate_parasitics -placement

  # Line and fabric trees to the later of the two, ahead of their root gates
  set line_sinks [clock_sinks line_clk]
  set fabric_sinks [clock_sinks fabric_clk]
  set line [mean_arrival $line_sinks]
  set fabric [mean_arrival $fabric_sinks]
  set target [expr {max($line, $fabric)}]
  foreach {clock sinks gate} [list line_clk $line_sinks u_clock_control.u_line_root_gate.u_gate \
                                   fabric_clk $fabric_sinks u_clock_control.u_fabric_root_gate.u_gate] {
    set clk [[$block findInst $gate] findITerm CLK]
    delay_to_target [$clk getNet] [list $clk] $sinks $target $clock
  }

  # Feed the test muxes from the tck pin itself
  # The tree builder hangs them on the TAP's tree, ahead of which the TAP's
  # delay goes.
  set port_net [[$block findBTerm tck] getNet]
  foreach mux {u_clock_control.u_line_mux.u_mux u_clock_control.u_fabric_mux.u_mux} {
    foreach iterm [[$block findInst $mux] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$iterm getNet] eq $port_net} {
        continue
      }
      set net [$iterm getNet]
      while {[$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        if {![string match sg13g2_buf* [[$driver getMaster] getName]]} {
          break
        }
        set net [[$driver findITerm A] getNet]
      }
      if {$net eq $port_net} {
        $iterm disconnect
        $iterm connect $port_net
        puts "Clock balance: $mux/[[$iterm getMTerm] getName] fed from the tck pin"
      }
    }
  }

  # TAP branch of tck to the domains' arrival, after the port and ahead of
  # every load but the test muxes
  # Estimate the port's new wires to the muxes first. Without them the start
  # of the TAP branch read 0.09 ns early in trial cts4.
  estimate_parasitics -placement
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && ![string match u_clock_control.* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  # Take the TAP's registers from the structure below those loads, since
  # tck also reaches the domains through the test muxes
  set tap_sinks [tree_sinks $loads]
  puts "Clock balance: [llength $tap_sinks] registers on the TAP branch of tck"
  if {[llength $loads] && [llength $tap_sinks]} {
    delay_to_target $port_net $loads $tap_sinks $target tck
  }

  # Strip trunks up the tree until their latest register is no later than
  # its clock's mean arrival, then each branch delayed up to that mean
  # Balancing a trunk's mean left the west end of the south fabric trunk
  # 0.78 ns early at sign-off (run route7), because the arrival grows along
  # the trunk.
  foreach clock {line_clk fabric_clk} {
    set mean [mean_arrival [clock_sinks $clock]]
    foreach inst [$block getInsts] {
      if {![regexp {^strip_clock_[ns]_.*_0$} [$inst getName]]} {
        continue
      }
      set sinks [strip_chain_sinks $inst]
      if {![llength $sinks] || [lsearch -exact [get_property [lindex $sinks 0] clocks] [get_clocks $clock]] < 0} {
        continue
      }
      set moves 0
      while {[latest_arrival $sinks] > $mean} {
        set upper [upper_clock_net [[$inst findITerm A] getNet]]
        if {$upper eq "NULL"} {
          break
        }
        [$inst findITerm A] disconnect
        [$inst findITerm A] connect $upper
        incr moves

        # Estimate the moved wire before measuring again
        estimate_parasitics -placement
      }
      puts [format "Clock balance: strip trunk %s latest at %.3f ns against %.3f ns, %d levels up" \
        [$inst getName] [latest_arrival $sinks] $mean $moves]

      # Delay each branch that arrives early, ahead of its buffer
      set group [$block findGroup [expr {[string match strip_clock_n_* [$inst getName]] ? "PD_STRIP_N" : "PD_STRIP_S"}]]
      foreach branch [strip_branches $inst] {
        set input [$branch findITerm A]
        set register [strip_chain_sinks $branch]
        foreach buffer [delay_to_target [$input getNet] [list $input] $register $mean [$branch getName]] {
          $group addInst $buffer
        }
      }
    }
  }
}

# Net that feeds the buffer driving a net, passing over nets that already
# carry eight loads, or NULL at the top of the buffers
# A net driven by a clock gate is never taken, because the gate's weak output
# would then drive the trunk's wire as well. On the commit gates that made
# every register behind the gate about 0.4 ns later.
proc upper_clock_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      return NULL
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set upper [$net getFirstOutput]
    if {$upper eq "NULL" || ![string match sg13g2_buf* [[[$upper getInst] getMaster] getName]]} {
      return NULL
    }
    if {[llength [$net getITerms]] <= 8} {
      return $net
    }
  }
}

proc latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set arrival [mean_arrival [list $pin]]
    set latest [expr {max($latest, $arrival)}]
  }
  return $latest
}

# Branch buffers hanging on a strip trunk
proc strip_branches {head} {
  set branches {}
  set queue [list $head]
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match strip_clock_* [$load getName]]} {
        lappend queue $load
      } elseif {[string match strip_branch_* [$load getName]]} {
        lappend branches $load
      }
    }
  }
  return $branches
}

# Register clock pins below the given loads, through buffers and clock gates
proc tree_sinks {iterms} {
  set pins {}
  set queue $iterms
  set seen {}
  while {[llength $queue]} {
    set iterm [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)} $master]} {
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal]} {
              lappend queue $load
            }
          }
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins [sta::find_pin "[$inst getName]/CLK"]
    }
  }
  return $pins
}

# Register clock pins along a strip chain
proc strip_chain_sinks {head} {
  set pins {}
  set queue [list $head]
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^(strip_|clock_delay_strip_)} [$load getName]]} {
        lappend queue $load
      } else {
        lappend pins [sta::find_pin "[$load getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}
