# Davao-TAS clock buffer fanout

# Split each clock buffer that drives more than ::clock_fanout_limit pins
# into copies beside it, each driving one group of its loads
# The kit's fanout limit of 8 binds clock nets too, and the tree builder
# gives some of its upper buffers 16 loads (run route8: 24 such pins).
# Loads are grouped by position along the strip, so each copy drives a
# compact group. A copy adds a load to the buffer above, so the pass repeats
# until no buffer is over the limit.
set ::clock_fanout_limit 8
source $::env(FLOW_DIR)/clock_buffer.tcl

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc iterm_x {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return $x
}

proc split_clock_fanout {} {
  set block [ord::get_db_block]
  set limit $::clock_fanout_limit
  set copies 0
  for {set pass 1} {$pass <= 6} {incr pass} {
    set split 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set buffer [$driver getInst]
      set master [$buffer getMaster]
      if {![string match sg13g2_buf_* [$master getName]]} {
        continue
      }
      set loads [clock_loads $net]
      set count [llength $loads]
      if {$count <= $limit} {
        continue
      }

      # Sort the loads along the strip and cut them into groups
      set loads [lsort -command {apply {{a b} {expr {[iterm_x $a] - [iterm_x $b]}}}} $loads]
      set groups [expr {($count + $limit - 1) / $limit}]
      set size [expr {($count + $groups - 1) / $groups}]
      set input_net [[$buffer findITerm A] getNet]
      lassign [$buffer getLocation] x y
      for {set group 1} {$group < $groups} {incr group} {
        lassign [create_clock_buffer $master "[$buffer getName]_fanout$group" $input_net $x $y] \
          copy copy_net
        foreach iterm [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
          $iterm disconnect
          $iterm connect $copy_net
        }
        $copy setOrient [$buffer getOrient]
        if {[$buffer getGroup] ne "NULL"} {
          [$buffer getGroup] addInst $copy
        }
        incr copies
      }
      incr split
    }
    puts "Clock fanout: pass $pass split $split buffers"
    if {$split == 0} {
      break
    }
  }

  # Report what is left over the limit, gates and ports included
  set over 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [llength [clock_loads $net]] > $limit} {
      puts "Clock fanout: [$net getName] still drives [llength [clock_loads $net]] pins"
      incr over
    }
  }
  puts "Clock fanout: $copies buffer copies added, $over clock nets over $limit pins"
}
