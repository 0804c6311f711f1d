# Davao-TAS macro placement

source $::env(FLOW_DIR)/geometry.tcl
source $::env(FLOW_DIR)/regions.tcl

set block [ord::get_db_block]
lassign [master_size $::buffer_macro] macro_width macro_height
lassign [datapath_box] dp_xl dp_yl dp_xh dp_yh
lassign [core_box] xl yl xh yh

proc place_macro {name x y orient} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::warn FLW 911 "Macro $name is not in the netlist"
    return
  }
  set x [expr {round($x / 0.48) * 0.48}]
  set y [expr {round($y / 0.005) * 0.005}]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "Macros: %-48s %-4s at %8.2f %8.2f" $name $orient $x $y]
}

proc buffer_name {column} {
  lassign $column port buffer
  return "u_datapath.g_port\\\[$port\\\].u_$buffer.u_macro"
}

# Put the north row R0 with its pins down, against the north strip
set y [expr {$dp_yh - $macro_height}]
foreach x [column_x $::north_channels] column $::north_row {
  place_macro [buffer_name $column] $x $y R0
}

# Mirror the south row so that its pins face up, against the south strip
foreach x [column_x $::south_channels] column $::south_row {
  place_macro [buffer_name $column] $x $dp_yl MX
}

# Turn the list macros R90, pins east, at the west end of the always-on region
lassign [master_size $::list_macro] list_width list_height
set lists {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::list_macro} {
    lappend lists [$inst getName]
  }
}
set lists [lsort -dictionary $lists]
set x [expr {$xl + $::end_channel}]
foreach name $lists y [list [expr {$yh - $::strip_height - $list_width}] [expr {$yl + $::strip_height}]] {
  if {$name ne ""} {
    place_macro $name $x $y R90
  }
}

# Keep a placement halo round every macro, wider on the pin edge
set halo 4.0
set pin_halo 8.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] bx1 by1 bx2 by2
  set left $halo
  set right $halo
  set bottom $halo
  set top $halo
  switch [$inst getOrient] {
    R0 { set bottom $pin_halo }
    MX { set top $pin_halo }
    R90 { set right $pin_halo }
  }
  # Stop a buffer macro's halo at the strip it faces away from, so the strip
  # keeps all its rows for the cells at the pins
  set low [expr {$by1 - $bottom}]
  set high [expr {$by2 + $top}]
  if {[$master getName] eq $::buffer_macro} {
    set low [expr {max($low, $dp_yl)}]
    set high [expr {min($high, $dp_yh)}]
  }
  odb::dbBlockage_create $block [dbu [expr {$bx1 - $left}]] [dbu $low] [dbu [expr {$bx2 + $right}]] [dbu $high]
}

# Keep the channels between buffer macros for routing
# Soft blockages let the legaliser use them, but global placement leaves
# them empty, so the pins can reach the band.
set channels 0
foreach row [list [list $::north_channels [expr {$dp_yh - $macro_height}]] [list $::south_channels $dp_yl]] {
  lassign $row channels_of_row row_y
  set columns [column_x $channels_of_row]
  set edges [concat $dp_xl [lmap x $columns {list $x [expr {$x + $macro_width}]}] $dp_xh]
  set edges [concat {*}$edges]
  foreach {east_of west_of} $edges {
    set blockage [odb::dbBlockage_create $block [dbu $east_of] [dbu $row_y] [dbu $west_of] [dbu [expr {$row_y + $macro_height}]]]
    $blockage setSoft
    incr channels
  }
}
puts "Macros: $channels channels kept for routing"

# Fence the switched group into one rectangle east of the always-on region,
# between the strips
# It reaches 0.7 um into the strips, since a region that ends on a row edge
# loses the vias of its outer rails.
odb::dbBox_create $region [dbu $dp_xl] [dbu [expr {$dp_yl - 0.7}]] [dbu $dp_xh] [dbu [expr {$dp_yh + 0.7}]]
puts [format "Macros: always-on region %.1f um wide, PD_SW fence %.2f %.2f %.2f %.2f" \
  [aon_width] $dp_xl $dp_yl $dp_xh $dp_yh]

# Cut the rows at the switched region's edge, so that each domain's rows
# carry its own rails
source $::env(FLOW_DIR)/rows.tcl
split_domain_rows

# Move the pins to the channels as they now stand
source $::env(FLOW_DIR)/pins.tcl
