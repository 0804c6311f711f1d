# Davao-TAS ECO antenna repair

# Every repair step reroutes its nets after its diodes went in, and the new
# wires break the rule on other gates: route10's first round added 65 diodes
# and left 66 nets over the rule. This last step only adds diodes and routes
# their nets again, until no net is over the rule or ECO_ANTENNA_PASSES end.
# Its first pass also puts a diode beside each macro input and each gate
# that a macro output drives where the earlier steps left none, such as the
# buffers of the electrical step at macro outputs.
source $::env(FLOW_DIR)/eco_steps.tcl
file delete $::env(ECO_RESULTS)/eco_antenna.odb

eco_load $::env(ECO_RESULTS)/5_route.odb
read_mode [list $::env(RESULTS_DIR)/5_route.sdc $::env(DAVAO_CONSTRAINTS)/davao_tas_func.sdc] $::env(ECO_RESULTS)/eco_current.spef
lassign [summary antenna_start] setup_start tns_start hold_start
set start [antenna_count antenna_start]
source $::env(FLOW_DIR)/antenna_diodes.tcl
set macro_start [llength [pins_without_diode]]
puts "ECO antenna_start: $macro_start macro inputs and gates that macros drive without a diode beside them"
step_time "antenna load"

if {$start == 0 && $macro_start == 0} {
  puts "ECO antenna: no net over the rule and no macro pin without a diode"
  exit
}

# Add diodes and route their nets, pass by pass, while the count falls
set before $start
for {set pass 1} {$pass <= $::env(ECO_ANTENNA_PASSES)} {incr pass} {
  record_design
  remove_fillers
  set diodes [insert_antenna_diodes $::env(ECO_REPORTS)/eco_antennas_pass_$pass.log antenna$pass]
  if {$pass == 1} {
    incr diodes [insert_macro_diodes antenna_macro]
  }
  if {$diodes == 0} {
    filler_placement $::env(FILL_CELLS)
    global_connect
    break
  }
  global_route -start_incremental
  reroute antenna_$pass
  set left [antenna_count antenna_pass_$pass]
  step_time "antenna pass $pass"
  if {$left == 0 || $left >= $before} {
    break
  }
  set before $left
}

orfs_write_db $::env(ECO_RESULTS)/eco_antenna.odb
extract eco_antenna
lassign [summary antenna] setup tns hold
set left [antenna_count antenna]
set macro_left [llength [pins_without_diode]]
puts "ECO antenna: $macro_left macro inputs and gates that macros drive without a diode beside them"
step_time "antenna extraction and checks"

# Keep the diodes unless setup WNS came out worse by over 0.1 ns or they
# left a hold miss that the database before them did not have
# The rounds' limit of 10 ps of setup would drop most antenna repairs: on
# route10's database three passes took the nets over the rule from 66 to 3
# and TNS from -114.9 to -112.8 ns, while the worst path lost 58 ps (trial
# ant1).
set hold_start [expr {min($hold_start, 0.0)}]
set worse [expr {$setup < $setup_start - 0.1 || ![hold_kept $hold_start $hold]}]
set gained [expr {$left < $start || ($left == $start && $macro_left < $macro_start)}]
if {$gained && !$worse} {
  keep_result antenna [list $setup $tns $hold]
  puts "ECO antenna: kept, $start nets over the rule before and $left after,\
    $macro_start macro pins without a diode before and $macro_left after"
} else {
  puts "ECO antenna: dropped ($start nets over the rule before, $left after,\
    $macro_start macro pins without a diode before, $macro_left after,\
    setup WNS [format %.3f $setup_start] to [format %.3f $setup] ns,\
    hold WNS [format %.3f $hold_start] to [format %.3f $hold] ns)"
}
