# jbr_link before detailed routing: trunk nets reach their pins in place

# The global router keeps trunk nets on Metal4 and Metal5, but it gives each pin
# its whole 7.2 um routing cell on Metal1 to Metal3, and the detailed router then
# runs several um of Metal3 from a pin to a Metal4 track, or from one buffer pin
# to the next. Where a trunk guide covers such a cell, the lower guides there are
# cut down to the pins plus a small margin, so that each pin gets its own via
# stack. Lower guides that no trunk guide covers carry the route itself and stay,
# since the detailed router stops on guides that do not connect (DRT-0218).
source [file dirname [info script]]/clock_nets.tcl

proc ::link_clip_trunk_guides { margin_um } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set lowest [[$tech findLayer [lindex [split $::env(LINK_TRUNK_LAYERS) -] 0]] getRoutingLevel]
  set margin [expr {round($margin_um * [$block getDbUnitsPerMicron])}]
  lassign [::link_clock_nets] trunk leaves
  set clipped 0
  foreach net $trunk {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getBBox]
    }
    set covers {}
    foreach guide [$net getGuides] {
      if { [[$guide getLayer] getRoutingLevel] >= $lowest } {
        lappend covers [$guide getBox]
      }
    }
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      if { [$layer getRoutingLevel] >= $lowest } {
        continue
      }
      set box [$guide getBox]
      set covered 0
      foreach cover $covers {
        if { [$cover xMin] <= [$box xMin] && [$cover yMin] <= [$box yMin]
             && [$cover xMax] >= [$box xMax] && [$cover yMax] >= [$box yMax] } {
          set covered 1
          break
        }
      }
      if { !$covered } {
        continue
      }
      set via_layer [$guide getViaLayer]
      set congested [$guide isCongested]
      set to_term [$guide isConnectedToTerm]
      set pieces {}
      foreach pin $pins {
        set x0 [expr {max([$box xMin], [$pin xMin] - $margin)}]
        set y0 [expr {max([$box yMin], [$pin yMin] - $margin)}]
        set x1 [expr {min([$box xMax], [$pin xMax] + $margin)}]
        set y1 [expr {min([$box yMax], [$pin yMax] + $margin)}]
        if { $x0 < $x1 && $y0 < $y1 } {
          lappend pieces [list $x0 $y0 $x1 $y1]
        }
      }
      odb::dbGuide_destroy $guide
      foreach piece $pieces {
        set rect [odb::Rect]
        $rect init {*}$piece
        set new [odb::dbGuide_create $net $layer $via_layer $rect $congested]
        $new setIsConnectedToTerm $to_term
      }
      incr clipped
    }
  }
  utl::info FLW 975 "Cut $clipped lower guides of [llength $trunk] trunk nets to their pins."
}

::link_clip_trunk_guides $::env(LINK_TRUNK_PIN_ACCESS)
