# Layout picture of a database: openroad -gui with LAYOUT_ODB and LAYOUT_PNG set,
# and LAYOUT_AREA (x0 y0 x1 y1 in um) for a part of it

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
if { [info exists ::env(LAYOUT_AREA)] } {
  set area $::env(LAYOUT_AREA)
}
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
save_image -area $area -width 2000 $::env(LAYOUT_PNG)
