# Davao-TAS after the power grid

# Join VSS across the gap between the always-on and the switched rows
# The rows, and with them the rails, are cut at the switched region's west
# edge (flow/rows.tcl), and the grid builder draws nothing across the gap,
# so VSS of the two domains met only through the strips: the grid check
# found the switched VSS apart from the always-on VSS on the floorplan, and
# the sign-off found 601 mV of drop on VSS at the west edge (run route3).
# Each always-on VSS rail that ends at the gap is continued on Metal1 to the
# switched rail at the same height. VDD_AON and VDD_SW stay apart.
# A rail ends at the gap, or inside it where the grid builder ran it on to
# an always-on VSS strap that lies over the gap: with the fence at
# 1,219.2 um the rails reached the strap's east edge at 1,216.8 um, and an
# exact match at the gap's start joined none of them.

source $::env(FLOW_DIR)/geometry.tcl
source $::env(FLOW_DIR)/rows.tcl

set block [ord::get_db_block]
set metal1 [[[ord::get_db] getTech] findLayer Metal1]
set ground [$block findNet VSS]
lassign [datapath_box] dp_xl dp_yl dp_xh dp_yh
set edge [dbu $dp_xl]
set gap_start [expr {$edge - [dbu $::domain_gap]}]

# Heights of the switched VSS rails that start at the edge
set switched {}
foreach swire [$ground getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $metal1 && [$box xMin] == $edge} {
      dict set switched [$box yMin] [$box yMax]
    }
  }
}

set bridges {}
foreach swire [$ground getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $metal1 || [$box xMax] < $gap_start || [$box xMax] >= $edge} {
      continue
    }
    if {[dict exists $switched [$box yMin]] && [dict get $switched [$box yMin]] == [$box yMax]} {
      lappend bridges [list [$box xMax] [$box yMin] [$box yMax]]
    }
  }
}
set wire [odb::dbSWire_create $ground ROUTED]
foreach bridge $bridges {
  lassign $bridge x_low y_low y_high
  odb::dbSBox_create $wire $metal1 $x_low $y_low $edge $y_high STRIPE
}
puts "Grid: [llength $bridges] VSS rails joined across the domain gap"

# Join the strips' VSS to the switched VSS straps
# The grid builder stops every switched TopMetal1 strap at the switched
# fence, 1.64 um short of the always-on VSS piece in line with it over each
# strip. Each such gap is closed on TopMetal1. VDD_AON and VDD_SW stay apart.
set top_metal [[[ord::get_db] getTech] findLayer TopMetal1]
lassign [region_extent [$block findRegion PD_SW]] fence_xl fence_yl fence_xh fence_yh

# Collect the switched straps and the strip pieces by their x extent
set straps {}
set pieces {}
foreach swire [$ground getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $top_metal} {
      continue
    }
    set extent [list [$box xMin] [$box xMax]]
    if {[$box yMin] == $fence_yl && [$box yMax] == $fence_yh} {
      dict set straps $extent 1
    } elseif {[$box yMax] < $fence_yl || [$box yMin] > $fence_yh} {
      dict lappend pieces $extent [list [$box yMin] [$box yMax]]
    }
  }
}

set joins 0
dict for {extent spans} $pieces {
  if {![dict exists $straps $extent]} {
    continue
  }
  lassign $extent x_low x_high
  foreach span $spans {
    lassign $span y_low y_high
    if {$y_high < $fence_yl} {
      odb::dbSBox_create $wire $top_metal $x_low $y_high $x_high $fence_yl STRIPE
    } else {
      odb::dbSBox_create $wire $top_metal $x_low $fence_yh $x_high $y_low STRIPE
    }
    incr joins
  }
}
puts "Grid: $joins VSS strap ends joined to the strips"
