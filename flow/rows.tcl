# Davao-TAS rows of the two domains
#
# The power grid gives each row the rails of the domain that the row lies
# in, and takes a row that reaches into the switched region as a switched
# row along its whole length. Rows that ran from the west edge through the
# always-on region into the switched region therefore got VDD_SW rails under
# every always-on cell (run route2). Each such row is cut in two here: an
# always-on row that ends a gap short of the switched region, and a switched
# row from its west edge. The gap keeps the rails of the two supplies and
# the wells under them apart.
#
# The first strip row beyond the region's north or south edge shares one rail
# with the outermost switched row. Where that rail is a power rail (VDD at
# the bottom of a flipped row on the north edge, at the top of an upright
# row on the south edge), the grid drew it as VDD_SW from the region into the
# always-on region, against the always-on row's VDD_AON rail (run route7:
# an LVS short on Metal1 at 1134.59, 1168.02 um). Such a row is cut too.

source $::env(FLOW_DIR)/geometry.tcl

# Gap between the always-on and the switched rows in um, a whole number of
# sites
set ::domain_gap 5.76

proc split_domain_rows {} {
  set block [ord::get_db_block]
  lassign [datapath_box] dp_xl dp_yl dp_xh dp_yh
  set cut [dbu $dp_xl]
  set gap [dbu $::domain_gap]
  set split 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    if {[$box xMin] >= $cut - $gap || [$box xMax] <= $cut} {
      continue
    }
    set orient [$row getOrient]
    set inside [expr {$y >= [dbu $dp_yl] && $y < [dbu $dp_yh]}]
    set north_edge [expr {$y == [dbu $dp_yh] && $orient eq "MX"}]
    set south_edge [expr {[$box yMax] == [dbu $dp_yl] && $orient eq "R0"}]
    if {!$inside && !$north_edge && !$south_edge} {
      continue
    }
    set site [$row getSite]
    set pitch [$row getSpacing]
    set name [$row getName]
    set x [$box xMin]
    set west_sites [expr {($cut - $gap - $x) / $pitch}]
    set east_sites [expr {([$box xMax] - $cut) / $pitch}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block "${name}_aon" $site $x $y $orient HORIZONTAL $west_sites $pitch
    }
    odb::dbRow_create $block "${name}_sw" $site $cut $y $orient HORIZONTAL $east_sites $pitch
    incr split
  }
  puts [format "Rows: %d rows cut at the switched region's west edge %.2f um, with a %.2f um gap" \
    $split $dp_xl $::domain_gap]
}
