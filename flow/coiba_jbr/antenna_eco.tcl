# coiba_jbr ECO after detailed routing: diodes beside the gates near the antenna limit
# Sourced by flow/jbr_link/eco.tcl (LINK_ECO_POST_DRT_TCL) after its detailed
# route and antenna rounds, in the same session, with its $block,
# ::link_eco_legalize and ::link_eco_route, and with add_guide from
# detail_route.tcl (LINK_ECO_PRE_DRT_TCL).
#
# The flow's antenna check (check_antennas) compares each gate's cumulative
# metal ratio with the kit's limit of 200, and its repair stops just below it.
# The kit's deck adds the gate's Metal1 to that sum, which the flow's check
# leaves out: on release 1.1 (run r30) the flow read 199.83 at Metal2 on
# u_param_commit/g_link[2].staged_param2[5]/CLK, a clock leaf with 247 um of
# Metal2 to its driver, and the deck, without the driver's diffusion, 201.38, of
# which 1.55 from Metal1. In that database 14 gates stood between 180 and 200 by
# the flow's count, 7 of them above 190 (run r31).
#
# A diode therefore goes beside each gate whose cumulative ratio on any layer is
# above TOP_ANTENNA_SHARE of the limit that the flow's check applies to it there
# (200 where no diffusion reaches the gate on that layer, more where one does).
# Each such net is routed again by the detailed router on its own guides, which
# stay as the ECO's global route and detail_route.tcl left them (TopMetal1 for
# the nets across the partitions, Metal4 and Metal5 for the trunk nets), with a
# stack of guides on Metal1 to Metal3 over its gate and the new diode, or only
# up to Metal2 where that is the layer of the gate's ratio, whose diode then
# goes under the gate's own Metal2 where a site is free. A trunk net's diode
# gets instead a stack of its own up to the top trunk layer, as
# detail_route.tcl gives every pin of a trunk net: a Metal1 to Metal3 box over
# gate and diode let the router join six trunk diodes on Metal2 and Metal3, and
# three of those nets broke the trunk rule that had kept it before (run r34).
#
# Two earlier forms failed (run r31, run r33). The first took the nets' wires
# and routed them again from an incremental global route, by then with its
# range set back to end at TopMetal1 for detailed routing (detail_route.tcl;
# fastroute.tcl gives why TopMetal1 then closes over the partitions): two nets
# that had crossed the partitions on TopMetal1 came back on Metal2 and Metal3
# at 2,040 and 2,563 um, and the ECO's own timing after its route found 2 pins
# over the slew limit, worst 1.216 ns at place5812/A (r31); that the range was
# the cause was not tested. The second kept every wire and left the diodes to
# the detailed router, which routes only nets without a wire or with a
# violation: it routed none of them, the 14 diodes' pins stayed open and the 14
# gates stayed where they were (r33). The step now stops (FLW-0947) if a gate
# that got a diode is still above the share after the route.

set ::top_antenna_share $::env(TOP_ANTENNA_SHARE)

source [file join [file dirname [file normalize [info script]]] antenna_parse.tcl]
source [file join [file dirname [file normalize [info script]]] .. jbr_link diode.tcl]

# The checker keeps its report file, and each later check_antennas writes it
# again. The verbose report (about 60 MB on the top) is read once and removed:
# what the step uses from it is written to 6_antenna_eco.rpt.
proc ::top_antenna_near { share } {
  set working $::env(REPORTS_DIR)/6_antenna_check.rpt
  check_antennas -verbose -report_file $working
  set near [::top_antenna_parse $working $share]
  file delete $working
  return $near
}

