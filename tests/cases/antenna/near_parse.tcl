# Reads NEAR_REPORT with the top's antenna ECO parser (flow/coiba_jbr/antenna_parse.tcl)
# at a share of 0.9 and prints the gates it selects; with NEAR_AFTER, reads that
# report as the one after the diodes' route, stops (FLW-0947) if a selected
# gate is at or above its limit there, and warns (FLW-0981) if one is still
# above the share below its limit: make reports-bad.
source [file join [file dirname [file normalize [info script]]] .. .. .. flow coiba_jbr antenna_parse.tcl]
set near [::top_antenna_parse $::env(NEAR_REPORT) 0.9]
puts "ANTENNA-NEAR [dict size $near]: [dict keys $near]"
if { [info exists ::env(NEAR_AFTER)] } {
  set after [::top_antenna_parse $::env(NEAR_AFTER) 0.9]
  ::top_antenna_left $near $after
  puts "ANTENNA-LEFT 0"
}
