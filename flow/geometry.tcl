# Davao-TAS floorplan geometry

set ::buffer_macro RM_IHPSG13_2P_512x32_c2_bm_bist
set ::list_macro RM_IHPSG13_1P_256x32_c2_bm_bist

# Minimum channels between the buffer macros, west to east
set ::north_channels {20 20 240 20 20}
set ::south_channels {40 40 20 40 40}
set ::end_channel 20

# Always-on strips of six rows, region and band limits in um
set ::strip_rows 6
set ::row_height 3.78
set ::strip_height [expr {$::strip_rows * $::row_height}]
set ::aon_width_max 450.0
set ::band_height_min 400.0
set ::target_utilization 0.52

# The always-on cells fill their region to 45% only, because they may not
# spill into the strips and global placement inflates cells by about 18% for
# routability
set ::aon_utilization 0.45
set ::die_margin 4.8

# Core of the outline fixed at the RTL freeze, in um
set ::frozen_core_width 5905.44
set ::frozen_core_height 1183.14

# Buffer macros of each column, west to east, by port and row
# Port p takes 1.5 columns: north, south, north for ports 0 and 2,
# south, north, south for ports 1 and 3.
set ::north_row {
  {0 express_buffer} {0 preempt_buffer} {1 express_buffer}
  {2 express_buffer} {2 preempt_buffer} {3 express_buffer}
}
set ::south_row {
  {0 receive_buffer} {1 preempt_buffer} {1 receive_buffer}
  {2 receive_buffer} {3 preempt_buffer} {3 receive_buffer}
}

# GMII channel of each port in the south row, counted from the west
set ::gmii_channel {1 2 4 5}

# Stream channel in the north row
set ::stream_channel 3

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Centre of a pin's shapes, in database units
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Datapath width at the minimum channels
proc datapath_width_min {} {
  lassign [master_size $::buffer_macro] width height
  set north [expr [join $::north_channels +]]
  set south [expr [join $::south_channels +]]
  return [expr {6 * $width + max($north, $south) + 2 * $::end_channel}]
}

# Core box in um: xl yl xh yh
proc core_box {} {
  set box [[ord::get_db_block] getCoreArea]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Always-on region width: the always-on cells and list macros at the target
# utilization over the full height, once the domains are known, and never
# more than the datapath leaves
proc aon_width {} {
  lassign [core_box] xl yl xh yh
  set room [expr {$xh - $xl - [datapath_width_min]}]
  set group [[ord::get_db_block] findGroup PD_SW]
  if {$group eq "NULL"} {
    return [expr {min($::aon_width_max, $room)}]
  }
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] eq "NULL" && ([$master getName] eq $::list_macro || ![$master isBlock])} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set needed [expr {$area / $::aon_utilization / ($yh - $yl)}]
  return [expr {min($room, max($::aon_width_max, $needed))}]
}

# Strips east of the always-on region in um: xl yl xh yh for south, north
# They end 0.7 um short of the switched fence, which reaches into them.
proc strip_boxes {} {
  lassign [core_box] xl yl xh yh
  lassign [datapath_box] dp_xl dp_yl dp_xh dp_yh
  return [list [list $dp_xl $yl $dp_xh [expr {$dp_yl - 0.7}]] [list $dp_xl [expr {$dp_yh + 0.7}] $dp_xh $yh]]
}

# Strip group on the side of a y coordinate in um
proc strip_group {y} {
  lassign [core_box] xl yl xh yh
  set name [expr {$y > ($yl + $yh) / 2 ? "PD_STRIP_N" : "PD_STRIP_S"}]
  return [[ord::get_db_block] findGroup $name]
}

# Extent of a region's boxes in database units: xl yl xh yh
proc region_extent {region} {
  set boxes [$region getBoundaries]
  set first [lindex $boxes 0]
  lassign [list [$first xMin] [$first yMin] [$first xMax] [$first yMax]] xl yl xh yh
  foreach box $boxes {
    set xl [expr {min($xl, [$box xMin])}]
    set yl [expr {min($yl, [$box yMin])}]
    set xh [expr {max($xh, [$box xMax])}]
    set yh [expr {max($yh, [$box yMax])}]
  }
  return [list $xl $yl $xh $yh]
}

# Switched region in um: xl yl xh yh, on the site and row grid, from its
# fence once that is drawn
proc datapath_box {} {
  set region [[ord::get_db_block] findRegion PD_SW]
  if {$region ne "NULL" && [llength [$region getBoundaries]]} {
    lassign [region_extent $region] bx1 by1 bx2 by2
    return [list [microns $bx1] [expr {[microns $by1] + 0.7}] [microns $bx2] [expr {[microns $by2] - 0.7}]]
  }
  lassign [core_box] xl yl xh yh
  set west [expr {$xl + floor([aon_width] / 0.48) * 0.48}]
  return [list $west [expr {$yl + $::strip_height}] $xh [expr {$yh - $::strip_height}]]
}

# Channel widths of one row, with the spare width shared over its gaps
proc row_gaps {channels} {
  lassign [datapath_box] xl yl xh yh
  lassign [master_size $::buffer_macro] width height
  set gaps [concat $::end_channel $channels $::end_channel]
  set used [expr {6 * $width + [tcl::mathop::+ {*}$gaps]}]
  set spare [expr {($xh - $xl - $used) / [llength $gaps]}]
  set widened {}
  foreach gap $gaps {
    lappend widened [expr {$gap + $spare}]
  }
  return $widened
}

# West edge x of each column in one row
proc column_x {channels} {
  lassign [datapath_box] xl yl xh yh
  lassign [master_size $::buffer_macro] width height
  set gaps [row_gaps $channels]
  set x [expr {$xl + [lindex $gaps 0]}]
  set columns {}
  for {set column 0} {$column < 6} {incr column} {
    lappend columns $x
    set x [expr {$x + $width + [lindex $gaps [expr {$column + 1}]]}]
  }
  return $columns
}

# Centre x of channel n (1 to 5) in one row
proc channel_centre {channels n} {
  lassign [master_size $::buffer_macro] width height
  set columns [column_x $channels]
  set east_of_west [expr {[lindex $columns [expr {$n - 1}]] + $width}]
  return [expr {($east_of_west + [lindex $columns $n]) / 2.0}]
}
