# jbr_link, functional mode

set mode func
set link_period 7.5
set scan_value 0

set root [file normalize [file join [file dirname [info script]] ../..]]
if {[info exists ::env(PROJECT_ROOT)]} {
  set root $::env(PROJECT_ROOT)
}
source $root/constraints/jbr_link/partition.tcl
