# coiba_jbr ECO, last step: nets left in a routing violation, routed again in a session of their own
# Run after the ECO's session (flow/jbr_link/eco.tcl) on its 6_1_fill.odb, and
# before the open-net and setup repair (open_fix.tcl). It routes every net with
# a non-default rule again, repairs the markers of the ECO's last route
# (6_eco_drc.rpt) with short_eco.tcl's repair, routes the trunk nets with
# lower-layer runs again from their pins (trunk_round.tcl), all in this new
# session, and writes 6_1_fill.odb again.
#
# On r44 the same 7 TopMetal1 markers over u_link0 stayed through every round
# of that repair inside the ECO's session (FLW-0917), where the router kept
# the wires of the nets around them. In a session of its own the base route's
# 19 markers at that spot went in one round (a trial on that database).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set report $::env(REPORTS_DIR)/6_eco_drc.rpt
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(TOP_TRUNK_LAYERS)

# The ECO's route, with its antenna rounds (flow/jbr_link/eco.tcl), on the
# layout without its filler cells, which are placed again at the end
remove_fillers
proc ::link_eco_route { } {
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
  if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route {*}$route_args
  set iteration 0
  while { [check_antennas] && $iteration < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    repair_antennas
    detailed_route {*}$route_args
    incr iteration
  }
}

# Every net with a non-default rule loses its wire and is routed again in this
# session, from its trunk guides and with the rule in force. A router in a new
# session reads the Metal4 and Metal5 jogs of the wires that another session's
# router laid with the rule as spacing markers within one net, and routes those
# pieces again off their guides. In trials on the base route of r45 (run r46)
# it found 372 such markers, where that route's own session had found none,
# and its repair left 11 antenna violations and 75 more link_clk trunk nets with
# lower-layer runs. With their wires gone, the nets are routed in full, as in
# the ECO's own route.
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 929 "$cleared nets with a non-default rule are routed again with it."
# short_eco.tcl runs its repair once sourced; with no marker to repair, the
# route runs once on its own.
source [file join [file dirname [file normalize [info script]]] short_eco.tcl]
if { ![design_is_routed] } {
  ::link_eco_route
}
# Trunk nets with lower-layer runs, routed again from their pins (trunk_round.tcl)
source [file join [file dirname [file normalize [info script]]] ../jbr_link/trunk_round.tcl]
for {set round 1} {$round <= $::env(LINK_TRUNK_ROUNDS)} {incr round} {
  if { [::link_trunk_round ::link_eco_route] == 0 } {
    break
  }
}
set markers [::top_short_markers $report]
if { [llength $markers] } {
  utl::warn FLW 919 "[llength $markers] routing markers are left after the ECO."
}
if { [check_antennas] } {
  utl::warn FLW 978 "Antenna violations are left after the short repair."
}
if { ![design_is_routed] } {
  utl::error FLW 928 "The short repair left unrouted nets."
}
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
