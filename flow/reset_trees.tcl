# Davao-TAS reset tree buffer sizes
#
# repair_design builds the fanout trees of the asynchronous resets from
# sg13g2_buf_1, the smallest buffer that keeps each net within the slew
# limit. In run route15 the trst_n tree ran through sg13g2_buf_1 stages that
# drove up to 233 fF (1.27 ns for one stage), and the shift recovery from
# trst_n to the TAP's falling-edge registers missed by 1.031 ns; the line
# reset trees ran through eight such stages in series, about 5 ns. Only the
# scan shift mode times trst_n, and no repair in the flow runs in that mode
# ahead of routing (the shift constraints need a session of their own).
#
# Every buffer whose output reaches a reset or set pin through buffers alone
# is sized up for its load, never down: the pins' count and the net's span at 0.2 fF per um,
# the estimate that run route15's extraction bore out at the median
# (runs/route15.rst). Later repairs may size them again.

# Estimated load of a net in fF: 3 fF a pin and 0.2 fF per um of its span
proc reset_net_load {net} {
  set box [$net getTermBBox]
  set span [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / 1000.0}]
  set pins [llength [$net getITerms]]
  return [expr {3.0 * $pins + 0.2 * $span}]
}

# Smallest buffer for a load, at no more than about 30 fF per drive unit
proc reset_buffer_for {load} {
  foreach {limit master} {30 sg13g2_buf_1 60 sg13g2_buf_2 120 sg13g2_buf_4 240 sg13g2_buf_8} {
    if {$load <= $limit} {
      return $master
    }
  }
  return sg13g2_buf_16
}

proc buffer_strength {master} {
  return [lindex [split $master _] end]
}

proc is_plain_buffer {inst} {
  return [regexp {^sg13g2_buf_(1|2|4|8|16)$} [[$inst getMaster] getName]]
}

proc size_reset_trees {} {
  set block [ord::get_db_block]

  # Buffers whose output net has a reset or set pin among its loads
  set marked {}
  foreach inst [$block getInsts] {
    if {![is_plain_buffer $inst] || [$inst isDoNotTouch]} {
      continue
    }
    set out [lindex [lmap it [$inst getITerms] {expr {[$it isOutputSignal] ? $it : [continue]}}] 0]
    if {$out eq "" || [$out getNet] eq "NULL"} {
      continue
    }
    foreach load [[$out getNet] getITerms] {
      if {[[$load getMTerm] getName] in {RESET_B SET_B}} {
        dict set marked [$inst getName] [$out getNet]
        break
      }
    }
  }

  # Buffers that drive marked buffers, until no more are found
  set frontier [dict keys $marked]
  while {[llength $frontier] > 0} {
    set next {}
    foreach name $frontier {
      set inst [$block findInst $name]
      foreach it [$inst getITerms] {
        if {![$it isInputSignal] || [$it getNet] eq "NULL"} {
          continue
        }
        foreach driver [[$it getNet] getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set up [$driver getInst]
          if {[is_plain_buffer $up] && ![$up isDoNotTouch] && ![dict exists $marked [$up getName]]} {
            dict set marked [$up getName] [$driver getNet]
            lappend next [$up getName]
          }
        }
      }
    }
    set frontier $next
  }

  set resized 0
  dict for {name net} $marked {
    set inst [$block findInst $name]
    set master [reset_buffer_for [reset_net_load $net]]
    set present [[$inst getMaster] getName]
    if {[buffer_strength $master] > [buffer_strength $present]} {
      replace_cell $name $master
      incr resized
    }
  }
  puts "Reset trees: [dict size $marked] buffers found, $resized sized for their loads"
  return $resized
}
