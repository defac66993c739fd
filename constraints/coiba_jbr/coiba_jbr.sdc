# coiba_jbr, for the flow: functional timing with the scan controls left free, so that
# placement and repair also see the shift paths

set mode flow
set link_period 7.5
set apb_period 20.0
set scan_value {}

set root [file normalize [file join [file dirname [info script]] ../..]]
if {[info exists ::env(PROJECT_ROOT)]} {
  set root $::env(PROJECT_ROOT)
}
source $root/constraints/coiba_jbr/top.tcl
