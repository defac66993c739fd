# coiba_jbr ECO, last step: nets left in a routing violation, routed again on wider guides
# Sourced by short_fix.tcl, in a session of its own after the ECO's, with its
# ::link_eco_route; sourcing it runs the repair.
#
# The detailed router reroutes a net in violation only inside its guides. Over
# the partitions a signal has only TopMetal1, and the global router gives each
# such net one column of routing cells, which holds two TopMetal1 tracks. On
# the layout of r44 two nets shared the column at x = 2,131.2 to 2,138.4 um over
# u_link0; one of them stepped to the other track 50 um below the strip, and the
# other was then left with a TopMetal1 jog across two more nets' tracks. Its 19
# shorts and spacing markers stayed from the base route's 8th pass to the end
# of the ECO's last route, while the TopMetal1 tracks of the next column were
# free.
#
# Each net in a marker of the last route, and each net with a guide on the
# marker's layer within TOP_SHORT_ECO_MARGIN um of it, gets every guide, on
# every layer, widened by one routing cell on each side, and loses its wire,
# so that the router routes it again with the neighbouring tracks and the
# neighbouring via sites at its ends open to it. This repeats up to
# TOP_SHORT_ECO_ROUNDS times while markers remain.
#
# Inside the ECO's own session this repair did not clear them on r44: two
# rounds that widened only the TopMetal1 guides, and then one that widened
# every guide, each left the same 7 markers, and the router's next round with
# the guides widened twice had not ended after 15 minutes. In a session of its
# own it cleared them (short_fix.tcl).

# Markers of the last route: a list of {layer xmin ymin xmax ymax {nets}}
proc ::top_short_markers { report } {
  set markers {}
  if { ![file exists $report] } {
    utl::error FLW 913 "No report of the detailed route at $report."
  }
  set stream [open $report]
  set nets {}
  while { [gets $stream line] >= 0 } {
    if { [regexp {^violation type:} $line] } {
      set nets {}
    } elseif { [regexp {^\s*srcs:\s*(.*)$} $line -> sources] } {
      foreach source $sources {
        if { [regexp {^net:(.+)$} $source -> name] } {
          lappend nets $name
        }
      }
    } elseif { [regexp {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} \
                  $line -> x0 y0 x1 y1 layer] } {
      lappend markers [list $layer $x0 $y0 $x1 $y1 $nets]
    } elseif { [regexp {^\s*(comment|type|bbox)} $line] } {
      continue
    } elseif { [string trim $line] != "" } {
      close $stream
      utl::error FLW 914 "Unparsed line in $report: $line"
    }
  }
  close $stream
  return $markers
}

# One repair: markers read, guides widened, wires taken and the route run,
# up to TOP_SHORT_ECO_ROUNDS times while markers remain
proc ::top_short_repair { report } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set widen [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  set margin [expr {round($::env(TOP_SHORT_ECO_MARGIN) * $dbu)}]

  for {set round 1} {$round <= $::env(TOP_SHORT_ECO_ROUNDS)} {incr round} {
    set markers [::top_short_markers $report]
    if { [llength $markers] == 0 } {
      break
    }
    # Nets named by a marker, and nets with a guide on its layer near it
    set chosen [dict create]
    set windows {}
    foreach marker $markers {
      lassign $marker layer x0 y0 x1 y1 names
      foreach name $names {
        set net [$block findNet $name]
        if { $net == "NULL" } {
          utl::error FLW 915 "Net $name of a routing marker is not in the database."
        }
        dict lappend chosen [$net getName] $layer
      }
      lappend windows [list $layer [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
                                   [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]
    }
    foreach net [$block getNets] {
      if { [$net isSpecial] } {
        continue
      }
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        set name [[$guide getLayer] getName]
        foreach window $windows {
          lassign $window layer x0 y0 x1 y1
          if { $name == $layer && [$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1 } {
            dict lappend chosen [$net getName] $layer
          }
        }
      }
    }
    # Wider guides on every layer, and the wires taken
    set die [$block getDieArea]
    set added 0
    dict for {name layers} $chosen {
      set net [$block findNet $name]
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        set rect [odb::Rect]
        $rect init [expr {max([$die xMin], [$box xMin] - $widen)}] [expr {max([$die yMin], [$box yMin] - $widen)}] \
                   [expr {min([$die xMax], [$box xMax] + $widen)}] [expr {min([$die yMax], [$box yMax] + $widen)}]
        set wide [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] $rect 0]
        $wide setIsConnectedToTerm [$guide isConnectedToTerm]
        incr added
      }
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::info FLW 917 "Round $round: [llength $markers] routing markers; [dict size $chosen] nets routed again\
      with $added guides widened by [expr {$widen / double($dbu)}] um."
    ::link_eco_route
  }
  set left [llength [::top_short_markers $report]]
  utl::info FLW 918 "$left routing markers left after the short repair."
}

::top_short_repair $::env(REPORTS_DIR)/6_eco_drc.rpt
