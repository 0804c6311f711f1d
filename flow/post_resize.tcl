# Davao-TAS timing repair at placement

# Repair setup against placement parasitics with ideal clocks, so that the
# tree and routing start from a netlist that meets timing
# Hold waits for the tree.
source $::env(FLOW_DIR)/buffer_chains.tcl
repair_timing_helper -setup -setup_margin 0.0

# Call the repair again while it gains
# repair_timing ends once its total negative slack stops falling, which
# can come while most violating endpoints are still unvisited: in run
# route14 it stopped after 1,400 moves on a path that it could not shorten,
# with 1,717 endpoints and -541 ns left, among them scheduler paths driven
# through chains of sg13g2_buf_1. Each further call starts again from the
# worst endpoints. Calls end once one gains less than a tenth of the total.
for {set call 2} {$call <= 3} {incr call} {
  set tns_before [total_negative_slack -max]
  if {$tns_before >= 0.0} {
    break
  }
  repair_timing_helper -setup -setup_margin 0.0
  set tns_after [total_negative_slack -max]
  puts [format "Repair: call %d, total negative slack %.1f to %.1f ns" $call $tns_before $tns_after]
  if {$tns_after > 0.9 * $tns_before} {
    continue
  }
  break
}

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
# The margins of 15% on slew and capacitance leave room for the routed and
# extracted wires: run route12's sign-off found 8 buffer macro inputs at up
# to 0.634 ns of slew against their 0.595 ns limit.
source $::env(DAVAO_CONSTRAINTS)/davao_tas_control.sdc
unset_case_analysis $test_mode_pin
unset_case_analysis $scan_enable_pin
repair_design -verbose -max_wire_length 600 -match_cell_footprint -slew_margin 15 -cap_margin 15
read_sdc $::env(RESULTS_DIR)/2_floorplan.sdc

# Size the reset trees' buffers for their loads (flow/reset_trees.tcl)
source $::env(FLOW_DIR)/reset_trees.tcl
size_reset_trees

# Buffer the long outputs of the memory macros at their pins
# The macros' Liberty gives their outputs no capacitance limit, so repair
# never sees one, while the sign-off holds each output to its tables' range
# of 64 fF. Run route12 left 8 buffer macro outputs over it, up to 76.7 fF at
# the slow corner on extracted wires, on nets whose pins lie about 285 um
# apart (half-perimeter), which is some 0.2 fF per um with the pins. Each
# macro output whose net spans more than 150 um, under 40 fF on that measure,
# gets a buffer at its pin, which then drives the wire. The buffer is held,
# so that later repair neither removes nor resizes it; its output net can
# still be buffered.
source $::env(FLOW_DIR)/net_buffer.tcl
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      lappend xs [[$pin getBBox] xMin]
      lappend ys [[$pin getBBox] yMin]
    }
  }
  return [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
set macro_output_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
        [llength [$net getITerms]] < 2 || [net_span $net] <= 150.0} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set buffer [insert_net_buffer $net sg13g2_buf_2 "macro_out_buffer_[incr macro_output_buffers]" \
      [microns $x] [microns $y]]
    $buffer setDoNotTouch 1
  }
}
puts "Macros: $macro_output_buffers macro outputs over 150 um buffered at their pins"
report_check_types -max_slew -max_capacitance -max_fanout -violators
