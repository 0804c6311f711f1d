# Davao-TAS pin placement

source $::env(FLOW_DIR)/geometry.tcl

# Read the pin order
set groups {}
set order [open $::env(PIN_ORDER_FILE)]
while {[gets $order line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set names {}
  foreach pattern [lrange $line 2 end] {
    set found [lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_full_name $port}]]
    if {![llength $found]} {
      utl::error FLW 901 "Pin order names $pattern, which matches no port"
    }
    lappend names {*}$found
  }
  lappend groups [list [lindex $line 0] [lindex $line 1] $names]
}
close $order

# Pins stand two tracks apart, on Metal4 along the north and south edges and on
# Metal3 along the west edge
# The stream pins stand three tracks apart, so that the clamp and the port
# buffer of each lie below their pin in the strip: at two tracks, about 160
# stream pins spanned 153 um, their cells spread along the strip, and the
# strip's few horizontal tracks overflowed at the top of the stream channel
# (runs route5 to route7), where run route7 kept 38 shorts on Metal5.
set pitch_x 0.96
set stream_pitch 1.44
set pitch_y 0.84
set west_spacing 10.0
lassign [core_box] xl yl xh yh
set die [[ord::get_db_block] getDieArea]
set die_xl [microns [$die xMin]]
set die_yl [microns [$die yMin]]
set die_yh [microns [$die yMax]]

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Place one group as a row centred on x, or starting at x
proc place_row {names x y pitch centred} {
  if {$centred} {
    set x [expr {$x - $pitch * ([llength $names] - 1) / 2.0}]
  }
  set x [snap $x $pitch]
  foreach name $names {
    place_pin -pin_name $name -layer Metal4 -location [list $x $y] -pin_size {0.3 1.0} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# East edge of the north list macro in um
# The AHB pins start east of it: above it, their port buffers had only the
# rows over the macro, and global routing overflowed there (runs route3 to
# route7).
proc north_list_macro_east {} {
  lassign [core_box] xl yl xh yh
  set east $xl
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq $::list_macro && [microns [$box yMax]] > ($yl + $yh) / 2} {
      set east [expr {max($east, [microns [$box xMax]])}]
    }
  }
  return $east
}

set west_names {}
set placed 0
foreach group $groups {
  lassign $group edge name names
  switch -glob -- "$edge $name" {
    "north ahb" {
      place_row $names [expr {[north_list_macro_east] + $::end_channel}] $die_yh $pitch_x 0
    }
    "north stream" {
      place_row $names [channel_centre $::north_channels $::stream_channel] $die_yh $stream_pitch 1
    }
    "south gmii*" {
      set port [string index $name end]
      place_row $names [channel_centre $::south_channels [lindex $::gmii_channel $port]] $die_yl $pitch_x 1
    }
    "west *" {
      lappend west_names {*}$names
      continue
    }
    default {
      utl::error FLW 902 "Pin order has no place for group $name on edge $edge"
    }
  }
  incr placed [llength $names]
}

# Spread the west pins from the north-west corner down to the south-west corner
set step [expr {($yh - $yl - 2 * $west_spacing) / ([llength $west_names] - 1)}]
set y [expr {$yh - $west_spacing}]
foreach name $west_names {
  place_pin -pin_name $name -layer Metal3 -location [list $die_xl [snap $y $pitch_y]] -pin_size {1.0 0.3} -force_to_die_boundary
  set y [expr {$y - $step}]
}
incr placed [llength $west_names]
puts "Pins: $placed placed from [file tail $::env(PIN_ORDER_FILE)]"
