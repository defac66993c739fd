# Free TopMetal1 tracks over each partition band near the west edge (run r43); ODB names a top database
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer TopMetal1]
set dbu [$block getDbUnitsPerMicron]
set grid [$block findTrackGrid $layer]
set xs [$grid getGridX]
puts "TopMetal1 direction [$layer getDirection], pitch [expr {[$layer getPitch]/double($dbu)}] um, width [expr {[$layer getWidth]/double($dbu)}], spacing [expr {[$layer getSpacing]/double($dbu)}]; x tracks [llength $xs]"
# shapes on TopMetal1: obstructions, special wires, and the partition masters' obstructions
set boxes {}
foreach ob [$block getObstructions] {
  set b [$ob getBBox]
  if {[$b getTechLayer] eq $layer} { lappend boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] }
}
set nobs [llength $boxes]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach sw [$net getSWires] {
    foreach w [$sw getWires] {
      if {[$w getTechLayer] eq $layer} { lappend boxes [list [$w xMin] [$w yMin] [$w xMax] [$w yMax]] }
    }
  }
}
set nsw [expr {[llength $boxes] - $nobs}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "jbr_link"} continue
  # the partitions stand in R0
  lassign [$inst getOrigin] ox oy
  foreach ob [[$inst getMaster] getObstructions] {
    if {[$ob getTechLayer] ne $layer} continue
    lappend boxes [list [expr {$ox + [$ob xMin]}] [expr {$oy + [$ob yMin]}] [expr {$ox + [$ob xMax]}] [expr {$oy + [$ob yMax]}]]
  }
}
puts "shapes on TopMetal1: $nobs blockages, $nsw supply wires, [expr {[llength $boxes]-$nobs-$nsw}] partition obstructions"
set half [expr {[$layer getWidth]/2 + [$layer getSpacing]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "jbr_link"} continue
  set bb [$inst getBBox]
  set ylo [$bb yMin]; set yhi [$bb yMax]
  foreach limit {250 400 1000} {
    set free 0; set total 0
    foreach x $xs {
      if {$x >= $limit * $dbu} break
      incr total
      set blocked 0
      foreach b $boxes {
        lassign $b bx0 by0 bx1 by1
        if {$bx0 - $half < $x && $x < $bx1 + $half && $by0 < $yhi && $by1 > $ylo} { set blocked 1; break }
      }
      if {!$blocked} { incr free }
    }
    puts [format "%s: x < %d um: %d of %d TopMetal1 tracks free over the band" [$inst getName] $limit $free $total]
  }
}
