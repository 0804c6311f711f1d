# Davao-TAS clocks of the registers in the strips
#
# The copies of the clamp register and 14 configuration registers stand in the
# strips, up to 4 mm east of the always-on region. Left to the tree builder,
# they stretched the always-on trees across the datapath: run route2 had 94
# always-on clock buffers that the domain sort then moved into the strips,
# whose clock nets ran along them and across the macro rows. Their clock pins
# are therefore taken off the nets ahead of the tree. Afterwards each strip
# gets a trunk of buffers along it for each clock net, fed from the always-on
# tree leaf nearest to the strip's west end, with a branch buffer beside each
# register. flow/clock_balance.tcl delays each branch on its own, because the
# trunk's arrival grows by about 0.2 ns with every step east.

source $::env(FLOW_DIR)/geometry.tcl

# Longest step along a chain in um
set ::strip_clock_step 500.0

# Name the cell and pin that drive a clock net, past any buffers
# A net whose only loads were strip registers is left without loads and may
# be gone after the tree, so the chain is then fed from this driver's net.
proc clock_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [[$inst findITerm A] getNet] eq "NULL"} {
      return [list [$inst getName] [[$driver getMTerm] getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Take the strip registers' clock pins off their nets, and remember them
proc detach_strip_clocks {} {
  set block [ord::get_db_block]
  set ::strip_clock_sinks {}
  foreach name {PD_STRIP_N PD_STRIP_S} {
    set group [$block findGroup $name]
    if {$group eq "NULL"} {
      continue
    }
    foreach inst [$group getInsts] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        lappend ::strip_clock_sinks [list $name [$inst getName] [$net getName] [clock_source $net]]
        $iterm disconnect
      }
    }
  }
  puts "Strip clocks: [llength $::strip_clock_sinks] strip registers taken off the clock nets ahead of the tree"
}

# Buffers of the tree below a net, through buffers only, so that the polarity
# stays the same, leaving out the strip chains themselves
proc tree_drivers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set next {}
    foreach current $queue {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match strip_* [$inst getName]]} {
          continue
        }
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend found $inst
          lappend next [$output getNet]
        }
      }
    }
    set queue $next
  }
  return $found
}

proc new_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Hang the strip registers on chains along their strips, once the tree is built
proc attach_strip_clocks {} {
  if {![info exists ::strip_clock_sinks] || ![llength $::strip_clock_sinks]} {
    puts "Strip clocks: no strip registers to attach"
    return
  }
  set block [ord::get_db_block]
  lassign [datapath_box] dp_xl dp_yl dp_xh dp_yh
  set chains {}
  set sources {}
  foreach sink $::strip_clock_sinks {
    lassign $sink strip inst_name net_name source
    dict lappend chains [list $strip $net_name] [$block findInst $inst_name]
    dict set sources $net_name $source
  }
  set count 0
  dict for {key insts} $chains {
    lassign $key strip net_name
    set region [$block findRegion $strip]
    lassign [region_extent $region] sx1 sy1 sx2 sy2
    set y [expr {([microns $sy1] + [microns $sy2]) / 2.0}]
    set x [expr {[microns $sx1] + 1.0}]

    # Tap the leaf of the tree nearest to the strip's west end that has room
    # for one more load within the fanout limit of eight
    set source [$block findNet $net_name]
    if {$source eq "NULL" || ([$source getFirstOutput] eq "NULL" && ![llength [$source getBTerms]])} {
      lassign [dict get $sources $net_name] driver_name pin_name
      set driver [$block findInst $driver_name]
      if {$driver eq "NULL" || [[$driver findITerm $pin_name] getNet] eq "NULL"} {
        utl::error FLW 932 "Strip clocks: neither $net_name nor its source $driver_name/$pin_name is left after the tree"
      }
      set source [[$driver findITerm $pin_name] getNet]
      puts "Strip clocks: $net_name is gone after the tree, so its chain is fed from $driver_name/$pin_name"
    }
    set best ""
    set best_distance 1e12
    set any ""
    set any_distance 1e12
    set drivers [tree_drivers $source]
    if {[$source getFirstOutput] ne "NULL"} {
      set drivers [concat [list [[$source getFirstOutput] getInst]] $drivers]
    }
    foreach driver $drivers {
      set net "NULL"
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {$net eq "NULL"} {
        continue
      }
      lassign [$driver getLocation] lx ly
      set distance [expr {abs([microns $lx] - $x) + abs([microns $ly] - $y)}]
      if {$distance < $any_distance} {
        set any $net
        set any_distance $distance
      }
      if {[llength [$net getITerms]] <= 8 && $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::warn FLW 931 "Strip clocks: no tree net of $net_name has room for a load, so the nearest takes one more"
      set best $any
    }

    # Trunk buffers along the strip, one step apart, each driving the next
    # and the branches between it and the next
    set insts [lsort -command {apply {{a b} {
      expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} $insts]
    set far [microns [lindex [[lindex $insts end] getLocation] 0]]
    set index 0
    set tag [string tolower [string range $strip end end]]
    regsub -all {\W} $net_name _ base
    set buffer [new_buffer "strip_clock_${tag}_${base}_$index" sg13g2_buf_8 $x $y]
    [$buffer findITerm A] connect $best
    set buffers [list $buffer]
    while {$x + $::strip_clock_step < $far} {
      set x [expr {$x + $::strip_clock_step}]
      incr index
      set next [new_buffer "strip_clock_${tag}_${base}_$index" sg13g2_buf_8 $x $y]
      [$next findITerm A] connect [[$buffer findITerm X] getNet]
      set buffer $next
      lappend buffers $buffer
    }

    # Branch buffer beside each register, on the trunk's row
    set branches {}
    foreach inst $insts {
      set ix [microns [lindex [$inst getLocation] 0]]
      set driver [lindex $buffers 0]
      foreach candidate $buffers {
        if {[microns [lindex [$candidate getLocation] 0]] <= $ix} {
          set driver $candidate
        }
      }
      set branch [new_buffer "strip_branch_${tag}_${base}_[llength $branches]" sg13g2_buf_4 $ix $y]
      [$branch findITerm A] connect [[$driver findITerm X] getNet]
      [$inst findITerm CLK] connect [[$branch findITerm X] getNet]
      lappend branches $branch
    }
    set group [$block findGroup $strip]
    foreach buffer [concat $buffers $branches] {
      $group addInst $buffer
    }
    incr count [expr {[llength $buffers] + [llength $branches]}]
    puts [format "Strip clocks: %d registers of %s in %s on %d trunk buffers from %s" [llength $insts] \
      $net_name $strip [llength $buffers] [$best getName]]
  }
  unset ::strip_clock_sinks
  puts "Strip clocks: $count chain buffers added"
}
