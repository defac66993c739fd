# Spine nets before detailed routing
# The spine, its repeaters and the taps are dont_touch so that repair leaves them
# alone. Antenna repair after detailed routing must be able to put a diode on
# them (ODB-0373 otherwise), and no repair follows it, so the flag goes here.
set block [ord::get_db_block]
set freed 0
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } {
    $net setDoNotTouch 0
    incr freed
  }
}
utl::info FLW 960 "Freed $freed dont_touch nets for antenna repair."

# Routing layers
# The global router's range reaches TopMetal2 (fastroute.tcl), and the
# detailed router takes its own from the same setting, so it ends at TopMetal1
# here.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(TOP_TRUNK_LAYERS)

# Trunk guides
# The global router gives each pin of a trunk net its whole routing cell on
# Metal1 to Metal3, and lays short connections between nearby tree pins there
# too, so the detailed router ran 2 to 14 um of Metal2 and Metal3 on 34 of the
# 67 trunk nets (r12). On every net with the trunk rule, each lower guide is
# cut down to the pins it holds, plus a margin inside the trunk rule's pin
# allowance, and the same box is given on Metal4 and Metal5 instead, so the
# route between the pins must run on the trunk layers.
set tech [[ord::get_db] getTech]
set trunk_layers [lmap name [split $::env(TOP_TRUNK_LAYERS) -] {$tech findLayer $name}]
set lowest [[lindex $trunk_layers 0] getRoutingLevel]
set margin [expr {round($::env(TOP_TRUNK_PIN_MARGIN) * [$block getDbUnitsPerMicron])}]
set rule [$block findNonDefaultRule clock_trunk]
proc add_guide { net layer via_layer box to_term } {
  set rect [odb::Rect]
  $rect init {*}$box
  set guide [odb::dbGuide_create $net $layer $via_layer $rect 0]
  $guide setIsConnectedToTerm $to_term
}
set trunks 0
set cut 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] != $rule } {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getBBox]
  }
  set lower {}
  foreach guide [$net getGuides] {
    if { [[$guide getLayer] getRoutingLevel] < $lowest } {
      set box [$guide getBox]
      lappend lower [list [$guide getLayer] [$guide getViaLayer] [$guide isConnectedToTerm] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      odb::dbGuide_destroy $guide
    }
  }
  set covered [dict create]
  foreach entry $lower {
    lassign $entry layer via_layer to_term box
    lassign $box x0 y0 x1 y1
    foreach pin $pins {
      set piece [list [expr {max($x0, [$pin xMin] - $margin)}] [expr {max($y0, [$pin yMin] - $margin)}] \
                      [expr {min($x1, [$pin xMax] + $margin)}] [expr {min($y1, [$pin yMax] + $margin)}]]
      if { [lindex $piece 0] < [lindex $piece 2] && [lindex $piece 1] < [lindex $piece 3] } {
        add_guide $net $layer $via_layer $piece $to_term
      }
    }
    if { ![dict exists $covered $box] } {
      dict set covered $box 1
      add_guide $net [lindex $trunk_layers 0] [lindex $trunk_layers 1] $box 0
      add_guide $net [lindex $trunk_layers 1] [lindex $trunk_layers 1] $box 0
    }
    incr cut
  }
  incr trunks
}
utl::info FLW 961 "Cut $cut lower guides of $trunks trunk nets to their pins, with Metal4 and Metal5 over them."
