# The ECO's step before detailed routing: the top's own (detail_route.tcl), then
# TopMetal1 tracks clear of the supply straps
# tracks.tcl lays TopMetal1 at one pitch, and 171 of its 934 tracks lie closer to
# a partition's TopMetal1 strap than a wire and its spacing allow. The detailed
# router used them where the strip's nets cross the partitions, and 17 to 31
# TopMetal1 shorts against the straps and the neighbouring tracks stayed after
# 20 passes (run r23). The ECO's route therefore gets only the clear tracks.

source [file dirname [info script]]/detail_route.tcl

set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer TopMetal1]
set grid [$block findTrackGrid $layer]
lassign [$grid getGridPatternX 0] x_origin x_count x_step
lassign [$grid getGridPatternY 0] y_origin y_count y_step

# Supply shapes on TopMetal1: the partitions' strap pins and the top's own straps
set straps {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { [$inst getOrient] != "R0" } {
    utl::error FLW 911 "Partition [$inst getName] is not in R0."
  }
  set origin [lindex [$inst getOrigin] 0]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box getTechLayer] == $layer } {
          lappend straps [list [expr {$origin + [$box xMin]}] [expr {$origin + [$box xMax]}]]
        }
      }
    }
  }
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { [$box getTechLayer] == $layer && [$box getDY] > [$box getDX] } {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# A track is clear when a wire on it keeps the layer's spacing to every strap.
set half_wire [expr {[$layer getWidth] / 2}]
set clearance [expr {$half_wire + [$layer getSpacing]}]
set clear {}
for {set index 0} {$index < $x_count} {incr index} {
  set x [expr {$x_origin + $index * $x_step}]
  set free 1
  foreach strap $straps {
    if { $x > [lindex $strap 0] - $clearance && $x < [lindex $strap 1] + $clearance } {
      set free 0
      break
    }
  }
  lappend clear $free
}

# One pattern for each run of clear tracks
odb::dbTrackGrid_destroy $grid
set grid [odb::dbTrackGrid_create $block $layer]
$grid addGridPatternY $y_origin $y_count $y_step
set runs 0
set kept 0
set start -1
for {set index 0} {$index <= $x_count} {incr index} {
  if { $index < $x_count && [lindex $clear $index] } {
    if { $start < 0 } {
      set start $index
    }
    continue
  }
  if { $start >= 0 } {
    $grid addGridPatternX [expr {$x_origin + $start * $x_step}] [expr {$index - $start}] $x_step
    incr runs
    incr kept [expr {$index - $start}]
    set start -1
  }
}
utl::info FLW 910 "TopMetal1: $kept of $x_count tracks clear of [llength $straps] supply straps, in $runs patterns."
