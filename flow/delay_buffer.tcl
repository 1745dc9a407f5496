# One buffer in front of an input pin, placed on the pin
if {[info level] > 0} { uplevel #0 [list source [info script]]; return }

proc insert_delay_buffer {iterm master name} {
  set block [ord::get_db_block]
  set feed [$iterm getNet]
  lassign [$iterm getAvgXY] ok x y
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  return $buffer
}
