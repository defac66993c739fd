# Read registers at their SRAM data pins, held there through global placement
# Left to the placer, the registers went up to 250 um east of their pins,
# towards the crossbar, and the SRAM outputs then drove up to 67 fF against
# their limit of 64 fF at sign-off. Even bits take the first free row beside the
# SRAM's pin edge and odd bits the second, so that the write side keeps room in
# both rows.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_y [$core yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set halo [expr {round($::env(LINK_SRAM_HALO) * $dbu)}]

proc ::link_row_at { x y } {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { [$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax] } {
      return $row
    }
  }
  return NULL
}

set ::link_read_registers {}
foreach sram [$block getInsts] {
  if { ![string match RM_IHPSG13_2P_* [[$sram getMaster] getName]] } {
    continue
  }
  set box [$sram getBBox]
  # MX faces its pins north, R0 south
  if { [$sram getOrient] == "MX" } {
    set first [expr {$core_y + int(ceil(double([$box yMax] + $halo - $core_y) / $row_height)) * $row_height}]
    set step $row_height
  } else {
    set first [expr {$core_y + (int(floor(double([$box yMin] - $halo - $core_y) / $row_height)) - 1) * $row_height}]
    set step [expr {-$row_height}]
  }

  set placed 0
  foreach iterm [$sram getITerms] {
    if { ![regexp {^B_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit] } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if { [$load getInst] != $sram && [[[$load getInst] getMaster] isSequential] } {
        lappend loads [$load getInst]
      }
    }
    if { [llength $loads] != 1 } {
      utl::error FLW 940 "[$sram getName]/B_DOUT\[$bit\] drives [llength $loads] registers, not one."
    }
    set register [lindex $loads 0]
    set pin [$iterm getBBox]
    set width [[$register getMaster] getWidth]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
    set x [expr {int(round(double($x) / $site_width)) * $site_width}]
    set y [expr {$first + ($bit % 2) * $step}]
    set row [::link_row_at $x $y]
    if { $row == "NULL" } {
      utl::error FLW 943 "No row at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) for [$register getName]."
    }
    $register setOrient [$row getOrient]
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    lappend ::link_read_registers $register
    incr placed
  }
  if { $placed != 32 } {
    utl::error FLW 941 "[$sram getName]: $placed read registers placed, not 32."
  }
}
utl::info FLW 942 "[llength $::link_read_registers] read registers placed at their SRAM data pins."
