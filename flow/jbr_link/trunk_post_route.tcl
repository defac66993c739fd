# jbr_link after detailed routing: trunk nets with wire below the trunk layers
# routed again from their pins (trunk_round.tcl), in the route's own session,
# with the route's arguments and antenna rounds (the flow's detail_route.tcl)
source [file dirname [info script]]/trunk_round.tcl

proc ::link_post_route { } {
  detailed_route {*}$::all_args
  set iteration 0
  while { [check_antennas] && $iteration < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    repair_antennas
    detailed_route {*}$::all_args
    incr iteration
  }
}

for {set round 1} {$round <= $::env(LINK_TRUNK_ROUNDS)} {incr round} {
  if { [::link_trunk_round ::link_post_route] == 0 } {
    break
  }
}
