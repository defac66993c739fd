# Trunk nets with wire below the trunk layers, routed again from their pins
# Defines ::link_trunk_round, which the partition's route (trunk_post_route.tcl)
# and the top's short repair (short_fix.tcl) call after a detailed route, in the
# same session.
#
# A net with the trunk rule whose wire has a segment below the trunk layers
# (LINK_TRUNK_LAYERS) further than LINK_TRUNK_CHECK_ACCESS um from each of its
# pins, as the project's trunk report counts it, loses its wire. Its guides
# below the trunk layers are cut to each pin's box plus LINK_TRUNK_ROUND_MARGIN
# um, each cut guide's box is given on both trunk layers instead, and each pin
# gets a stack of guides on every layer up to the upper trunk layer, so that the
# router reaches the pin by vias in place and runs the rest on the trunk layers.
# The route is then run again: the router of the same session routes only the
# nets without a wire. Returns the number of such nets left.

source [file dirname [file normalize [info script]]]/clock_nets.tcl

proc ::link_wire_segments { net } {
  set segments {}
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return $segments
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $step] } {
      set shape [$step cget -shape]
      if { [$shape isSegment] } {
        lappend segments [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $segments
}

proc ::link_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getBBox]
  }
  return $pins
}

# 1 if a segment of the net below routing level lowest lies further than margin
# (database units) from every pin of the net
proc ::link_eco_low_trunk { net lowest margin } {
  set pins [::link_net_pins $net]
  foreach segment [::link_wire_segments $net] {
    lassign $segment layer x0 y0 x1 y1
    if { [$layer getRoutingLevel] >= $lowest } {
      continue
    }
    set near 0
    foreach pin $pins {
      if { $x0 >= [$pin xMin] - $margin && $x1 <= [$pin xMax] + $margin
           && $y0 >= [$pin yMin] - $margin && $y1 <= [$pin yMax] + $margin } {
        set near 1
        break
      }
    }
    if { !$near } {
      return 1
    }
  }
  return 0
}

# Nets with a non-default rule whose wire leaves the trunk layers away from their
# pins, except those named in LINK_TRUNK_ROUND_SKIP, whose guides the level
# lays itself
proc ::link_low_trunk_nets { } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set lowest [[$tech findLayer [lindex [split $::env(LINK_TRUNK_LAYERS) -] 0]] getRoutingLevel]
  set margin [expr {round($::env(LINK_TRUNK_CHECK_ACCESS) * [$block getDbUnitsPerMicron])}]
  set skip {}
  if { [env_var_exists_and_non_empty LINK_TRUNK_ROUND_SKIP] } {
    set skip $::env(LINK_TRUNK_ROUND_SKIP)
  }
  set low {}
  foreach net [$block getNets] {
    if { [$net getNonDefaultRule] == "NULL" } {
      continue
    }
    # A net may be named after its driver (the top's net_names.tcl)
    if { [llength $skip] } {
      set driver [::link_driver $net]
      if { [lsearch -exact $skip [$net getName]] >= 0
           || ($driver != "NULL" && [lsearch -exact $skip [[$driver getInst] getName]] >= 0) } {
        continue
      }
    }
    if { [::link_eco_low_trunk $net $lowest $margin] } {
      lappend low $net
    }
  }
  return $low
}

proc ::link_trunk_guide { net layer via_layer box to_term } {
  set rect [odb::Rect]
  $rect init {*}$box
  set guide [odb::dbGuide_create $net $layer $via_layer $rect 0]
  $guide setIsConnectedToTerm $to_term
}

# route: a command that runs the detailed route and its antenna rounds
proc ::link_trunk_round { route } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set trunk_layers [lmap name [split $::env(LINK_TRUNK_LAYERS) -] {$tech findLayer $name}]
  set lowest [[lindex $trunk_layers 0] getRoutingLevel]
  set highest [[lindex $trunk_layers 1] getRoutingLevel]
  set stack {}
  foreach layer [$tech getLayers] {
    if { [$layer getType] == "ROUTING" && [$layer getRoutingLevel] <= $highest } {
      lappend stack $layer
    }
  }
  set tight [expr {round($::env(LINK_TRUNK_ROUND_MARGIN) * [$block getDbUnitsPerMicron])}]
  set low [::link_low_trunk_nets]
  utl::info FLW 1010 "[llength $low] trunk nets have wire below [[lindex $trunk_layers 0] getName] away from their pins."
  if { [llength $low] == 0 } {
    return 0
  }
  foreach net $low {
    set pins [::link_net_pins $net]
    set boxes [dict create]
    foreach guide [$net getGuides] {
      if { [[$guide getLayer] getRoutingLevel] < $lowest } {
        set box [$guide getBox]
        dict set boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
        odb::dbGuide_destroy $guide
      }
    }
    foreach box [dict keys $boxes] {
      ::link_trunk_guide $net [lindex $trunk_layers 0] [lindex $trunk_layers 1] $box 0
      ::link_trunk_guide $net [lindex $trunk_layers 1] [lindex $trunk_layers 1] $box 0
    }
    foreach pin $pins {
      set box [list [expr {[$pin xMin] - $tight}] [expr {[$pin yMin] - $tight}] \
                    [expr {[$pin xMax] + $tight}] [expr {[$pin yMax] + $tight}]]
      foreach layer $stack {
        set above [lindex $stack [expr {min([lsearch $stack $layer] + 1, [llength $stack] - 1)}]]
        ::link_trunk_guide $net $layer $above $box [expr {[$layer getRoutingLevel] == 1}]
      }
    }
    odb::dbWire_destroy [$net getWire]
  }
  uplevel #0 $route
  set left [llength [::link_low_trunk_nets]]
  utl::info FLW 1011 "$left trunk nets have wire below [[lindex $trunk_layers 0] getName] away from their pins after the round."
  return $left
}
