# Davao-TAS wire parasitics by corner

# Take the platform's correlated layer values, then set them again for each
# corner with the capacitance scaled as the sign-off scales the extracted
# capacitance: 1.12 at slow and 0.88 at fast, resistance unscaled.
# With the nominal values at both corners the ECO timed route8's worst path
# at -1.209 ns where the sign-off found -1.857 ns at slow.
set ::corner_cap_scale {slow 1.12 fast 0.88}

set ::platform_rc {}
foreach command {set_layer_rc set_wire_rc} {
  rename $command platform_$command
  proc $command {args} "lappend ::platform_rc \[list platform_$command {*}\$args\]"
}
source $::env(PLATFORM_DIR)/setRC.tcl
foreach command {set_layer_rc set_wire_rc} {
  rename $command {}
  rename platform_$command $command
}

# Apply each setting to every corner
foreach call $::platform_rc {
  regsub {^platform_} [lindex $call 0] {} command
  dict for {corner scale} $::corner_cap_scale {
    set arguments {}
    set scale_next 0
    foreach argument [lrange $call 1 end] {
      if {$scale_next} {
        set argument [expr {$argument * $scale}]
      }
      set scale_next [expr {$argument in {-capacitance -h_capacitance -v_capacitance}}]
      lappend arguments $argument
    }
    $command {*}$arguments -corner $corner
  }
}
puts "Wire RC: [llength $::platform_rc] platform settings, capacitance scaled by corner ($::corner_cap_scale)"
