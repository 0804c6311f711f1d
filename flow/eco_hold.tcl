# Davao-TAS ECO hold check: one mode at one corner, in a session of its own

# Started by corner_holds (flow/eco_steps.tcl) with CORNERS set to the one
# corner. The ECO's own sessions load the slow and the fast corner together
# and read the flow's constraints beside the mode's; the sign-off times each
# mode at one corner a session from the mode's constraints alone. Route21's
# ECO read functional hold at +0.018 ns where its sign-off read +0.050 ns at
# fast. This session times as the sign-off does, on the ECO's extraction,
# and prints one line: ECO_HOLD MODE CORNER WNS, the worst hold slack in ns.
source $::env(FLOW_DIR)/eco_steps.tcl
# read_liberty.tcl and set_rc.tcl use and unset the name corner
set hold_corner $::env(CORNERS)
set mode $::env(ECO_HOLD_MODE)
if {[llength $hold_corner] != 1} {
  utl::error FLW 965 "ECO hold: CORNERS must name one corner, not '$hold_corner'"
}

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_HOLD_ODB)

# The wire settings and capacitance scales of flow/set_rc.tcl, applied to
# this session's corner only
foreach command {set_layer_rc set_wire_rc} {
  rename $command own_$command
  proc $command {args} "
    set at \[lsearch -exact \$args -corner\]
    if {\$at < 0 || \[lindex \$args \$at+1\] eq {$hold_corner}} {
      own_$command {*}\$args
    }
  "
}
source $::env(FLOW_DIR)/set_rc.tcl
foreach command {set_layer_rc set_wire_rc} {
  rename $command {}
  rename own_$command $command
}
if {![dict exists $::corner_cap_scale $hold_corner]} {
  utl::error FLW 966 "ECO hold: flow/set_rc.tcl gives no capacitance scale for corner $hold_corner"
}
set ::corner_cap_scale [dict filter $::corner_cap_scale key $hold_corner]
set ::clock_tree_built 1

read_mode [list $::env(DAVAO_CONSTRAINTS)/davao_tas_$mode.sdc] $::env(ECO_HOLD_SPEF)
set hold [worst_slack -min]
if {$hold eq "" || ![string is double -strict $hold]} {
  utl::error FLW 967 "ECO hold: no hold slack in mode $mode at corner $hold_corner"
}
puts "ECO_HOLD $mode $hold_corner [format %.4f $hold]"
