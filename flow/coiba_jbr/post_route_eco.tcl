# coiba_jbr ECO after detailed routing (LINK_ECO_POST_DRT_TCL)
# Sourced by flow/jbr_link/eco.tcl after its detailed route and antenna rounds,
# in the same session. Nets left in a routing violation are routed again on
# wider guides (short_eco.tcl), then the gates near the antenna limit get their
# diodes (antenna_eco.tcl), and the first step runs once more on what that
# route leaves.
set ::top_eco_dir [file dirname [file normalize [info script]]]
source $::top_eco_dir/short_eco.tcl
source $::top_eco_dir/antenna_eco.tcl
source $::top_eco_dir/short_eco.tcl
