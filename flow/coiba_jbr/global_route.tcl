# coiba_jbr before global routing: layer capacities, trunk layers and diodes at the partitions

# Layer capacities
# At 0.05 on every layer, global routing packed the strip's Metal2 and Metal3
# and left Metal4 and Metal5 nearly empty (5% and 10%). The detailed router's
# first pass then met 11,176 violations, 7,300 of them shorts and spacing on
# Metal2 and Metal3, and had not finished after 45 minutes on four threads.
# Metal2 and Metal3 now keep 30% of their tracks for the detailed router, and
# Metal5, which also carries the clock trunks and the grid, 15%. Metal4 keeps
# 5%: at 15%, on the trees of layout r15's views, the strip's double-width
# trunks overflowed it after 30 passes even with the spine set aside below, and
# the router dropped their rule one net at a time (7 minutes each). At 5% the
# same trees routed with no overflow and no rule dropped, in 3 minutes, with
# Metal4 9% used.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.15
# TopMetal1 has its own sparse tracks (tracks.tcl), which the router can fill.
# TopMetal2 stays in the router's range without capacity (fastroute.tcl).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_SUPPLY_LAYER) \
  -clock $::env(TOP_TRUNK_LAYERS)
set_global_routing_layer_adjustment TopMetal1 0.0
set_global_routing_layer_adjustment $::env(TOP_SUPPLY_LAYER) 1.0

# TopMetal1 tracks too close to a strap
# tracks.tcl lays TopMetal1 at one pitch between the partitions' straps, but
# 222 of its 935 tracks lie closer to a partition's or the top's strap than a
# wire and its spacing allow. The global router counted them, and the detailed
# router kept 17 to 31 shorts on them where the strip's nets cross the
# partitions (run r23). Each such track gets an obstruction the width of a
# wire over the die's height, which takes it out of both routers' capacity.
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer TopMetal1]
lassign [[$block findTrackGrid $layer] getGridPatternX 0] x_origin x_count x_step
set straps {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set origin [lindex [$inst getOrigin] 0]
  foreach iterm [$inst getITerms] {
    if { [lsearch {POWER GROUND} [[$iterm getMTerm] getSigType]] < 0 } {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box getTechLayer] == $layer } {
          lappend straps [list [expr {$origin + [$box xMin]}] [expr {$origin + [$box xMax]}]]
        }
      }
    }
  }
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { [$box getTechLayer] == $layer && [$box getDY] > [$box getDX] } {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set half_wire [expr {[$layer getWidth] / 2}]
set clearance [expr {$half_wire + [$layer getSpacing]}]
set die [$block getDieArea]
set closed 0
for {set index 0} {$index < $x_count} {incr index} {
  set x [expr {$x_origin + $index * $x_step}]
  foreach strap $straps {
    if { $x > [lindex $strap 0] - $clearance && $x < [lindex $strap 1] + $clearance } {
      odb::dbObstruction_create $block $layer [expr {$x - $half_wire}] [$die yMin] \
        [expr {$x + $half_wire}] [$die yMax]
      incr closed
      break
    }
  }
}
utl::info FLW 906 "TopMetal1: $closed of $x_count tracks closed beside [llength $straps] supply straps."

# Spine nets
# The spine runs down the clock corridor on Metal4, 10 um wide inside the
# partitions. The global router never routes there: its routing cells are
# 7.2 um wide, and no cell lies clear of the abstract's Metal4 obstruction on
# both sides of the corridor. With the double-width rule the spine overflowed
# wherever it went (200 of 2 or 3 tracks a cell at the first pass), and in r16,
# after the router had dropped the rule, it took the spine over u_link0 on
# TopMetal1 60 um west of the corridor (514 um of TopMetal1 in the routed
# spine). The spine's nets therefore route here without their rule, and
# detail_route.tcl puts the rule back and gives them guides down the corridor.
set block [ord::get_db_block]
foreach name $::env(TOP_SPINE_NETS) {
  set net [$block findNet $name]
  if { $net == "NULL" || [$net getNonDefaultRule] == "NULL" } {
    utl::error FLW 907 "Spine net $name is missing or has no trunk rule."
  }
  $net setNonDefaultRule NULL
}

# Nets whose global route is thrown away
# detail_route.tcl replaces the global route of two kinds of clock net, so
# the global router is not given them; they are special nets while it runs,
# which it leaves out, and ordinary nets again before the database is written
# (global_route_repair.tcl). The first kind is the spine: its guides are
# rebuilt down the corridor, where the router's 7.2 um cells see no Metal4
# (see above), and after the chains below were laid in rows the router ran
# the spine down that Metal4 column and overflowed there (210 of 212 on
# Metal4). The second kind is a clock net whose two pins lie within 1.5 um of
# each other, as the balance lays each delay chain (clock_balance.tcl): its
# lower guides go, and the stacks of guides that each of its pins gets reach
# the other pin, inside the trunk rule's 2 um allowance. The router reserved
# such nets on the trunk layers at double width wherever two such pins sat in
# neighbouring cells, and with the chains laid along rows that put 4,200
# more on Metal5 and overflowed it along the strip's north edge (27).
# Neither kind has wire parasitics in the repair after global routing; the
# spine's cells are dont_touch, and the repair after the detailed route reads
# extracted wires.
proc pin_gap { a b } {
  set dx [expr {max(0, max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax]))}]
  set dy [expr {max(0, max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax]))}]
  return [expr {$dx + $dy}]
}
set ::unrouted_nets {}
foreach name $::env(TOP_SPINE_NETS) {
  lappend ::unrouted_nets [$block findNet $name]
}
set limit [expr {int(1.5 * [$block getDbUnitsPerMicron])}]
set local 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" || [$net getNonDefaultRule] == "NULL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] != 2 } {
    continue
  }
  lassign $iterms first second
  if { [pin_gap [$first getBBox] [$second getBBox]] <= $limit } {
    lappend ::unrouted_nets $net
    incr local
  }
}
foreach net $::unrouted_nets {
  $net setSpecial
}
utl::info FLW 977 "The spine's [llength $::env(TOP_SPINE_NETS)] nets and $local clock nets with their two pins\
  within 1.5 um are left out of global routing."

