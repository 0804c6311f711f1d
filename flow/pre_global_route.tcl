# Davao-TAS before global routing

source $::env(FLOW_DIR)/domain_cells.tcl

# Global routing hands its overflow to the detailed router (GLOBAL_ROUTE_ARGS
# has -allow_congestion), but the stage's incremental rounds call
# global_route -end_incremental without it and stop on the same overflow
# (GRT-0116, run route3). Each incremental end gets the flag too.
if {[lsearch -exact $::env(GLOBAL_ROUTE_ARGS) -allow_congestion] >= 0 && [info commands ::davao_global_route] eq ""} {
  rename ::global_route ::davao_global_route
  proc ::global_route {args} {
    if {[lsearch -exact $args -end_incremental] >= 0 && [lsearch -exact $args -allow_congestion] < 0} {
      lappend args -allow_congestion
    }
    return [::davao_global_route {*}$args]
  }
}
