# Davao-TAS power grid

source $::env(FLOW_DIR)/geometry.tcl
source $::env(FLOW_DIR)/supplies.tcl

connect_supplies

# Domains
set_voltage_domain -name CORE -power VDD_AON -ground VSS
set_voltage_domain -name PD_SW -region PD_SW -power VDD_SW -ground VSS

# Straps in um
set rail_width 0.44
set top_width 4.0
set top_spacing 4.0
set top_pitch 50.0
set top_offset 10.0
set strip_strap_width 2.5
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set macro_strap_offset 4.0

# Always-on grid: rails, vertical TopMetal1, and Metal5 along every row of
# the strips, which carry VDD_AON to the far end of the strip
# The rails join TopMetal1 through via stacks at each crossing, and the
# Metal5 straps join TopMetal1. Each strap lies over the middle of a row,
# clear of the stacks on the rails. Straps over the rails with a direct
# Metal1 to Metal5 connection ran a via stack along the whole length of each
# rail, which closed Metal2 to Metal4 across the strips to every route (runs
# route1 and route2).
# The innermost strap of each strip reaches 0.06 um into the switched fence
# and is dropped east of the always-on region. The south strip therefore
# starts with VDD_AON, so that both strips keep three whole VDD_AON straps
# (run route10 had two in the south strip and 1.49% drop on VDD_AON). VSS
# needs fewer, because flow/post_pdn.tcl joins the strips' VSS to every
# switched VSS strap.
define_pdn_grid -name always_on -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid always_on -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid always_on -layer TopMetal1 -width $top_width -spacing $top_spacing \
  -pitch $top_pitch -offset $top_offset
lassign [core_box] xl yl xh yh
set strap_pitch [expr {2 * $::row_height}]
set strap_spacing [expr {$::row_height - $strip_strap_width}]
set strip_pairs [expr {$::strip_rows / 2}]
set top_strip [expr {$yh - $yl - $::strip_height}]
set top_first [expr {round($top_strip / $::row_height) % 2 ? "POWER" : "GROUND"}]
foreach offset [list 0.0 $top_strip] first [list POWER $top_first] {
  add_pdn_stripe -grid always_on -layer Metal5 -width $strip_strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset [expr {$offset + $::row_height / 2}] -number_of_straps $strip_pairs \
    -starts_with $first
}
add_pdn_connect -grid always_on -layers {Metal1 TopMetal1}
add_pdn_connect -grid always_on -layers {Metal5 TopMetal1}

# Switched grid: rails, vertical TopMetal1, and Metal5 pairs across both rows
# of buffer macros, which cross their Metal4 supply pins
# The Metal5 pairs belong to this grid rather than to the macro grids,
# because pdngen blocks a region grid's own layers to every other grid in the
# region, and so removed every strap that the macro grids drew themselves.
# Each pair lies over the middle of two rows, so the rails in the channels
# between macros still reach TopMetal1 through stacks clear of the pair. The
# pairs have no direct connection to the rails, for the same reason as in
# the strips.
# The TopMetal1 pairs stay in line with the always-on pairs, so that each
# switched VSS strap ends 1.64 um short of a VSS piece over each strip, and
# flow/post_pdn.tcl closes that gap. With the pairs 3.56 um apart the strips
# took VSS only from the always-on region along 4.7 mm of Metal5, and VSS
# dropped by 1.64% in the south strip near x = 5,092 um (run route10).
define_pdn_grid -name switched -voltage_domains PD_SW -pins TopMetal1
add_pdn_stripe -grid switched -layer Metal1 -width $rail_width -followpins
lassign [datapath_box] dp_xl dp_yl dp_xh dp_yh
set switched_offset [expr {$top_pitch - fmod($dp_xl - $xl - $top_offset, $top_pitch)}]
add_pdn_stripe -grid switched -layer TopMetal1 -width $top_width -spacing $top_spacing \
  -pitch $top_pitch -offset $switched_offset

# Channel straps: each channel of a buffer macro row carries Metal1 rails of
# both nets, which reach the grid only through a TopMetal1 strap of the same
# net that lies wholly over the channel. The pairs above are in line with
# the always-on pairs, so whether a channel gets one depends on where the
# fence falls: with the fence at 1,219.2 um the west channel of the north
# row had none, and the grid builder could not repair it (PDN-0179); at
# 1,224.0 um a VDD_SW strap overlapped the east end of a north channel by
# 1.2 um, took no vias there, and the placed grid check found that channel's
# VDD_SW rails unconnected (PSM-0069). A strap of the missing net is added
# in each such channel, as near its middle as the spacing to every other
# TopMetal1 strap allows.
set channel_margin 0.5
set ::macro_halo 2.0

# West edges of the straps of one net: the pattern of a grid's pairs, which
# start with VSS
proc pattern_straps {first last offset pitch shift} {
  set edges {}
  for {set x [expr {$first + $offset + $shift}]} {$x <= $last} {set x [expr {$x + $pitch}]} {
    lappend edges $x
  }
  return $edges
}

