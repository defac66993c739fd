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

# The top's wires are extracted as the partition's views are, and as sign-off
# extracts them (flow/jbr_link/extract.tcl), so that both levels agree.
# The extractor leaves a file in the working folder, so it runs in the flow's own.
source [file dirname [info script]]/../jbr_link/extract.tcl
cd $::env(OBJECTS_DIR)
::link_extract_nominal $::env(RCX_RULES) $::env(OBJECTS_DIR)/views_${corner}_nominal.spef
::link_extract_scaled $::env(OBJECTS_DIR)/views_${corner}_nominal.spef $views/$::env(DESIGN_NAME)_$corner.spef $corner
utl::info FLW 994 "Wrote the $corner parasitics in $views."
