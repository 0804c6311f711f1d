# Davao-TAS clock arrival at every register, on extracted parasitics

# Mean, least and greatest propagated clock arrival (rising edge) at the
# clock pins of all rising-edge registers of each clock, in the functional
# mode at one corner (ARRIVAL_CORNER: slow, typ or fast), on the final
# database (ARRIVAL_ODB) and the views' extracted parasitics of that corner
# (ARRIVAL_SPEF). Each register counts with its late arrival; the sign-off's
# clock arrival figure takes each register's latency midway between its early
# and late arrival (5% derates each way), so this one reads the higher.

set corner $::env(ARRIVAL_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  regsub {^.*/(sg13g2_stdcell_[^/]*\.lib)$} $lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/\\1 lib
  read_liberty $lib
}
read_db $::env(ARRIVAL_ODB)
set clock_tree_built 1
read_sdc $::env(DAVAO_CONSTRAINTS)/davao_tas_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(ARRIVAL_SPEF)
if {![llength [all_clocks]]} {
  puts "FAIL clock_arrival: the constraints define no clock"
  exit 1
}
puts "clock_arrival: $corner corner, [file tail $::env(ARRIVAL_ODB)]"

set rows {}
foreach clock [all_clocks] {
  set values {}
  foreach pin [all_registers -clock_pins -clock $clock -rise_clock $clock] {
    # Only pins that this clock alone reaches in the mode, so that the
    # arrival, the latest over the clocks at the pin, is this clock's
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne [get_name $clock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    lappend values $arrival
  }
  if {![llength $values]} {
    puts "FAIL clock_arrival: no register clock pin of [get_name $clock] has an arrival"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lappend rows [list [get_name $clock] [llength $values] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values] $mean]
}
puts [format "%-12s %10s %10s %10s %10s" Clock Pins "Min (ns)" "Max (ns)" "Mean (ns)"]
foreach row $rows {
  lassign $row name count low high mean
  puts [format "%-12s %10d %10.3f %10.3f %10.3f" $name $count $low $high $mean]
}
puts "PASS clock_arrival"
