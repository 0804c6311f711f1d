# Davao-TAS timing repair at placement

# Repair setup against placement parasitics with ideal clocks, so that the
# tree and routing start from a netlist that meets timing
# Hold waits for the tree.
source $::env(FLOW_DIR)/buffer_chains.tcl
repair_timing_helper -setup -setup_margin 0.0

# Remove the repair's buffer chains and size what they left
if {[remove_buffer_chains] > 0} {
  repair_timing_helper -setup -setup_margin 0.0 -skip_buffering
}

report_tns -digits 1
foreach clock {line_clk fabric_clk} {
  report_checks -path_delay max -path_group $clock -format end
}

# Repair the nets that case analysis holds constant
# repair_design leaves a net whose driver is constant, and the test mode and
# scan enable nets, their inverted copies and the BIST inputs of the buffer
# macros then carried up to 9.68 ns of slew and 73 loads (run route5). The
# case analysis is lifted for this repair and read again after it.
# The same repair puts repeaters on every wire over 600 um. Left to
# repair_timing, such wires kept weak drivers: in route8 the merge of port 1
# drove 0.26 and 0.31 pF over 1.1 mm from sg13g2_buf_1 and sg13g2_a21oi_2,
# 2.6 ns of its -1.86 ns path.
source $::env(DAVAO_CONSTRAINTS)/davao_tas_control.sdc
unset_case_analysis $test_mode_pin
unset_case_analysis $scan_enable_pin
repair_design -verbose -max_wire_length 600 -match_cell_footprint
read_sdc $::env(RESULTS_DIR)/2_floorplan.sdc
report_check_types -max_slew -max_capacitance -max_fanout -violators
