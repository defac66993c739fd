# Hand-off views of the routed jbr_link at one corner
# Run once a corner (CORNERS=slow, typ, fast): with several loaded, every
# timing model gets the slow corner's clock-to-output.

source $::env(SCRIPTS_DIR)/load.tcl
set corner [lindex $::env(CORNERS) 0]
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 991 "Write one corner a session, not $::env(CORNERS)."
}
set views $::env(LINK_VIEWS_DIR)
file mkdir $views

# Constraints without the input driving cells, which write_timing_model would
# otherwise count into every arc from an input, the clock port's too
set stream [open $::env(RESULTS_DIR)/6_final.sdc]
set lines [split [read $stream] "\n"]
close $stream
set stream [open $::env(RESULTS_DIR)/6_views.sdc w]
puts $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $stream
load_design 6_final.odb 6_views.sdc
set_propagated_clock [all_clocks]

# Parasitics of this corner, as sign-off extracts them (extract.tcl)
# The extractor leaves a file in the working folder, so it runs in the flow's own.
source [file dirname [info script]]/extract.tcl
cd $::env(OBJECTS_DIR)
::link_extract_nominal $::env(RCX_RULES) $::env(OBJECTS_DIR)/views_${corner}_nominal.spef
::link_extract_scaled $::env(OBJECTS_DIR)/views_${corner}_nominal.spef $views/jbr_link_$corner.spef $corner
read_spef $views/jbr_link_$corner.spef

# Timing model
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name jbr_link_$corner $views/jbr_link_$corner.lib

# The abstract once, with the first corner
if { $corner == "slow" } {
  source [file dirname [info script]]/abstract_lef.tcl
  ::link_write_abstract $views/jbr_link.lef
}
utl::info FLW 992 "Wrote the $corner views in $views."