# Wire parasitics for the repair after global routing
# The partition's per-layer values, fitted to sign-off's extraction
# (parasitics.tcl), which brought the partition's repair in line with sign-off
# (r15). With the platform's values, the top's report at global route read
# +0.250 ns on a clock-gating check that sign-off found at -0.235 ns (r16).
source $::env(TOP_PARASITICS)

# Partition diodes
# The partition's abstract has no antenna values, so the router cannot see what
# the top's wires add to the gates behind its inputs, nor to the top's gates
# that its outputs drive. A diode goes beside each input pin that a top cell
# drives, and beside each top gate that a partition drives.
set diode [[ord::get_db] findMaster $::env(TOP_LINK_DIODE)]
set count 0
source [file join [file dirname [file normalize [info script]]] .. jbr_link diode.tcl]
foreach link [$block getInsts] {
  if { ![[$link getMaster] isBlock] } {
    continue
  }
  foreach iterm [$link getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    if { [$iterm getIoType] == "INPUT" } {
      set driven 0
      foreach other [$net getITerms] {
        if { [$other getIoType] == "OUTPUT" && ![[[$other getInst] getMaster] isBlock] } {
          set driven 1
        }
      }
      if { $driven } {
        set box [$iterm getBBox]
        ::link_add_diode $block $diode link_diode_$count $net [$box xMin] [expr {[$box yMax] + 2000}]
        incr count
      }
    } elseif { [$iterm getIoType] == "OUTPUT" } {
      foreach other [$net getITerms] {
        if { [$other getIoType] == "INPUT" && ![[[$other getInst] getMaster] isBlock] } {
          ::link_add_diode $block $diode link_diode_$count $net {*}[[$other getInst] getLocation]
          incr count
        }
      }
    }
  }
}
global_connect
detailed_placement
check_placement -verbose
utl::info FLW 950 "Placed $count diodes at the partitions' pins."

# Functional mode for the repair that follows global routing
set_case_analysis 0 [get_ports {scan_en scan_mode}]
