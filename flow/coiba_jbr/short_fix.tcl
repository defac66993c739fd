# coiba_jbr ECO, last step: nets left in a routing violation, routed again in a session of their own
# Run after the ECO's session (flow/jbr_link/eco.tcl) on its 6_1_fill.odb, and
# before its final report and GDS (coiba_jbr.mk). It reads the markers of the
# ECO's last route (6_eco_drc.rpt) and, if there are any, routes the nets in
# them again with short_eco.tcl's repair, in this new session, and writes
# 6_1_fill.odb again.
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

# The clock nets' non-default rule (twice the spacing on Metal4 and Metal5) is
# taken off for the route and put back after it. With it, the router of a new
# session began with 372 spacing markers on Metal4 and Metal5, which the ECO's
# session had not reported, and routed those clock nets again: 11 of them then
# broke the antenna rule (a trial on the base route's database of r44).
set block [ord::get_db_block]
set ruled {}
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    lappend ruled $net [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
# short_eco.tcl runs its repair once sourced.
source [file join [file dirname [file normalize [info script]]] short_eco.tcl]
foreach {net rule} $ruled {
  $net setNonDefaultRule $rule
}
utl::info FLW 929 "[expr {[llength $ruled] / 2}] nets routed around with their non-default rule taken off, and given it back."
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
