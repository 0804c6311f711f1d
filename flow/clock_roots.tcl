# Davao-TAS clock root buffers

source $::env(FLOW_DIR)/clock_buffer.tcl

# Put a strong buffer beside each root and datapath clock gate, driving
# what the gate drove
# The gates exist only as sg13g2_slgcp_1. Left to drive the tree's first wire
# (0.26 pF in run route5), each took 0.9 to 1.3 ns and passed 1.0 to 1.6 ns
# of slew to the tree.
set ::root_gate_names {
  u_clock_control.u_line_root_gate.u_gate
  u_clock_control.u_fabric_root_gate.u_gate
  u_clock_control.u_datapath_line_gate.u_gate
  u_clock_control.u_datapath_fabric_gate.u_gate
}

# Every other always-on clock gate whose loads spread over more than
# ::gate_buffer_span um gets such a buffer too
# pre_cts.tcl holds these gates where placement put them, beside their
# enable logic, and the tree builder puts its first buffer at the centre of
# their registers. In run route15 the configuration commit gate drove
# 131.5 fF to it through 0.73 ns at the slow corner and the scheduler target
# gates 134 fF through 0.78 ns, and the worst functional hold, -0.251 ns, ran
# into a register behind the commit gate, which arrived 0.88 ns after the
# register that launched it.
set ::gate_buffer_span 50.0

# Put the buffer against the gate's east side, on the gate's row, and move
# every load of the gate to it
proc buffer_clock_gate {gate master} {
  set block [ord::get_db_block]
  set name [$gate getName]
  set net [[$gate findITerm GCLK] getNet]
  regsub -all {\W} $name _ base
  lassign [$gate getLocation] x y
  lassign [create_clock_buffer $master "clock_root_$base" $net \
    [expr {$x + [[$gate getMaster] getWidth]}] $y] buffer root_net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq "clock_root_$base"} {
      continue
    }
    $iterm disconnect
    $iterm connect $root_net
  }
  $buffer setOrient [$gate getOrient]
  return $buffer
}

proc gate_load_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return 0.0
  }
  return [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc buffer_clock_roots {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set added 0
  foreach name $::root_gate_names {
    set gate [$block findInst $name]
    if {$gate eq "NULL"} {
      utl::error FLW 940 "Clock roots: $name not found"
    }
    if {[[$gate findITerm GCLK] getNet] eq "NULL"} {
      utl::error FLW 941 "Clock roots: $name drives nothing"
    }
    buffer_clock_gate $gate $master
    incr added
  }
  puts "Clock roots: $added root and datapath clock gates buffered"

  set added 0
  foreach gate [$block getInsts] {
    set name [$gate getName]
    if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]] || [string match u_datapath.* $name] ||
        $name in $::root_gate_names} {
      continue
    }
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL" || [gate_load_span $net] <= $::gate_buffer_span} {
      continue
    }
    buffer_clock_gate $gate $master
    incr added
  }
  puts "Clock roots: $added always-on clock gates buffered"
}

# Copy a datapath clock gate whose registers spread over more than
# ::gate_split_span um, once for each column of ::gate_group_width um and
# half of the band, and place each copy at the centre of its registers
# The memory BIST's read gate clocks the read registers beside all twelve
# buffer macros. Its own tree then spanned the datapath and was the slowest
# branch of line_clk in run route7 (4.62 ns, no delay buffers), and the tree
# builder delayed the rest of the clock by 2.0 ns on average to meet it.
set ::gate_split_span 1000.0
set ::gate_group_width 600.0

