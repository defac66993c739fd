# Partitions after the floorplan step
# They are placed with the pins and the spine, which follow them, so the macro
# step only checks that all four are placed and fixed.
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] != "jbr_link" } {
    continue
  }
  if { [$inst getPlacementStatus] != "FIRM" } {
    utl::error FLW 966 "Partition [$inst getName] is [$inst getPlacementStatus], not FIRM."
  }
  incr placed
}
if { $placed != 4 } {
  utl::error FLW 967 "$placed partitions placed, not 4."
}
