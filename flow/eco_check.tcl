# Davao-TAS ECO functional check of the shift-mode repair

source $::env(FLOW_DIR)/eco_steps.tcl

if {![file exists $::env(ECO_RESULTS)/eco_shift.odb]} {
  puts "ECO shift: no shift-mode repair to check; the database of the step before stands"
  exit
}

eco_load $::env(ECO_RESULTS)/eco_shift.odb
read_mode [list $::env(RESULTS_DIR)/5_route.sdc $::env(DAVAO_CONSTRAINTS)/davao_tas_func.sdc] $::env(ECO_RESULTS)/eco_shift.spef
lassign [summary shift_func] setup tns hold

set fh [open $::env(ECO_RESULTS)/eco_current.figures]
lassign [gets $fh] label setup_before tns_before hold_before
close $fh
puts "ECO shift: functional setup WNS [format %.3f $setup] ns (step $label [format %.3f $setup_before]),\
  TNS [format %.1f $tns] ns ([format %.1f $tns_before]);\
  hold WNS [format %.3f $hold] ns ([format %.3f $hold_before])"

# Keep the repair if functional setup WNS is at most 25 ps and TNS at most
# 20% worse where they miss, and it leaves no functional hold miss that the
# database before it did not have
# The setup rounds by sizing come after this step and answer the setup that
# its rerouting moves, as they answer their own. Route17's shift step met
# shift hold and lost 7 ps of functional setup WNS and 15% of TNS, and a
# rule of no loss at all dropped it; one sizing round on the same database
# took TNS from -139.4 to -3.6 ns (trial ecoS).
# A positive slack counts as 0: on route8's database the shift repair moved
# functional hold from +0.030 to +0.013 ns, and a strict compare dropped it
# with its shift hold repair of -0.483 ns (trial eco5).
set setup_kept [expr {min($setup, 0.0) >= min($setup_before, 0.0) - 0.025 &&
  min($tns, 0.0) >= 1.2 * min($tns_before, 0.0) - 0.1}]
if {$setup_kept && [hold_kept $hold_before $hold]} {
  keep_result shift [list $setup $tns $hold]
  puts "ECO shift: kept; the steps after it start from the shift-mode repair"
} else {
  puts "ECO shift: dropped; the database of step $label stands, without the shift-mode repair"
}
