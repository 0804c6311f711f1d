# Davao-TAS repair round on the routed database (ECO)

source $::env(FLOW_DIR)/eco_steps.tcl
set round $::env(ECO_ROUND)
file delete $::env(ECO_RESULTS)/eco_next_round

eco_load $::env(ECO_RESULTS)/5_route.odb
read_mode [list $::env(RESULTS_DIR)/5_route.sdc $::env(DAVAO_CONSTRAINTS)/davao_tas_func.sdc] $::env(ECO_RESULTS)/eco_current.spef
set start [summary start_$round]
step_time "round_$round load"
if {$round == 1 && [lindex $start 2] >= 0.0} {
  puts "ECO round 1: hold is met, no hold round"
  close [open $::env(ECO_RESULTS)/eco_next_round w]
  exit
}

record_design
remove_fillers

# Add diodes at the gates that break an antenna rule on the present wires
source $::env(FLOW_DIR)/antenna_diodes.tcl
insert_antenna_diodes $::env(ECO_REPORTS)/eco_antennas_start_$round.log eco$round
step_time "round_$round antenna diodes"

# Repair against the extracted wires
# The first round repairs hold alone
# In run route15 the one round that repaired all three was dropped at
# -11.067 ns after its reroute, and its hold repair (-0.319 to +0.030 ns)
# went with it. A round of hold repair alone on the same database added
# 845 hold buffers, routed 842 nets again and came out at hold -0.023 ns and
# setup -2.945 ns against -2.930 ns (trial eco15h).
# Later rounds size up or buffer the slow stages of paths that miss setup
# (buffer_slow_stages), repair setup by sizing and pin swaps, size up the
# drivers of nets over a slew or capacitance limit, and repair hold.
# Sizing keeps every net and its extracted wires, so the repair times what
# the router will give, but the nets of new buffers have no parasitics until
# routed: route17's round of buffering and sizing read -0.261 ns by its own
# figures and -7.474 ns once routed, from -2.256 ns. One round of sizing and
# pin swaps on the same database read -0.249 ns and, routed and extracted,
# -0.438 ns, TNS -139.4 to -3.6 ns (trial ecoS). The driver sizing takes
# the place of repair_design, which buffers too, and which in run route12
# repaired none of the 5 to 9 slew and capacitance violations a round found
# on the extracted wires.
global_route -start_incremental
if {$round == 1} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
} else {
  buffer_slow_stages round_$round
  repair_timing -setup -setup_margin 0.0 -skip_last_gasp -skip_buffering -skip_gate_cloning -skip_buffer_removal
  summary sized_$round
  size_drivers round_$round
  # Hold where it misses by the hold round's measure, and never on a path
  # within 0.5 ns of missing setup: route18's third round put a 1.1 ns delay
  # cell on the AHB address register to reach the hold margin where hold
  # was already +0.017 ns, timed its new net without parasitics, and read
  # -0.502 ns once routed. With these bounds the hold repair of trial eco18f
  # on route18's final database added 3 hold buffers, in a round that also
  # sized and buffered and ended at setup -0.086 ns against -0.094 ns.
  repair_timing -hold -hold_margin 0.01 -setup_margin 0.5
}
summary repaired_$round
step_time "round_$round repair"

place_changed
step_time "round_$round placement"

reroute round_$round
set after [finish_step round_$round]

# Keep the round unless setup WNS came out over 10 ps worse than at its
# start or it left a hold miss that its start did not have, and go on to the
# next round only when this one gained
# Gain is 10 ps of setup or hold WNS, or 5% of TNS (0.1 ns at least).
lassign $start setup_start tns_start hold_start
lassign $after setup tns hold
set hold_start [expr {min($hold_start, 0.0)}]
set hold [expr {min($hold, 0.0)}]
set worse [expr {$setup < $setup_start - 0.01 || ![hold_kept $hold_start $hold]}]
set gained [expr {!$worse && ($setup > $setup_start + 0.01 || $hold > $hold_start + 0.01 ||
  $tns > $tns_start + max(0.1, -0.05 * $tns_start))}]
# The hold round is kept if it gains 10 ps of hold and costs setup no more
# than 25 ps of WNS and 5% of TNS, since the nets it routes again move some
# setup paths, and the setup rounds come after it in any case. On route15's
# and route17's routed databases it cost 15 and 22 ps of WNS and 0.7% and
# 2.3% of TNS, for hold gains of 0.296 and 0.499 ns (trials eco15h, eco17h).
if {$round == 1} {
  set worse [expr {$hold < $hold_start + 0.01 || $setup < $setup_start - 0.025 ||
    $tns < $tns_start - max(0.1, -0.05 * $tns_start)}]
  set gained 1
}
if {$worse} {
  puts "ECO round $round: dropped, worse than at its start; the database of the step before stands"
  if {$round == 1} {
    close [open $::env(ECO_RESULTS)/eco_next_round w]
  }
} else {
  keep_result round_$round $after
  if {$gained} {
    puts "ECO round $round: kept"
    close [open $::env(ECO_RESULTS)/eco_next_round w]
  } else {
    puts "ECO round $round: kept, no gain, so no further round"
  }
}
