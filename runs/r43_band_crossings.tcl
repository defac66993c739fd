# Signal nets with pins on both sides of each partition band (run r43); ODB names a top database
read_db $::env(ODB)
set block [ord::get_db_block]
set bands {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "jbr_link"} {
    set box [$inst getBBox]
    lappend bands [list [$inst getName] [$box yMin] [$box yMax]]
  }
}
set dbu [$block getDbUnitsPerMicron]
foreach band [lsort -index 1 -integer -decreasing $bands] {
  lassign $band name ylo yhi
  set west 0; set all 0; set inside 0; set inside400 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set below 0; set above 0; set xmin 1e12; set xmax -1e12
    foreach it [$net getITerms] {
      if {[[$it getInst] getName] eq $name} continue
      lassign [$it getAvgXY] ok x y
      if {!$ok} { set b [[$it getInst] getBBox]; set x [$b xMin]; set y [$b yMin] }
      if {$y < $ylo} { set below 1 } elseif {$y > $yhi} { set above 1 }
      set xmin [expr {min($xmin, $x)}]; set xmax [expr {max($xmax, $x)}]
    }
    foreach bt [$net getBTerms] {
      set b [$bt getBBox]
      set y [$b yMin]; set x [$b xMin]
      if {$y < $ylo} { set below 1 } elseif {$y > $yhi} { set above 1 }
      set xmin [expr {min($xmin, $x)}]; set xmax [expr {max($xmax, $x)}]
    }
    if {$below && $above} {
      incr all
      if {$xmin < 250 * $dbu} { incr west }
      if {$xmax < 250 * $dbu} { incr inside }
      if {$xmax < 400 * $dbu} { incr inside400 }
    }
  }
  puts [format "%s: %d nets cross the band; %d with a pin at x < 250 um; %d wholly at x < 250 um, %d at x < 400 um" $name $all $west $inside $inside400]
}