proc split_clock_gates {} {
  set block [ord::get_db_block]
  lassign [core_box] core_xl core_yl core_xh core_yh
  set middle [expr {($core_yl + $core_yh) / 2.0}]
  set copies 0
  foreach gate [$block getInsts] {
    set name [$gate getName]
    set group [$gate getGroup]
    if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]] || $group eq "NULL" || [$group getName] ne "PD_SW"} {
      continue
    }
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list [microns $x] [microns $y] $iterm]
      }
    }
    if {![llength $loads]} {
      continue
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    if {$span <= $::gate_split_span} {
      continue
    }

    # Group the loads by column, west to east, and by half of the band
    set groups {}
    set start ""
    set column 0
    foreach load [lsort -real -index 0 $loads] {
      lassign $load x y iterm
      if {$start eq "" || $x - $start > $::gate_group_width} {
        set start $x
        incr column
      }
      dict lappend groups [list $column [expr {$y > $middle}]] $load
    }

    # Keep the first group on the gate and give every other group a copy
    set index 0
    dict for {key members} $groups {
      set sx 0.0
      set sy 0.0
      foreach load $members {
        set sx [expr {$sx + [lindex $load 0]}]
        set sy [expr {$sy + [lindex $load 1]}]
      }
      set cx [expr {$sx / [llength $members]}]
      set cy [expr {$sy / [llength $members]}]
      if {$index == 0} {
        set target $gate
      } else {
        set target [odb::dbInst_create $block [$gate getMaster] "${name}_copy_$index"]
        set copy_net [odb::dbNet_create $block "[$net getName]_copy_$index"]
        $copy_net setSigType CLOCK
        foreach iterm [$gate getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$target findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
          }
        }
        [$target findITerm GCLK] connect $copy_net
        foreach load $members {
          set iterm [lindex $load 2]
          $iterm disconnect
          $iterm connect $copy_net
        }
        $group addInst $target
        incr copies
      }
      $target setLocation [dbu $cx] [dbu $cy]
      $target setPlacementStatus PLACED
      incr index
    }
    puts [format "Clock roots: %s split into %d gates over %.0f um" $name $index $span]
  }
  puts "Clock roots: $copies clock gate copies added"
}

# Feed each datapath clock gate from its root buffer once the tree is built,
# through a buffer every ::datapath_feed_step um
# The tree builder hangs the datapath gates on a leaf of the always-on tree.
# In run route15 that leaf stood three levels and 0.4 ns below the root
# buffer, and every other register of the clock was padded to match.
set ::datapath_feed {
  u_clock_control.u_datapath_line_gate.u_gate u_clock_control.u_line_root_gate.u_gate
  u_clock_control.u_datapath_fabric_gate.u_gate u_clock_control.u_fabric_root_gate.u_gate
}
set ::datapath_feed_step 800.0

proc feed_datapath_gates {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  dict for {gate_name root_name} $::datapath_feed {
    set gate [$block findInst $gate_name]
    regsub -all {\W} $root_name _ root_base
    set root [$block findInst "clock_root_$root_base"]
    if {$gate eq "NULL" || $root eq "NULL"} {
      utl::error FLW 942 "Clock roots: $gate_name or the root buffer of $root_name not found"
    }
    set net [[$root findITerm X] getNet]
    lassign [$root getLocation] root_x root_y
    lassign [$gate getLocation] gate_x gate_y
    set distance [microns [expr {abs($gate_x - $root_x) + abs($gate_y - $root_y)}]]
    set count [expr {max(0, int(ceil($distance / $::datapath_feed_step)) - 1)}]

    # Buffers evenly along the line from the root buffer to the gate
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    regsub -all {\W} $gate_name _ gate_base
    for {set index 1} {$index <= $count} {incr index} {
      set fraction [expr {double($index) / ($count + 1)}]
      lassign [create_clock_buffer $master "clock_feed_${gate_base}_$index" $net \
        [expr {round($root_x + $fraction * ($gate_x - $root_x))}] \
        [expr {round($root_y + $fraction * ($gate_y - $root_y))}]] buffer net
    }
    $clock_pin connect $net
    puts [format "Clock roots: %s fed from %s over %.0f um through %d buffers" $gate_name [$root getName] $distance $count]
  }
}
