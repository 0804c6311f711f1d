# Davao-TAS domain membership of added cells
#
# Sourced as the hook ahead of resizing, detailed placement, the clock tree,
# global and detailed routing and filling. It sorts the cells that a tool
# added into their power domain once, and wraps detailed_placement and
# filler_placement so that every later legalisation in the stage does the
# same first, legalizes each domain in its own area, and ties the supplies
# after. Filler and antenna cells that the tools add join the domain of the
# rows they stand in.

source $::env(FLOW_DIR)/geometry.tcl
source $::env(FLOW_DIR)/supplies.tcl
source $::env(FLOW_DIR)/domains.tcl
source $::env(FLOW_DIR)/keep_cells.tcl

# Give a cell to the strip group of its side, once the strips are regions
proc join_strip {inst y} {
  set strip [strip_group $y]
  if {$strip ne "NULL"} {
    $strip addInst $inst
  }
}

proc place_domain_cells {} {
  set block [ord::get_db_block]
  set group [$block findGroup PD_SW]

  # Give cells that a tool added the group of their neighbours
  set joined [assign_added_cells $group]
  set strip_joined 0
  foreach name {PD_STRIP_N PD_STRIP_S} {
    set strip [$block findGroup $name]
    if {$strip ne "NULL"} {
      incr strip_joined [assign_added_cells $strip]
    }
  }

  # Give always-on cells that a tool put in a strip to that strip, and move
  # those that it dropped inside the switched region to its nearest edge, for
  # the legaliser to finish
  # A cell that leaves across the north or south edge joins the strip group,
  # since the strips are kept for the cells at the pins and the tools' own
  # buffers. The region's fence reaches 0.7 um into the strips, so a cell is
  # judged by its centre against the rows that lie wholly inside.
  # A register goes to the west edge wherever it stands. In a strip it hangs
  # on the strip clock chains, which in route12 clocked 45 configuration
  # registers up to 5.77 ns, 1.5 ns after the mean (tck port skew in shift).
  lassign [datapath_box] xl yl xh yh
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![$inst isPlaced] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x > $xl && ($y <= $yl || $y >= $yh)} {
      join_strip $inst $y
      continue
    }
    if {$x <= $xl || $x >= $xh || $y <= $yl || $y >= $yh} {
      continue
    }
    set width [microns [$box getDX]]
    set west [expr {$x - $xl}]
    set south [expr {$y - $yl}]
    set north [expr {$yh - $y}]
    lassign [$inst getLocation] left bottom
    if {[[$inst getMaster] isSequential] || $west <= min($south, $north)} {
      $inst setLocation [dbu [expr {$xl - $width}]] $bottom
    } elseif {$south <= $north} {
      $inst setLocation $left [dbu [expr {$yl - 2 * $::row_height}]]
      join_strip $inst [expr {$yl - 2 * $::row_height}]
    } else {
      $inst setLocation $left [dbu [expr {$yh + $::row_height}]]
      join_strip $inst [expr {$yh + $::row_height}]
    }
    incr moved
  }

  # Move switched cells left outside the region to its nearest point inside
  set moved_in 0
  foreach inst [$group getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set x [microns [$box xMin]]
    set y [microns [$box yMin]]
    set width [microns [$box getDX]]
    set height [microns [$box getDY]]
    set inside_x [expr {min(max($x, $xl), $xh - $width)}]
    set inside_y [expr {min(max($y, $yl), $yh - $height)}]
    if {$inside_x != $x || $inside_y != $y} {
      $inst setLocation [dbu $inside_x] [dbu $inside_y]
      incr moved_in
    }
  }
  # Move strip cells left outside their strip to its nearest point inside
  foreach name {PD_STRIP_N PD_STRIP_S} {
    set strip [$block findGroup $name]
    if {$strip eq "NULL"} {
      continue
    }
    lassign [region_extent [$block findRegion $name]] sx1 sy1 sx2 sy2
    foreach inst [$strip getInsts] {
      if {![$inst isPlaced] || [$inst isFixed]} {
        continue
      }
      set box [$inst getBBox]
      set inside_x [expr {min(max([$box xMin], $sx1), $sx2 - [$box getDX])}]
      set inside_y [expr {min(max([$box yMin], $sy1), $sy2 - [$box getDY])}]
      if {$inside_x != [$box xMin] || $inside_y != [$box yMin]} {
        $inst setLocation $inside_x $inside_y
        incr moved_in
      }
    }
  }
  puts "Domains: $joined added cells joined PD_SW and $strip_joined the strips, $moved always-on cells moved out of PD_SW, $moved_in group cells moved into their regions"
}

