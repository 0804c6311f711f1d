# Davao-TAS floorplan check

source $::env(FLOW_DIR)/geometry.tcl
set placed [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]
if {[string match *.def $placed]} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $placed
} else {
  read_db $placed
}
puts "Floorplan: checking $placed"

set block [ord::get_db_block]
source [file dirname [info script]]/open_items.tcl

# Utilization of cells and macros over the core
lassign [core_box] xl yl xh yh
set core_area [expr {($xh - $xl) * ($yh - $yl)}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
report_item "utilization" [expr {$utilization <= 100 * $::target_utilization + 5.0}] \
  [format "%.1f%% of %.0f x %.0f um, target %.0f%% with placement repair" $utilization [expr {$xh - $xl}] [expr {$yh - $yl}] \
  [expr {100 * $::target_utilization}]]

# Outline against the derived minimum and the 5:1 shape
# AON_WIDTH_MAX and SCAN_CHAIN_MAX override the limits, so that a run with
# another limit can show an item fail.
set aon_limit [expr {[info exists ::env(AON_WIDTH_MAX)] ? $::env(AON_WIDTH_MAX) : 1260.0}]
set width_min [expr {[datapath_width_min] + $aon_limit}]
report_item "outline width" [expr {$xh - $xl >= $width_min - 0.5}] [format "%.1f um, minimum %.1f" [expr {$xh - $xl}] $width_min]
set ratio [expr {($xh - $xl) / ($yh - $yl)}]
report_item "aspect ratio" [expr {$ratio >= 4.0 && $ratio <= 6.0}] [format "%.2f to 1" $ratio]

# Always-on region and strips
set aon [expr {[lindex [datapath_box] 0] - $xl}]
report_item "always-on width" [expr {$aon <= $aon_limit}] [format "%.1f um, at most %.0f" $aon $aon_limit]
set region [$block findRegion PD_SW]
if {$region eq "NULL"} {
  report_item "switched region" 0 "no region PD_SW"
} else {
  set box [lindex [$region getBoundaries] 0]
  set north [expr {$yh - [microns [$box yMax]]}]
  set south [expr {[microns [$box yMin]] - $yl}]
  report_item "always-on strips" [expr {$north >= 18.0 && $south >= 18.0}] [format "north %.2f um, south %.2f um" $north $south]
}

# Metal5 always-on straps along both strips: their widths together, since
# each strip carries one strap in each of its VDD_AON rows
set total(north) 0.0
set total(south) 0.0
set straps(north) 0
set straps(south) 0
foreach swire [[$block findNet VDD_AON] getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal5"} {
      continue
    }
    set width [microns [expr {[$wire yMax] - [$wire yMin]}]]
    set length [microns [expr {[$wire xMax] - [$wire xMin]}]]
    if {$length < 0.9 * ($xh - $xl)} {
      continue
    }
    set side [expr {[microns [$wire yMin]] > ($yl + $yh) / 2 ? "north" : "south"}]
    set total($side) [expr {$total($side) + $width}]
    incr straps($side)
  }
}
report_item "strip straps" [expr {$total(north) >= 3.0 && $total(south) >= 3.0}] \
  [format "VDD_AON on Metal5, north %d straps %.1f um wide in all, south %d straps %.1f um" \
  $straps(north) $total(north) $straps(south) $total(south)]

# Rails of each supply only in its own domain: VDD_SW inside the switched
# region, VDD_AON outside it, and no row across the region's edge
set region_box [expr {$region eq "NULL" ? "" : [region_extent $region]}]
set stray 0
if {$region_box ne ""} {
  lassign $region_box rx1 ry1 rx2 ry2
  foreach name {VDD_AON VDD_SW} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal1"} {
          continue
        }
        set inside [expr {[$wire xMin] >= $rx1 && [$wire xMax] <= $rx2 && [$wire yMin] >= $ry1 && [$wire yMax] <= $ry2}]
        set outside [expr {[$wire xMax] <= $rx1 || [$wire xMin] >= $rx2 || [$wire yMax] <= $ry1 || [$wire yMin] >= $ry2}]
        if {($name eq "VDD_SW" && !$inside) || ($name eq "VDD_AON" && !$outside)} {
          if {$stray < 3} {
            puts [format "  %s rail %.2f %.2f to %.2f %.2f lies outside its domain" $name \
              [microns [$wire xMin]] [microns [$wire yMin]] [microns [$wire xMax]] [microns [$wire yMax]]]
          }
          incr stray
        }
      }
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $rx1 && [$box xMax] > $rx1 && [$box yMin] >= $ry1 && [$box yMax] <= $ry2} {
      incr stray
    }
  }
}
report_item "domain rails" [expr {$region_box ne "" && $stray == 0}] \
  "$stray rails or rows of one supply in the other domain"

