# Port arcs of one timing session

set side $::env(ARCS_SIDE)
set corner $::env(ARCS_CORNER)

# Load the final netlist with its parasitics, or the Liberty view in a wrapper
# The final side reads the functional constraints without their driving
# cells, as the views are written, so that both sides see an ideal edge at
# every input and 20 fF at every output.
if {$side eq "final"} {
  foreach lib $::env(ARCS_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(ARCS_NETLIST)
  link_design davao_tas
  read_spef $::env(ARCS_SPEF)
  rename set_driving_cell functional_driving_cell
  proc set_driving_cell {args} {}
  read_sdc $::env(DAVAO_CONSTRAINTS)/davao_tas_func.sdc
  rename set_driving_cell {}
  rename functional_driving_cell set_driving_cell
} else {
  read_liberty $::env(ARCS_MODEL)
  read_verilog $::env(ARCS_WRAPPER)
  link_design model_top
  read_sdc $::env(DAVAO_CONSTRAINTS)/davao_tas_clocks.sdc
  set_load 0.020 [all_outputs]
}
puts "liberty_arcs: $side $corner loaded"

# Time as the model writer does: propagated clocks without source latency
# or derates
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
unset_timing_derate

# Compare a few ports of each interface, each on its own clock
set ports {
  ahb     fabric_clk {ahb_hsel ahb_hwdata[1] ahb_hrdata[0] ahb_hreadyout}
  tx      fabric_clk {tx_valid tx_data[63] tx_ready tx_space[0]}
  rx      fabric_clk {rx_ready rx_data[0] rx_valid rx_last}
  gmii    line_clk   {gmii0_rxd[0] gmii3_rx_dv gmii0_txd[0] gmii3_tx_en}
  tap     tck        {tms tdi tdo tdo_en}
  power   fabric_clk {pm_sleep_req pm_power_good pm_sleep_ack}
}

# List the arrivals at a vertex from one clock, counted from its edge
proc arrivals {vertex edge min_max clock} {
  set values {}
  set paths [$vertex path_iterator $edge $min_max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> source mark] && $source eq $clock} {
      set launch [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
      lappend values [expr {[$path arrival] - $launch}]
    }
  }
  $paths finish
  return $values
}

# Measure each port against its own clock, in ns
set results [open $::env(ARCS_OUT) w]
foreach {interface clock names} $ports {
  foreach name $names {
    set port [get_ports $name]
    set found {}
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0.0 -clock $clock $port
      foreach {arc min_max} {setup max hold min} {
        foreach path_end [find_timing_paths -from $port -path_delay $min_max -group_path_count 10000 -endpoint_path_count 1] {
          if {[$path_end target_clk_edge] eq "NULL" || [get_name [$path_end target_clk]] ne $clock} {
            continue
          }
          set data [$path_end data_arrival_time]
          set latency [$path_end target_clk_delay]
          set margin [$path_end margin]
          set value [expr {$arc eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
          dict set found $arc [expr {[dict exists $found $arc] ? max([dict get $found $arc], $value) : $value}]
        }
      }
    } else {
      # Read every arrival at the pin, as the model writer does, so that an
      # exception that ignores clock latency does not shorten the figure
      sta::worst_slack_cmd max
      sta::worst_slack_cmd min
      set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
      foreach {arc min_max} {latest max earliest min} {
        set values [concat [arrivals $vertex rise $min_max $clock] [arrivals $vertex fall $min_max $clock]]
        if {[llength $values]} {
          dict set found $arc [tcl::mathfunc::$min_max {*}$values]
        }
      }
    }
    if {![dict size $found]} {
      puts $results "$interface $name none none"
    }
    dict for {arc value} $found {
      puts $results [format "%s %s %s %.4f" $interface $name $arc [expr {$value * 1e9}]]
    }
  }
}

# Print the mean clock insertion at the flops and latches of each clock
if {$side eq "final"} {
  sta::worst_slack_cmd max
  foreach clock {line_clk fabric_clk tck} {
    set latencies {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match sg13g2_*df* $cell] || [string match sg13g2_*dl* $cell]} {
        lappend latencies {*}[lrange [arrivals [lindex [$pin vertices] 0] rise max $clock] 0 0]
      }
    }
    if {[llength $latencies]} {
      set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
      puts $results [format "insertion %s %d %.4f %.4f %.4f" $clock [llength $latencies] \
        [expr {[tcl::mathfunc::min {*}$latencies] * 1e9}] [expr {$mean * 1e9}] [expr {[tcl::mathfunc::max {*}$latencies] * 1e9}]]
    } else {
      puts $results "insertion $clock 0 none none none"
    }
  }
}
close $results
puts "liberty_arcs: $side $corner measured"
