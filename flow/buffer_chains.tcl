# Davao-TAS removal of repair buffer chains

# Remove runs of repair buffers that drive only the next buffer
# repair_timing can string dozens of single-load rebuffer cells on one side
# path and then fail on it: after placement repair in run place1, 50 of them
# in series made 5.5 ns of the worst line_clk path.
proc chained_rebuffer {inst} {
  if {![string match rebuffer* [$inst getName]]} {
    return 0
  }
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL"} {
    return 0
  }
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  return [expr {[llength $loads] == 1 && [llength [$output getBTerms]] == 0}]
}

proc remove_buffer_chains {{shortest 4}} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {![chained_rebuffer $inst]} {
      continue
    }

    # Start only at the head of a run
    set input [[$inst findITerm A] getNet]
    set driver [$input getFirstOutput]
    if {$driver ne "NULL" && [chained_rebuffer [$driver getInst]]} {
      continue
    }
    set run {}
    set current $inst
    while {$current ne "NULL" && [chained_rebuffer $current]} {
      lappend run [$current getName]
      set next NULL
      foreach iterm [[[$current findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set next [$iterm getInst]
        }
      }
      set current $next
    }
    if {[llength $run] >= $shortest} {
      lappend names {*}$run
    }
  }
  puts "Buffer chains: [llength $names] chained repair buffers found"
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  return [llength $names]
}

# Repair setup, then remove the chains that the repair strung and size again
# The tree's setup repair strung 21 sg13g2_buf_1 in series from one
# sg13g2_o21ai_1 output to one gate window register of a gate scheduler in
# run route19: 2.3 ns of a path that then failed by 0.224 ns at the clock
# tree and led its global routing. On route19's clock tree database the
# chains' removal and a sizing pass without buffering took that endpoint out
# of the ten worst (trial cts19), and run route20 read +0.14 ns there after
# the tree (runs/route20.rst).
proc repair_setup_unchained {args} {
  repair_timing_helper -setup {*}$args
  set removed [remove_buffer_chains]
  if {$removed > 0} {
    repair_timing_helper -setup -skip_buffering {*}$args
  }
  return $removed
}
