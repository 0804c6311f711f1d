# Davao-TAS clock buffer drawn in the database

# Create a buffer named name of master, driven from input_net, with a clock
# net of its own on its output, placed at x y (database units)
# Returns the buffer and its output net.
proc create_clock_buffer {master name input_net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $buffer $output]
}