# A free place for a diode under the gate's own wire on the antenna's layer,
# nearest the gate, as x, y and orientation, or nothing where there is none
proc ::top_antenna_under_wire { block diode net gate layer } {
  set segments {}
  foreach segment [::link_wire_segments $net] {
    if { [[lindex $segment 0] getName] == $layer } {
      lappend segments [lrange $segment 1 end]
    }
  }

  # Segments joined to the gate on that layer alone
  set pin [$gate getBBox]
  set reach [list [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]]
  set component {}
  set grown 1
  while { $grown } {
    set grown 0
    set rest {}
    foreach segment $segments {
      lassign $segment x0 y0 x1 y1
      set touches 0
      foreach box $reach {
        lassign $box bx0 by0 bx1 by1
        if { $x0 <= $bx1 && $bx0 <= $x1 && $y0 <= $by1 && $by0 <= $y1 } {
          set touches 1
          break
        }
      }
      if { $touches } {
        lappend component $segment
        lappend reach $segment
        set grown 1
      } else {
        lappend rest $segment
      }
    }
    set segments $rest
  }
  if { ![llength $component] } {
    return {}
  }

  # Cells and blockages near those segments
  set width [$diode getWidth]
  set height [$diode getHeight]
  set wx0 [expr {[tcl::mathfunc::min {*}[lmap segment $component {lindex $segment 0}]] - $width}]
  set wy0 [expr {[tcl::mathfunc::min {*}[lmap segment $component {lindex $segment 1}]] - $height}]
  set wx1 [expr {[tcl::mathfunc::max {*}[lmap segment $component {lindex $segment 2}]] + $width}]
  set wy1 [expr {[tcl::mathfunc::max {*}[lmap segment $component {lindex $segment 3}]] + $height}]
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [$box xMax] > $wx0 && [$box xMin] < $wx1 && [$box yMax] > $wy0 && [$box yMin] < $wy1 } {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Sites whose diode pin lies under a segment, nearest the gate first
  set term [[$diode findMTerm A] getBBox]
  set gate_x [$pin xCenter]
  set gate_y [$pin yCenter]
  set best {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set ry [$rbox yMin]
    if { $ry + $height <= $wy0 || $ry >= $wy1 } {
      continue
    }
    set orient [$row getOrient]
    if { $orient == "R0" } {
      set py0 [expr {$ry + [$term yMin]}]
      set py1 [expr {$ry + [$term yMax]}]
    } else {
      set py0 [expr {$ry + $height - [$term yMax]}]
      set py1 [expr {$ry + $height - [$term yMin]}]
    }
    set site [[$row getSite] getWidth]
    foreach segment $component {
      lassign $segment x0 y0 x1 y1
      if { $y0 > $py1 || $y1 < $py0 } {
        continue
      }
      set first [expr {int(ceil(double($x0 - [$term xMax] - [$rbox xMin]) / $site))}]
      set last [expr {int(floor(double($x1 - [$term xMin] - [$rbox xMin]) / $site))}]
      for { set k $first } { $k <= $last } { incr k } {
        set x [expr {[$rbox xMin] + $k * $site}]
        if { $x < [$rbox xMin] || $x + $width > [$rbox xMax] } {
          continue
        }
        set free 1
        foreach box $taken {
          lassign $box bx0 by0 bx1 by1
          if { $x < $bx1 && $bx0 < $x + $width && $ry < $by1 && $by0 < $ry + $height } {
            set free 0
            break
          }
        }
        if { !$free } {
          continue
        }
        set cost [expr {abs(($py0 + $py1) / 2 - $gate_y) + abs($x + ([$term xMin] + [$term xMax]) / 2 - $gate_x)}]
        if { ![llength $best] || $cost < [lindex $best 0] } {
          set best [list $cost $x $ry $orient]
        }
      }
    }
  }
  return [lrange $best 1 end]
}

set near [::top_antenna_near $::top_antenna_share]
::top_antenna_write $::env(REPORTS_DIR)/6_antenna_eco.rpt $near "After the ECO's route" w $::top_antenna_share
utl::info FLW 942 "[dict size $near] gates above $::top_antenna_share of the flow's cumulative antenna limit."

