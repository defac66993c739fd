# Routing tracks of coiba_jbr

# Metal1 to Metal5 on the cells' grid
# The platform's tracks miss the cells' pin grid, so these use the site width
# across and a ninth of the row height along. The partitions sit on whole sites
# and rows, so their pins lie on the same tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# TopMetal1 between the partitions' straps
# A 1.64 um wire with 1.64 um spacing needs a 3.28 um pitch, which the
# platform's 2.28 um tracks do not give. The offset is the one that leaves the
# most tracks clear of the partitions' TopMetal1 straps, read from the abstract.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set link_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set straps {}
foreach lib [[ord::get_db] getLibs] {
  set master [$lib findMaster jbr_link]
  if { $master == "NULL" } {
    continue
  }
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] != "POWER" && [$mterm getSigType] != "GROUND" } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [[$box getTechLayer] getName] == "TopMetal1" } {
          lappend straps [list [expr {$link_x + [$box xMin] / double($dbu)}] \
                               [expr {$link_x + [$box xMax] / double($dbu)}]]
        }
      }
    }
  }
}
if { [llength $straps] == 0 } {
  utl::error FLW 970 "The partition's abstract has no TopMetal1 supply straps."
}

set track_pitch 3.28
set wire_width 1.64
set clearance [expr {$wire_width / 2 + 1.64}]
set straps [lsort -real -index 0 $straps]
set best_offset 0
set best_count -1
for {set step 0} {$step < round($track_pitch / 0.02)} {incr step} {
  set offset [expr {$step * 0.02}]
  set count 0
  set next 0
  for {set x $offset} {$x < $die_width} {set x [expr {$x + $track_pitch}]} {
    while { $next < [llength $straps] && [lindex $straps $next 1] + $clearance <= $x } {
      incr next
    }
    if { $next == [llength $straps] || [lindex $straps $next 0] - $clearance >= $x } {
      incr count
    }
  }
  if { $count > $best_count } {
    set best_count $count
    set best_offset $offset
  }
}
make_tracks TopMetal1 -x_offset $best_offset -x_pitch $track_pitch -y_offset 1.46 -y_pitch 2.28
utl::info FLW 971 [format "TopMetal1 tracks at %.2f um from %.2f um: %d of %d clear of %d partition straps." \
  $track_pitch $best_offset $best_count [expr {int($die_width / $track_pitch)}] [llength $straps]]

make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
