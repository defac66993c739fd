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
# 67 trunk nets (r12). On every net with the trunk rule, the lower guides go,
# and each of their boxes is given on Metal4 and Metal5 instead. Each pin keeps
# a stack of guides on every layer up to Metal5 over its own box plus a margin
# inside the trunk rule's pin allowance, so that it is reached by vias in place.
set tech [[ord::get_db] getTech]
set trunk_layers [lmap name [split $::env(TOP_TRUNK_LAYERS) -] {$tech findLayer $name}]
set lowest [[lindex $trunk_layers 0] getRoutingLevel]
set stack {}
foreach layer [$tech getLayers] {
  if { [$layer getType] == "ROUTING" && [$layer getRoutingLevel] <= [[lindex $trunk_layers 1] getRoutingLevel] } {
    lappend stack $layer
  }
}
set margin [expr {round($::env(TOP_TRUNK_PIN_MARGIN) * [$block getDbUnitsPerMicron])}]
set rule [$block findNonDefaultRule clock_trunk]
proc add_guide { net layer via_layer box to_term } {
  set rect [odb::Rect]
  $rect init {*}$box
  set guide [odb::dbGuide_create $net $layer $via_layer $rect 0]
  $guide setIsConnectedToTerm $to_term
}

# Spine guides
# The spine's nets were routed globally without their rule, wherever the global
# router found room (global_route.tcl). They get the rule back, and guides that
# follow the floorplan: Metal4 down the corridor from the highest of the net's
# pins to the lowest, and at each pin a Metal4 and Metal5 band across to the
# corridor. The pin stacks below reach the pins.
set dbu [$block getDbUnitsPerMicron]
set corridor_x [expr {[[$block getCoreArea] xMin] + round($::env(LINK_CORRIDOR_X) * $dbu)}]
set corridor_half [expr {round($::env(LINK_CORRIDOR_WIDTH) / 2.0 * $dbu)}]
set corridor_x0 [expr {$corridor_x - $corridor_half}]
set corridor_x1 [expr {$corridor_x + $corridor_half}]
set spine_guides 0
# A spine net renamed after its driver (net_names.tcl) is found from the driver.
proc spine_net { name } {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  set driver [$block findInst $name]
  if { $net == "NULL" && $driver != "NULL" } {
    foreach iterm [$driver getITerms] {
      if { [$iterm isOutputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
  if { $net == "NULL" } {
    utl::error FLW 908 "Spine net $name is missing."
  }
  return $net
}

foreach name $::env(TOP_SPINE_NETS) {
  set net [spine_net $name]
  $net setNonDefaultRule $rule
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getBBox]
  }
  set low [tcl::mathfunc::min {*}[lmap pin $pins {$pin yMin}]]
  set high [tcl::mathfunc::max {*}[lmap pin $pins {$pin yMax}]]
  add_guide $net [lindex $trunk_layers 0] [lindex $trunk_layers 1] \
    [list $corridor_x0 [expr {$low - $margin}] $corridor_x1 [expr {$high + $margin}]] 0
  incr spine_guides
  foreach pin $pins {
    set box [list [expr {min([$pin xMin] - $margin, $corridor_x0)}] [expr {[$pin yMin] - $margin}] \
                  [expr {max([$pin xMax] + $margin, $corridor_x1)}] [expr {[$pin yMax] + $margin}]]
    add_guide $net [lindex $trunk_layers 0] [lindex $trunk_layers 1] $box 0
    add_guide $net [lindex $trunk_layers 1] [lindex $trunk_layers 1] $box 0
    incr spine_guides 2
  }
}
utl::info FLW 909 "[llength $::env(TOP_SPINE_NETS)] spine nets take the trunk rule again, with $spine_guides guides down the corridor."

set trunks 0
set cut 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] != $rule } {
    continue
  }
  set boxes [dict create]
  foreach guide [$net getGuides] {
    if { [[$guide getLayer] getRoutingLevel] < $lowest } {
      set box [$guide getBox]
      dict set boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
      odb::dbGuide_destroy $guide
      incr cut
    }
  }
  foreach box [dict keys $boxes] {
    add_guide $net [lindex $trunk_layers 0] [lindex $trunk_layers 1] $box 0
    add_guide $net [lindex $trunk_layers 1] [lindex $trunk_layers 1] $box 0
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getBBox]
  }
  foreach pin $pins {
    set box [list [expr {[$pin xMin] - $margin}] [expr {[$pin yMin] - $margin}] \
                  [expr {[$pin xMax] + $margin}] [expr {[$pin yMax] + $margin}]]
    foreach layer $stack {
      set above [lindex $stack [expr {min([lsearch $stack $layer] + 1, [llength $stack] - 1)}]]
      add_guide $net $layer $above $box [expr {[$layer getRoutingLevel] == 1}]
    }
  }
  incr trunks
}
utl::info FLW 961 "Replaced $cut lower guides of $trunks trunk nets by Metal4 and Metal5, with a stack at each pin."
