# jbr_link before global routing: layer capacities, trunk layers and pin diodes

# Most pin access and short wiring is on Metal2 and Metal3. Leaving room there
# roughly halves detailed routing at this size.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# The clock range applies to clock nets that drive no register, which are the trunk nets.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(LINK_TRUNK_LAYERS)

# Pin diodes
# The partition's abstract carries no antenna values, so the top's router
# cannot see what its wires add to the gates behind the pins. A diode on every
# input, beside its first load, protects those gates.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $::env(LINK_PIN_DIODE)]
set count 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] != "INPUT" } {
    continue
  }
  set net [$bterm getNet]
  set load NULL
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "INPUT" } {
      set load [$iterm getInst]
      break
    }
  }
  if { $load == "NULL" } {
    continue
  }
  set inst [odb::dbInst_create $block $diode pin_diode_$count]
  $inst setLocation {*}[$load getLocation]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr count
}
global_connect
detailed_placement
check_placement -verbose
utl::info FLW 970 "Placed $count diodes at the partition's inputs."
