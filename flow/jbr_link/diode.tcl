# One antenna diode, placed at (x, y) in database units and joined to net.
# The partition's pin and SRAM diodes (global_route.tcl), the top's diodes at the
# partitions (flow/coiba_jbr/global_route.tcl) and its diodes after the ECO
# (flow/coiba_jbr/antenna_eco.tcl) are made here. odb refuses a new connection
# to a dont_touch net (the top's feed and spine nets), so the flag is lifted for
# the connection and put back.
proc ::link_add_diode { block master name net x y } {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $held
  return $inst
}
