# coiba_jbr after global placement: scan chains, then the checks that stop the flow

set link_flow [file normalize [file dirname [info script]]/../jbr_link]
source $link_flow/scan_stitch.tcl
source $link_flow/place_checks.tcl
