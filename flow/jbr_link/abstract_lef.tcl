# LEF abstract of jbr_link for the top
# Metal1 to Metal5 are blocked whole except the clock corridor on Metal4, where
# the top's spine runs. TopMetal1 is blocked only at the supply straps, so that
# the top can route over the partition between them.

proc ::link_write_abstract { lef } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set corridor_west [expr {$::env(LINK_CORRIDOR_X) - $::env(LINK_CORRIDOR_WIDTH) / 2.0}]
  set corridor_east [expr {$::env(LINK_CORRIDOR_X) + $::env(LINK_CORRIDOR_WIDTH) / 2.0}]
  write_abstract_lef -bloat_occupied_layers $lef

  set obstructions "  OBS\n"
  foreach layer {Metal1 Metal2 Metal3 Metal5} {
    append obstructions "    LAYER $layer ;\n      RECT 0 0 $width $height ;\n"
  }
  append obstructions "    LAYER Metal4 ;\n"
  append obstructions "      RECT 0 0 $corridor_west $height ;\n"
  append obstructions "      RECT $corridor_east 0 $width $height ;\n"
  append obstructions "    LAYER TopMetal1 ;\n"
  set spacing 1.64
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [[$box getTechLayer] getName] != "TopMetal1" } {
          continue
        }
        append obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" \
          [expr {[$box xMin] / double($dbu) - $spacing}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu) + $spacing}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  append obstructions "  END\n"

  set stream [open $lef]
  set text [read $stream]
  close $stream
  if { ![regsub {  OBS\n.*?  END\n} $text $obstructions text] } {
    utl::error FLW 990 "The abstract has no obstruction section to replace."
  }
  set stream [open $lef w]
  puts -nonewline $stream $text
  close $stream
}