# Filler and antenna cells take the group of the rows they stand in
proc join_switched_fillers {} {
  set block [ord::get_db_block]
  set group [$block findGroup PD_SW]
  lassign [datapath_box] xl yl xh yh
  set joined 0
  set strip_joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
      continue
    }
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x > $xl && $x < $xh && $y > $yl && $y < $yh} {
      $group addInst $inst
      incr joined
    } elseif {$x > $xl} {
      join_strip $inst $y
      incr strip_joined
    }
  }
  # A filler in the row that the switched fence and a strip share lies in
  # neither region wholly, and fails the placement check (DPL-0008, 356
  # fillers in run route3), so it is removed.
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    set group [$inst getGroup]
    set legal 1
    if {$group ne "NULL"} {
      set legal 0
      foreach region_box [[$block findRegion [$group getName]] getBoundaries] {
        if {[$box xMin] >= [$region_box xMin] && [$box xMax] <= [$region_box xMax] &&
            [$box yMin] >= [$region_box yMin] && [$box yMax] <= [$region_box yMax]} {
          set legal 1
        }
      }
    }
    if {!$legal} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "Domains: $joined filler and antenna cells joined PD_SW, $strip_joined the strips, $removed fillers across a region edge removed"
}

# Legalize each domain on its own, with the other domain's cells held and its
# area blocked
# The legalizer opens every site of a region's boxes to the region's cells,
# hard blockages included, so with the fence attached it placed switched
# cells in the macro halos (DPL-0033), and with the fence cut round the halos
# it tried to move the fixed macros into it (DPL-0017). Each pass sees plain
# blockages and fixed cells only.
proc legalize_domain {held blocked args} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst $held {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set blockages {}
  foreach box $blocked {
    lappend blockages [odb::dbBlockage_create $block {*}[lmap value $box {dbu $value}]]
  }
  # Allow the long moves that cells added after global placement may need in
  # the full always-on region
  if {[lsearch -exact $args -max_displacement] < 0} {
    lappend args -max_displacement {1000 400}
  }
  set failed [catch {::davao_detailed_placement {*}$args} result]
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    error $result
  }
  return $result
}

if {[info commands ::davao_detailed_placement] eq ""} {
  rename ::detailed_placement ::davao_detailed_placement
  proc ::detailed_placement {args} {
    place_domain_cells
    set block [ord::get_db_block]
    set group [$block findGroup PD_SW]
    set region [$block findRegion PD_SW]
    lassign [core_box] xl yl xh yh
    lassign [datapath_box] dp_xl dp_yl dp_xh dp_yh

    set switched {}
    set always_on {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[$inst getGroup] eq $group} {
        lappend switched $inst
      } else {
        lappend always_on $inst
      }
    }

    $region removeGroup $group
    set failed [catch {
      puts "Domains: legalizing [llength $always_on] always-on cells"
      legalize_domain $switched [list [list $dp_xl $dp_yl $xh $dp_yh]] {*}$args
      puts "Domains: legalizing [llength $switched] switched cells"
      legalize_domain $always_on [list [list $xl $yl $dp_xl $yh] [list $dp_xl $yl $xh $dp_yl] \
        [list $dp_xl $dp_yh $xh $yh]] {*}$args
    } result]
    $region addGroup $group
    if {$failed} {
      error $result
    }
    connect_supplies
    return $result
  }
}

# Let the fillers and antenna diodes that a command adds join the strip or
# region they stand in, and tie their supplies
proc join_after {command} {
  if {[info commands ::davao_$command] ne ""} {
    return
  }
  rename ::$command ::davao_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set result [::davao_COMMAND {*}$args]
    join_switched_fillers
    connect_supplies
    return $result
  }]
}

join_after filler_placement
join_after repair_antennas

place_domain_cells
join_switched_fillers
connect_supplies
