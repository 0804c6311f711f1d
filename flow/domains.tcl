# Davao-TAS domain assignment

# Synthesis flattens the netlist, so only registers and kept cells still
# carry the u_datapath path. Every other cell that is not a macro follows its
# neighbours: it joins PD_SW when every cell it drives is there, or when every
# cell that drives it is there, and otherwise stays always-on.
proc switched_member {inst} {
  return [group_member $inst PD_SW]
}

proc group_member {inst name} {
  set group [$inst getGroup]
  return [expr {$group ne "NULL" && [$group getName] eq $name}]
}

proc neighbours {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set output [$iterm isOutputSignal]
    if {($direction eq "loads") != $output} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return {}
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} {
        continue
      }
      if {$direction eq "loads" || [$other isOutputSignal]} {
        lappend found $cell
      }
    }
  }
  return $found
}

proc all_switched {cells} {
  return [all_members $cells PD_SW]
}

proc all_members {cells name} {
  if {![llength $cells]} {
    return 0
  }
  foreach cell $cells {
    if {![group_member $cell $name]} {
      return 0
    }
  }
  return 1
}

# The clock tree builder names its buffers after the nets they drive, so
# its names may carry a path too.
proc free_cell {inst} {
  set name [$inst getName]
  set tool_named [expr {![string match *.* $name] || [string match clk* $name]}]
  return [expr {[$inst getGroup] eq "NULL" && $tool_named && ![[$inst getMaster] isBlock]}]
}

# Spread PD_SW from the seed cells through their neighbours
proc assign_domains {group seeds} {
  set queue $seeds
  set joined 0
  while {[llength $queue]} {
    set next {}
    foreach member $queue {
      foreach cell [concat [neighbours $member drivers] [neighbours $member loads]] {
        if {![free_cell $cell]} {
          continue
        }
        if {[all_switched [neighbours $cell loads]] || [all_switched [neighbours $cell drivers]]} {
          $group addInst $cell
          lappend next $cell
          incr joined
        }
      }
    }
    set queue $next
  }
  return $joined
}

# A dummy load is a cell that a tool added with its output left open, as the
# clock tree builder does to balance a leaf (clkload)
proc dummy_load {inst} {
  if {![free_cell $inst]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      return 0
    }
  }
  return 1
}

# A cell that stands in the always-on area west of the switched region
# An always-on cell may drive switched and strip cells, so a cell placed there
# that only its loads tie to another group stays always-on where the tool put
# it. Moved to the other group's nearest edge, such a cell stretched its input
# net over up to 1.1 mm in run route11: the datapath fabric clock gate's root
# buffer went 1,030 um east of its gate (1.0 ns at the gate, and 1.1 ns of
# fabric_clk port skew after routing, since the clock balance had measured the
# buffer beside the gate), and a repair buffer on the clamp register's input
# went to the south strip (4.39 ns of slew).
proc always_on_area {inst west} {
  if {![$inst isPlaced]} {
    return 0
  }
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  return [expr {$x < $west}]
}

# Give cells that a tool added, named without a path or a number from
# synthesis, the group of their neighbours (PD_SW, or a strip group for the cells
# at the pins)
# Dummy loads are left out of a driver's loads and then join their driver's
# group, since a dummy load that joins nothing keeps its driver, and with it
# the branch above, out of the group too: run route2 put 631 buffers of the
# datapath clock trees in the strips that way.
proc assign_added_cells {group} {
  set name [$group getName]
  set west [lindex [datapath_box] 0]
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![free_cell $inst] || [regexp {^_[0-9]+_$} [$inst getName]]} {
        continue
      }
      set loads [lmap cell [neighbours $inst loads] {expr {[dummy_load $cell] ? [continue] : $cell}}]
      set by_loads [expr {[all_members $loads $name] && ![always_on_area $inst $west]}]
      if {$by_loads || [all_members [neighbours $inst drivers] $name]} {
        $group addInst $inst
        incr joined
        set changed 1
      }
    }
  }
  return $joined
}
