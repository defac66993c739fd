# Parasitics of the routed coiba_jbr at one corner, for the hand-off views
# Run once a corner (CORNERS=slow, then fast).

source $::env(SCRIPTS_DIR)/load.tcl
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 993 "Write one corner a session, not $::env(CORNERS)."
}
set corner [lindex $::env(CORNERS) 0]
set views $::env(TOP_VIEWS_DIR)
file mkdir $views
load_design 6_final.odb 6_final.sdc

# The partition's views extract every corner with the platform's rules, and
# the top's wires are extracted the same way, so that both levels agree.
# The extractor leaves a file in the working folder, so it runs in the flow's own.
cd $::env(OBJECTS_DIR)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/$::env(DESIGN_NAME)_$corner.spef
utl::info FLW 994 "Wrote the $corner parasitics in $views."
