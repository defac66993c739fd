# jbr_link after global placement: scan chains, then the checks that stop the flow

source [file dirname [info script]]/scan_stitch.tcl
source [file dirname [info script]]/place_checks.tcl
