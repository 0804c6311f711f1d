# Davao-TAS scan chains

source $::env(FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set max_length 1500
set max_chains 8

# Free the access cells and their nets for repair
foreach inst [$block getInsts] {
  if {[regexp {\.u_buffer(_[0-9]+)?$} [$inst getName]]} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
  }
}

# Name the clock domain of a register by walking its clock back to a root gate
proc clock_domain {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    switch -glob -- [$inst getName] {
      u_clock_control.u_line_root_gate.* -
      u_clock_control.u_datapath_line_gate.* { return line }
      u_clock_control.u_fabric_root_gate.* -
      u_clock_control.u_datapath_fabric_gate.* { return fabric }
    }
    set master [[$inst getMaster] getName]
    switch -glob -- $master {
      sg13g2_slgcp_* { set iterm [$inst findITerm CLK] }
      sg13g2_buf_* -
      sg13g2_inv_* { set iterm [$inst findITerm A] }
      default { return none }
    }
  }
}

# Sort the scan flops by clock and power domain
set domains {}
set skipped 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_domain [$inst findITerm CLK]]
  if {$clock eq "none"} {
    incr skipped
    continue
  }
  set group [$inst getGroup]
  set power [expr {$group ne "NULL" && [$group getName] eq "PD_SW" ? "switched" : "always_on"}]
  dict lappend domains "$clock $power" $inst
}

# Share the chains out by domain size, one at least for each
set total 0
dict for {domain flops} $domains {
  incr total [llength $flops]
}
set counts {}
dict for {domain flops} $domains {
  dict set counts $domain [expr {max(1, int(floor(double([llength $flops]) * $max_chains / $total)))}]
}
while {[tcl::mathop::+ {*}[dict values $counts]] < $max_chains} {
  set longest ""
  dict for {domain flops} $domains {
    if {$longest eq "" || [llength $flops] / [dict get $counts $domain] > [llength [dict get $domains $longest]] / [dict get $counts $longest]} {
      set longest $domain
    }
  }
  dict incr counts $longest
}

# Order flops along the strip in 50 um columns, up one column and down the next
proc by_location {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {int($x / [dbu 50.0])}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Join one pin to a net, past a dont_touch flag on its cell
proc join_pin {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# Give an output pin a net if synthesis left it open
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    join_pin $iterm $net
  }
  return $net
}

# Find a scan access cell, whose name synthesis may have numbered
proc access_cell {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 921 "No scan access cell matches $pattern"
}

set enable_net [output_net [[access_cell u_tap.u_scan_enable_cell.u_buffer*] findITerm X] scan_enable]
set chain 0
set over 0
set enable_loads {}
dict for {domain flops} $domains {
  set parts [dict get $counts $domain]
  set ordered [by_location $flops]
  set length [expr {int(ceil(double([llength $ordered]) / $parts))}]
  for {set part 0} {$part < $parts} {incr part} {
    set members [lrange $ordered [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]

    # Keep a synchroniser's first stage away from the chain end
    set last [lindex $members end]
    if {[string match *.stage1* [$last getName]] && [llength $members] > 1} {
      set members [lreplace $members end-1 end $last [lindex $members end-1]]
    }

    set head [access_cell "u_tap.g_chain_cell\\\\\\\[$chain\\\\\\\].u_head_cell.u_buffer*"]
    set tail [access_cell "u_tap.g_chain_cell\\\\\\\[$chain\\\\\\\].u_tail_cell.u_buffer*"]
    set previous [output_net [$head findITerm X] "scan_in_$chain"]
    foreach inst $members {
      dict lappend enable_loads [lindex $domain 1] $inst
      join_pin [$inst findITerm SCD] $previous
      set previous [output_net [$inst findITerm Q] "[$inst getName]_scan"]
    }
    join_pin [$tail findITerm A] $previous
    if {[llength $members] > $max_length} {
      incr over
    }
    puts [format "Scan: chain %d, %s %s, %d flops" $chain {*}$domain [llength $members]]
    incr chain
  }
}
puts "Scan: $chain chains, $over over $max_length flops, $skipped flops outside the line and fabric trees"

# True when the cells of all these pins belong to one strip group
proc one_strip {iterms} {
  set names {}
  foreach iterm $iterms {
    set group [[$iterm getInst] getGroup]
    lappend names [expr {$group eq "NULL" ? "" : [$group getName]}]
  }
  set names [lsort -unique $names]
  return [expr {[llength $names] == 1 && [string match PD_STRIP_* [lindex $names 0]]}]
}

# Drive scan enable through a tree of buffers for each power domain, eight
# loads to a buffer, because the library allows a fanout of eight
# Each buffer stands at the centre of its loads, taken in order along the
# strip, and gets the domain of its loads with the other added cells. A tree
# ends at four loads, so the TAP's cell drives both trees within the limit.
proc enable_tree {flops root_net prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set loads [lmap inst $flops {$inst findITerm SCE}]
  set level 0
  set buffers 0
  while {[llength $loads] > 4} {
    set drivers {}
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
      set group [lrange $loads $first [expr {$first + 7}]]
      set name "${prefix}_${level}_[expr {$first / 8}]"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      [$buffer findITerm X] connect $net
      set x 0
      set y 0
      foreach iterm $group {
        join_pin $iterm $net
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      # An always-on buffer stays in the always-on region unless all its loads
      # lie in one strip: one that stood inside the datapath was moved to the
      # nearest strip, and carried its branch of the tree along that strip
      if {$prefix eq "scan_enable_always_on" && ![one_strip $group]} {
        set x [expr {min($x, [dbu [expr {[lindex [datapath_box] 0] - 2.0}]])}]
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend drivers [$buffer findITerm A]
      incr buffers
    }
    set loads $drivers
    incr level
  }
  foreach iterm $loads {
    join_pin $iterm $root_net
  }
  return [list $buffers $level]
}

if {![info exists ::scan_enable_later]} {
  dict for {power flops} $enable_loads {
    lassign [enable_tree [by_location $flops] $enable_net scan_enable_$power] buffers levels
    puts "Scan: scan enable reaches [llength $flops] $power flops through $buffers buffers in $levels levels"
  }
}
