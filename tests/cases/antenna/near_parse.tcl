# Reads NEAR_REPORT with the top's antenna ECO parser (flow/coiba_jbr/antenna_parse.tcl)
# at a share of 0.9 and prints the gates it selects: make reports-bad.
source [file join [file dirname [file normalize [info script]]] .. .. .. flow coiba_jbr antenna_parse.tcl]
set near [::top_antenna_parse $::env(NEAR_REPORT) 0.9]
puts "ANTENNA-NEAR [dict size $near]: [dict keys $near]"
