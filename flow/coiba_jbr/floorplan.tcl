# Partitions and pins of coiba_jbr, sourced by the floorplan step

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set margin $::env(TOP_MARGIN)
set channel $::env(TOP_CHANNEL)

# Partitions
# u_link3 sits on the south margin and u_link0 under the top strip, all in R0,
# so that the clock corridors line up in one column for the spine.
set links {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "jbr_link" } {
    lappend links [$inst getName]
  }
}
if { [llength $links] != 4 } {
  utl::error FLW 960 "Expected 4 partitions, found [llength $links]."
}
set links [lsort -dictionary $links]
set band [expr {[[[$block findInst [lindex $links 0]] getMaster] getHeight] / double($dbu)}]
set y $margin
foreach name [lreverse $links] {
  place_macro -macro_name $name -location [list $margin $y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  set y [expr {$y + $band + $channel}]
}
set strip_bottom [expr {$y - $channel}]
set corridor_x [expr {$margin + $::env(LINK_CORRIDOR_X)}]

# Clock corridor in the strip and the channels, kept for the spine and its taps
set half_width [expr {$::env(LINK_CORRIDOR_WIDTH) / 2.0}]
create_blockage -region [list [expr {$corridor_x - $half_width}] [expr {$strip_bottom + 30}] \
                              [expr {$corridor_x + $half_width}] $die_height]

# West and east pins face the partition pins that they feed
# Each port takes the height of the partition pin on its net, since the PHYs
# abut the core's west and east edges level with the partitions.
set horizontal_layer [lindex $::env(LINK_PIN_LAYERS) 1]
set vertical_layer [lindex $::env(LINK_PIN_LAYERS) 0]
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if { ![string match rxc_* $name] && ![string match txb_* $name] } {
    lappend north $name
    continue
  }
  set target "NULL"
  if { $net != "NULL" } {
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] getName] == "jbr_link" } {
        set target $iterm
      }
    }
  }
  if { $target == "NULL" } {
    utl::error FLW 961 "Port $name reaches no partition pin."
  }
  set box [$target getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set x [expr {[string match rxc_* $name] ? 0 : $die_width}]
  place_pin -pin_name $name -layer $horizontal_layer -location [list $x $y] -pin_size {0.8 0.2} \
    -force_to_die_boundary
}

# North pins over the strip: clocks at the corridor, APB to the west, the
# link-domain pins to the east, scan at both ends.
proc names_of { patterns candidates } {
  set found {}
  foreach name $candidates {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend found $name
        break
      }
    }
  }
  return [lsort -dictionary $found]
}
set groups [list \
  [names_of {scan_in*} $north] [list 20 300] \
  [names_of {apb_*} $north] [list 340 [expr {$corridor_x - 120}]] \
  [names_of {apb_clk apb_rst_n link_rst_n} $north] [list [expr {$corridor_x - 60}] [expr {$corridor_x - 20}]] \
  [names_of {link_clk} $north] [list $corridor_x $corridor_x] \
  [names_of {sysref sync_n*} $north] [list [expr {$corridor_x + 40}] [expr {$corridor_x + 400}]] \
  [names_of {scan_en scan_mode scan_out*} $north] [list [expr {$die_width - 300}] [expr {$die_width - 20}]] \
]
set placed {}
foreach {names range} $groups {
  lassign $range x0 x1
  set step [expr {($x1 - $x0) / max(1, [llength $names] - 1)}]
  set x $x0
  foreach name $names {
    if { [lsearch -exact $placed $name] >= 0 } {
      continue
    }
    set x [expr {round($x / 0.48) * 0.48}]
    place_pin -pin_name $name -layer $vertical_layer -location [list $x $die_height] -pin_size {0.2 0.8} \
      -force_to_die_boundary
    lappend placed $name
    set x [expr {$x + $step}]
  }
}
foreach name $north {
  if { [lsearch -exact $placed $name] < 0 } {
    utl::error FLW 962 "Pin $name has no place in the pin plan."
  }
}