# Macro rows, orientation and channels
lassign [master_size $::buffer_macro] macro_width macro_height
lassign [datapath_box] dp_xl dp_yl dp_xh dp_yh
foreach row {north south} orient {R0 MX} y [list [expr {$dp_yh - $macro_height}] $dp_yl] \
  columns [list $::north_row $::south_row] channels [list $::north_channels $::south_channels] {
  set edges {}
  set faults 0
  foreach column $columns {
    lassign $column port buffer
    set inst [$block findInst "u_datapath.g_port\\\[$port\\\].u_$buffer.u_macro"]
    if {$inst eq "NULL"} {
      incr faults
      continue
    }
    if {[$inst getOrient] ne $orient} {
      puts "  [$inst getName] is [$inst getOrient], not $orient"
      incr faults
    }
    if {abs([microns [[$inst getBBox] yMin]] - $y) > 0.01} {
      puts "  [$inst getName] stands off its row"
      incr faults
    }
    lappend edges [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]
  }
  report_item "$row row" [expr {$faults == 0}] "6 buffer macros $orient, pins to the band, $faults faults"
  set gaps {}
  for {set index 1} {$index < 6 && [llength $edges] == 12} {incr index} {
    set gap [expr {[lindex $edges [expr {2 * $index}]] - [lindex $edges [expr {2 * $index - 1}]]}]
    set minimum [lindex $channels [expr {$index - 1}]]
    lappend gaps [format %.0f $gap]
    if {$gap < $minimum} {
      incr faults
    }
  }
  report_item "$row channels" [expr {$faults == 0 && [llength $gaps] == 5}] "[join $gaps {, }] um, minimum [join $channels {, }]"
}
set band [expr {$dp_yh - $dp_yl - 2 * $macro_height}]
report_item "logic band" [expr {$band >= $::band_height_min}] [format "%.0f um tall" $band]

set lists 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::list_macro} {
    set right [microns [[$inst getBBox] xMax]]
    if {[$inst getOrient] eq "R90" && $right < $dp_xl} {
      incr lists
    }
  }
}
report_item "list macros" [expr {$lists == 2}] "$lists of 2 turned R90 inside the always-on region"

# Keep-outs: soft blockages in every channel and a halo round every macro
set soft 0
set hard 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  } else {
    incr hard
  }
}
report_item "keep-outs" [expr {$soft >= 14 && $hard >= 14}] "$soft channel blockages, $hard macro halos"

# Pin sides, in the order file's groups
set order [open $::env(PIN_ORDER_FILE)]
set misplaced 0
set pins 0
while {[gets $order line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set edge [lindex $line 0]
  set group [lindex $line 1]
  foreach pattern [lrange $line 2 end] {
    set pattern [string map {[ \\[ ] \\]} $pattern]
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      incr pins
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
      set die [$block getDieArea]
      switch $edge {
        north { set good [expr {$y > [microns [$die yMax]] - 2.0}] }
        south { set good [expr {$y < [microns [$die yMin]] + 2.0}] }
        west { set good [expr {$x < [microns [$die xMin]] + 2.0}] }
      }
      if {[string match gmii* $group]} {
        set port [string index $group end]
        set centre [channel_centre $::south_channels [lindex $::gmii_channel $port]]
        set good [expr {$good && abs($x - $centre) < 20.0}]
      }
      if {$group eq "stream"} {
        set centre [channel_centre $::north_channels $::stream_channel]
        set half [expr {[lindex [row_gaps $::north_channels] $::stream_channel] / 2.0}]
        set good [expr {$good && abs($x - $centre) < $half}]
      }
      if {$layer ni {Metal3 Metal4}} {
        set good 0
      }
      if {!$good} {
        puts "  [$bterm getName] at $x $y on $layer is off its $edge place"
        incr misplaced
      }
    }
  }
}
close $order
set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signals
  }
}
report_item "pin sides" [expr {$misplaced == 0 && $pins == $signals}] "$pins of $signals signal pins in order, $misplaced misplaced"

# Routing layers: signals to Metal5, the grid to TopMetal1, nothing on TopMetal2
report_item "signal layers" [expr {$::env(MAX_ROUTING_LAYER) eq "Metal5" && $::env(MIN_ROUTING_LAYER) eq "Metal2"}] \
  "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set top_metal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
report_item "TopMetal2 free" [expr {$top_metal2 == 0}] "$top_metal2 grid shapes on TopMetal2"

# Scan chains from the TAP's head cells to its tail cells
set chain_limit [expr {[info exists ::env(SCAN_CHAIN_MAX)] ? $::env(SCAN_CHAIN_MAX) : 3000}]
set chains 0
set longest 0
set broken 0
for {set chain 0} {$chain < 8} {incr chain} {
  set head NULL
  set tail NULL
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "u_tap.g_chain_cell\\\\\\\[$chain\\\\\\\].u_head_cell.u_buffer*" $name]} {
      set head $inst
    }
    if {[string match "u_tap.g_chain_cell\\\\\\\[$chain\\\\\\\].u_tail_cell.u_buffer*" $name]} {
      set tail $inst
    }
  }
  if {$head eq "NULL" || $tail eq "NULL"} {
    incr broken
    continue
  }
  set net [[$head findITerm X] getNet]
  set length 0
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next [[[$iterm getInst] findITerm Q] getNet]
        incr length
        break
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  if {$length} {
    incr chains
    set longest [expr {max($longest, $length)}]
  }
}
report_item "scan chains" [expr {$chains >= 1 && $chains <= 8 && $longest <= $chain_limit && !$broken}] \
  "$chains chains stitched, longest $longest flops, at most 8 of $chain_limit"

report_verdict Floorplan
