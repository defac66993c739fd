# coiba_jbr, scan shift mode

set mode shift
set link_period 40.0
set apb_period 40.0
set scan_value 1

set root [file normalize [file join [file dirname [info script]] ../..]]
if {[info exists ::env(PROJECT_ROOT)]} {
  set root $::env(PROJECT_ROOT)
}
source $root/constraints/coiba_jbr/top.tcl
