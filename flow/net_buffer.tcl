# Davao-TAS buffer between a net's driver and its loads

source $::env(FLOW_DIR)/geometry.tcl

# Insert a buffer at x y (um) and move every load of the net to its output
# The buffer is drawn in the database directly, because insert_buffer stops on
# the estimator's state once scan stitching has changed the netlist (EST-0104
# in global placement).
proc insert_net_buffer {net master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_out"]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}