# Free spans of Metal1 rail between the buffer macros of one row, west to east
proc macro_row_channels {row_yl row_yh} {
  lassign [datapath_box] dp_xl dp_yl dp_xh dp_yh
  set edges {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::buffer_macro} {
      continue
    }
    set box [$inst getBBox]
    set y_mid [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
    if {$y_mid > $row_yl && $y_mid < $row_yh} {
      lappend edges [list [microns [$box xMin]] [microns [$box xMax]]]
    }
  }
  set channels {}
  set west $dp_xl
  foreach macro [lsort -real -index 0 $edges] {
    lassign $macro macro_xl macro_xh
    lappend channels [list $west [expr {$macro_xl - $::macro_halo}]]
    set west [expr {$macro_xh + $::macro_halo}]
  }
  lappend channels [list $west $dp_xh]
  return $channels
}

set vss_straps [pattern_straps $dp_xl [expr {$dp_xh - $top_width}] $switched_offset $top_pitch 0.0]
set vdd_straps [pattern_straps $dp_xl [expr {$dp_xh - $top_width}] $switched_offset $top_pitch \
  [expr {$top_width + $top_spacing}]]
set taken [concat $vdd_straps $vss_straps \
  [pattern_straps $xl $xh $top_offset $top_pitch 0.0] \
  [pattern_straps $xl $xh $top_offset $top_pitch [expr {$top_width + $top_spacing}]]]
set top_layer [[[ord::get_db] getTech] findLayer TopMetal1]
set top_spacing_min [microns [$top_layer getSpacing]]
set channel_straps 0
lassign [master_size $::buffer_macro] macro_width macro_height
foreach row_yl [list $dp_yl [expr {$dp_yh - $macro_height}]] {
  foreach channel [macro_row_channels $row_yl [expr {$row_yl + $macro_height}]] {
    lassign $channel a b
    set a [expr {$a + $channel_margin}]
    set b [expr {$b - $channel_margin}]
    foreach net {VDD_SW VSS} edges [list $vdd_straps $vss_straps] {
      set whole 0
      foreach x $edges {
        if {$x >= $a && $x + $top_width <= $b} {
          set whole 1
        }
      }
      if {$whole} {
        continue
      }
      # Nearest free place to the middle, at the grid's spacing, else at the
      # layer's minimum spacing, on a 0.04 um step
      set best {}
      foreach spacing [list $top_spacing $top_spacing_min] {
        for {set x [expr {ceil($a / 0.04) * 0.04}]} {$x + $top_width <= $b} {set x [expr {$x + 0.04}]} {
          set free 1
          foreach other $taken {
            if {$x < $other + $top_width + $spacing && $other < $x + $top_width + $spacing} {
              set free 0
              break
            }
          }
          set distance [expr {abs($x + $top_width / 2.0 - ($a + $b) / 2.0)}]
          if {$free && ($best eq {} || $distance < [lindex $best 1])} {
            set best [list $x $distance]
          }
        }
        if {$best ne {}} {
          break
        }
      }
      if {$best eq {}} {
        error [format "Grid: no room for a %s strap in the channel %.2f to %.2f um" $net $a $b]
      }
      set x [lindex $best 0]
      add_pdn_stripe -grid switched -layer TopMetal1 -width $top_width -nets $net \
        -pitch [expr {$dp_xh - $dp_xl}] -offset [expr {$x - $dp_xl + $top_width / 2.0}] -number_of_straps 1
      lappend taken $x
      incr channel_straps
      puts [format "Grid: %s strap added at x = %.2f um in the channel %.2f to %.2f um" $net $x $a $b]
    }
  }
}
puts "Grid: $channel_straps channel straps added"
set pair_rows 6
foreach row_bottom [list $dp_yl [expr {$dp_yh - $macro_height}]] {
  set first [expr {2 * int(ceil(($row_bottom - $dp_yl + 2.0) / $::row_height / 2))}]
  set last [expr {int(floor(($row_bottom - $dp_yl + $macro_height - 1.0) / $::row_height)) - 1}]
  add_pdn_stripe -grid switched -layer Metal5 -width $macro_strap_width \
    -spacing [expr {$::row_height - $macro_strap_width}] -pitch [expr {$pair_rows * $::row_height}] \
    -offset [expr {0.7 + ($first + 0.5) * $::row_height}] -starts_with GROUND \
    -number_of_straps [expr {($last - $first) / $pair_rows + 1}]
}
add_pdn_connect -grid switched -layers {Metal1 TopMetal1}
add_pdn_connect -grid switched -layers {Metal5 TopMetal1}

# Buffer macro grid: vias from the Metal4 supply pins to the Metal5 pairs
set buffer_macros {}
set list_macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set pattern "^[regsub -all {\W} [$inst getName] {\\&}]\$"
  switch [[$inst getMaster] getName] \
    $::buffer_macro { lappend buffer_macros $pattern } \
    $::list_macro { lappend list_macros $pattern }
}
define_pdn_grid -name buffer_macros -macro -instances $buffer_macros -voltage_domains PD_SW -halo {2 2 2 2}
add_pdn_connect -grid buffer_macros -layers {Metal4 Metal5}

# List macro grid: horizontal Metal5 across the Metal4 supply pins, joined to
# the always-on TopMetal1 straps
define_pdn_grid -name list_macros -macro -instances $list_macros -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid list_macros -layer Metal5 -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid list_macros -layers {Metal4 Metal5}
add_pdn_connect -grid list_macros -layers {Metal5 TopMetal1}