if { [dict size $near] } {
  # Every cell there is now stays where it is through legalization.
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set diode [[ord::get_db] findMaster $::env(TOP_LINK_DIODE)]
  set tech [[ord::get_db] getTech]
  set rule [$block findNonDefaultRule clock_trunk]
  # Net, gate, diode and antenna layer of each pin above the share
  # A diode beside a gate whose ratio lies on Metal2 can be joined to it only
  # by a strap on Metal3 (run r40: 5.4 um east of the clock pin, with the
  # pin's 225 um of Metal2 running north), and Metal2's ratio then stays as it
  # was. Such a diode therefore goes under the gate's own Metal2 where a place
  # is free there, and beside the gate otherwise.
  set joined {}
  set count 0
  set under 0
  dict for {pin entry} $near {
    set net [$block findNet [lindex $entry 0]]
    set iterm [$block findITerm $pin]
    if { $net == "NULL" || $iterm == "NULL" } {
      utl::error FLW 943 "Antenna pin $pin or its net [lindex $entry 0] is not in the database."
    }
    set layer [lindex $entry 1]
    set place {}
    if { [[$tech findLayer $layer] getRoutingLevel] < 3 && ($rule == "NULL" || [$net getNonDefaultRule] != $rule) } {
      set place [::top_antenna_under_wire $block $diode $net $iterm $layer]
    }
    set box [$iterm getBBox]
    set inst [::link_add_diode $block $diode top_antenna_$count $net [$box xMin] [$box yMin]]
    if { [llength $place] } {
      lassign $place x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
      incr under
    }
    lappend joined $net $iterm $inst $layer
    incr count
  }
  set nets [lsort -unique [lmap {net gate inst layer} $joined {set net}]]
  global_connect
  ::link_eco_legalize $placed
  check_placement -verbose
  utl::info FLW 944 "Placed $count diodes on [llength $nets] nets, $under of them under the gate's own wire."

  # Guides for each diode, and the net's wire taken, so that the detailed
  # router routes the net again on its guides: on a trunk net a stack at the
  # diode up to the top trunk layer, within the trunk rule's pin margin; on any
  # other net Metal1 to Metal3 over gate and diode, or up to the antenna's
  # layer where that is lower.
  set dbu [$block getDbUnitsPerMicron]
  set top [[$tech findLayer [lindex [split $::env(TOP_TRUNK_LAYERS) -] 1]] getRoutingLevel]
  set trunk_stack {}
  foreach layer [$tech getLayers] {
    if { [$layer getType] == "ROUTING" && [$layer getRoutingLevel] <= $top } {
      lappend trunk_stack $layer
    }
  }
  # Pairs of a guide's layer and the layer of its via up: Metal1 to Metal3 for
  # the box, every layer up to the top trunk layer for the trunk stack, whose
  # top guide has no layer above it, as in detail_route.tcl.
  set low_stack {}
  foreach layer [lrange $trunk_stack 0 2] above [lrange $trunk_stack 1 3] {
    lappend low_stack $layer $above
  }
  set high_stack {}
  foreach layer $trunk_stack above [concat [lrange $trunk_stack 1 end] [lindex $trunk_stack end]] {
    lappend high_stack $layer $above
  }
  set trunk_margin [expr {round($::env(TOP_TRUNK_PIN_MARGIN) * $dbu)}]
  set margin [expr {round($::env(TOP_ANTENNA_GUIDE_MARGIN) * $dbu)}]
  set guides 0
  set trunk_diodes 0
  foreach {net gate inst layer} $joined {
    set d [[$inst findITerm A] getBBox]
    if { $rule != "NULL" && [$net getNonDefaultRule] == $rule } {
      set box [list [expr {[$d xMin] - $trunk_margin}] [expr {[$d yMin] - $trunk_margin}] \
                    [expr {[$d xMax] + $trunk_margin}] [expr {[$d yMax] + $trunk_margin}]]
      set stack $high_stack
      # A diode joined above the antenna's layer leaves that layer's ratio as
      # it was: on r44 a trunk net's diode with the whole stack left its gate
      # at 182.28 on Metal4. The stack stops at the antenna's layer where that
      # lies below the top trunk layer.
      set level [[$tech findLayer $layer] getRoutingLevel]
      if { $level < $top } {
        set stack {}
        foreach {guide above} $high_stack {
          if { [$guide getRoutingLevel] == $level } {
            lappend stack $guide $guide
            break
          }
          lappend stack $guide $above
        }
      }
      incr trunk_diodes
    } else {
      set g [$gate getBBox]
      set box [list [expr {min([$g xMin], [$d xMin]) - $margin}] [expr {min([$g yMin], [$d yMin]) - $margin}] \
                    [expr {max([$g xMax], [$d xMax]) + $margin}] [expr {max([$g yMax], [$d yMax]) + $margin}]]
      set stack $low_stack
      # A diode joined above the antenna's layer leaves that layer's ratio as
      # it was, so the box stops at that layer where it lies below Metal3.
      set level [[$tech findLayer $layer] getRoutingLevel]
      if { $level < 3 } {
        set stack {}
        foreach {guide above} $low_stack {
          if { [$guide getRoutingLevel] == $level } {
            lappend stack $guide $guide
            break
          }
          lappend stack $guide $above
        }
      }
    }
    foreach {layer above} $stack {
      add_guide $net $layer $above $box [expr {[$layer getRoutingLevel] == 1}]
      incr guides
    }
  }
  set rerouted 0
  foreach net $nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  utl::info FLW 945 "$guides guides added ($trunk_diodes diodes on trunk nets); $rerouted nets are routed again on their guides."

  ::link_eco_route
  set after [::top_antenna_near $::top_antenna_share]
  ::top_antenna_write $::env(REPORTS_DIR)/6_antenna_eco.rpt $after "After the diodes and their route" a $::top_antenna_share
  utl::info FLW 946 "[dict size $after] gates above $::top_antenna_share after the diodes."
  ::top_antenna_left $near $after
}
