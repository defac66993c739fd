# Clock corridor and scan flops of jbr_link, after the floorplan is made

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Clock corridor
# The top's link_clk spine runs down this strip on Metal4 over every partition,
# so no cell may sit there and the partition keeps Metal4 free.
set half_width [expr {$::env(LINK_CORRIDOR_WIDTH) / 2.0}]
set x0 [expr {$::env(LINK_CORRIDOR_X) - $half_width}]
set x1 [expr {$::env(LINK_CORRIDOR_X) + $half_width}]
set y0 [expr {[$die yMin] / double($dbu)}]
set y1 [expr {[$die yMax] / double($dbu)}]
create_blockage -region [list $x0 $y0 $x1 $y1]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal4] \
  [expr {round($x0 * $dbu)}] [$die yMin] [expr {round($x1 * $dbu)}] [$die yMax]

source [file dirname [info script]]/scan_replace.tcl
