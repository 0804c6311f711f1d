# Davao-TAS setup repair after detailed placement
#
# Legalization moves the cells that the placement repair left overlapping,
# and the paths it lengthens are those the repair had just shortened: in run
# route16 the placement repair ended at -0.087 ns and the legal placement
# read -0.80 ns on line_clk, in port 0's merge (route15: -0.022 and -0.53).
# One more repair on placement parasitics with ideal clocks, with only its
# new and resized cells legalized, so that the rest stays where it is.
source $::env(FLOW_DIR)/changed_cells.tcl
source $::env(FLOW_DIR)/domain_cells.tcl

proc placed_figures {label} {
  puts [format "Detailed placement: %s: setup WNS %.3f ns, TNS %.1f ns" $label \
    [worst_slack -max] [total_negative_slack -max]]
}

placed_figures "legalized"
if {[worst_slack -max] < 0.0} {
  record_cells
  repair_timing_helper -setup -setup_margin 0.0
  place_changed
  estimate_parasitics -placement
  placed_figures "repaired and legalized"
}
foreach clock {line_clk fabric_clk} {
  report_checks -path_delay max -path_group $clock -format end
}
