# SRAM placement of jbr_link
# Lane 0's two SRAMs form the west column and lane 1's the east column. The
# north row is in R0 (pins facing south) under the pin strip, the south row is
# in MX (pins facing north) on the core's south edge, so every data pin faces
# the middle channel that holds the write and read registers.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set srams {}
foreach inst [$block getInsts] {
  if { [string match RM_IHPSG13_2P_* [[$inst getMaster] getName]] } {
    lappend srams $inst
  }
}
if { [llength $srams] != 4 } {
  utl::error FLW 910 "Expected 4 SRAMs, found [llength $srams]."
}

# Columns by lane, rows by name within a lane
set by_lane [dict create]
foreach inst $srams {
  if { ![regexp {deskew(\d)} [$inst getName] -> lane] } {
    utl::error FLW 911 "SRAM [$inst getName] belongs to no deskew buffer."
  }
  dict lappend by_lane $lane [$inst getName]
}
if { [lsort [dict keys $by_lane]] != {0 1} } {
  utl::error FLW 912 "SRAMs are not split over deskew buffers 0 and 1."
}

set master [[lindex $srams 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set north_y [expr {$core_top - $::env(LINK_PIN_STRIP) - $height}]
set site_width 0.48

foreach lane {0 1} {
  set x [expr {$core_x + $::env(LINK_RX_WIDTH) + $lane * ($width + $::env(LINK_SRAM_GAP))}]
  set x [expr {round($x / $site_width) * $site_width}]
  lassign [lsort -dictionary [dict get $by_lane $lane]] north south
  place_macro -macro_name $north -location [list $x $north_y] -orientation R0 -exact
  place_macro -macro_name $south -location [list $x $core_y] -orientation MX -exact
}

# Keep-out around every SRAM, clipped to the core
set halo $::env(LINK_SRAM_HALO)
foreach inst $srams {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin] / double($dbu) - $halo, $core_x)}]
  set y0 [expr {max([$box yMin] / double($dbu) - $halo, $core_y)}]
  set x1 [expr {[$box xMax] / double($dbu) + $halo}]
  set y1 [expr {min([$box yMax] / double($dbu) + $halo, $core_top)}]
  create_blockage -region [list $x0 $y0 $x1 $y1]
}
