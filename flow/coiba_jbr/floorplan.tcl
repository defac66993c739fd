# Partitions, corridor and pins of coiba_jbr, sourced by the floorplan step

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set channel [expr {$::env(TOP_CHANNEL_ROWS) * $row_height}]

# Partitions
# u_link3 sits at the core's south-west corner and u_link0 under the top strip,
# all in R0, so that the clock corridors line up in one column for the spine.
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
set y $core_y
foreach name [lreverse $links] {
  place_macro -macro_name $name -location [list $core_x $y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  set y [expr {$y + $band + $channel}]
}
set strip_bottom [expr {$y - $channel}]
set corridor_x [expr {$core_x + $::env(LINK_CORRIDOR_X)}]
utl::info FLW 963 [format "Partitions at x = %.2f, channels %.2f um, strip %.2f um high." \
  $core_x $channel [expr {$core_top - $strip_bottom}]]

# Clock corridor
# The spine runs down the corridor on Metal4. Standard cells stay out of its
# column in the strip and in every channel, so that pin access leaves the
# corridor's Metal4 to the spine. The spine's buffers sit beside it.
set half_width [expr {$::env(LINK_CORRIDOR_WIDTH) / 2.0}]
create_blockage -region [list [expr {$corridor_x - $half_width}] $strip_bottom \
                              [expr {$corridor_x + $half_width}] $core_top]
foreach name [lrange $links 1 end] {
  set box [[$block findInst $name] getBBox]
  set channel_bottom [expr {[$box yMax] / double($dbu)}]
  create_blockage -region [list [expr {$corridor_x - $half_width}] $channel_bottom \
                                [expr {$corridor_x + $half_width}] [expr {$channel_bottom + $channel}]]
}

# Channels
# The strip holds the top's logic, and the channels carry the drops from
# TopMetal1 to the partitions' north pins, the taps and the spine's repeaters.
# Without a blockage the timing-driven placer drew the registers that capture
# a partition's status, and the read multiplexers and clock leaves behind them,
# down to that partition's pins, and the west end of the channel under u_link0
# overflowed in global route. A soft blockage over each channel keeps global
# placement out of it; the resizer may still put a buffer there.
foreach name [lrange $links 1 end] {
  set box [[$block findInst $name] getBBox]
  set blockage [odb::dbBlockage_create $block [$core xMin] [$box yMax] [$core xMax] \
                  [expr {[$box yMax] + round($channel * $dbu)}]]
  $blockage setSoft
}

# Partition pins on the net of a port
proc partition_pins { bterm } {
  set found {}
  set net [$bterm getNet]
  if { $net == "NULL" } {
    return $found
  }
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] == "jbr_link" } {
      lappend found $iterm
    }
  }
  return $found
}

proc center { box axis } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if { $axis == "x" } {
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# West and east pins face the partition pins that they feed
# The PHYs abut the core's west and east edges level with the partitions, so
# each port takes the height of the partition pin on its net. The nets stay
# without port buffers or repeaters, since they cross only the margin.
set horizontal_layer [lindex $::env(LINK_PIN_LAYERS) 1]
set vertical_layer [lindex $::env(LINK_PIN_LAYERS) 0]
set north {}
set lanes 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![string match rxc_* $name] && ![string match txb_* $name] } {
    lappend north $bterm
    continue
  }
  set targets [partition_pins $bterm]
  if { [llength $targets] != 1 } {
    utl::error FLW 961 "Port $name reaches [llength $targets] partition pins, not one."
  }
  set y [center [[lindex $targets 0] getBBox] y]
  set x [expr {[string match rxc_* $name] ? 0 : $die_width}]
  place_pin -pin_name $name -layer $horizontal_layer -location [list $x $y] -pin_size {0.8 0.2} \
    -force_to_die_boundary
  [$bterm getNet] setDoNotTouch 1
  incr lanes
}
utl::info FLW 964 "$lanes west and east pins level with their partition pins."

# North pins
# A port that feeds partition pins sits over them (scan chains, scan_en and
# scan_mode). The others go by group: APB west of the corridor, the clocks and
# resets beside it, SYSREF and SYNC~ east of it, and the top's own scan chain k
# over the k-th eighth of the strip, since chains are stitched by location.
proc north_group { name } {
  foreach {patterns group} {
    {link_clk} clock
    {apb_* } apb
    {link_rst_n} reset
    {sysref sync_n*} sysref
  } {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        return $group
      }
    }
  }
  return other
}
set ranges [dict create \
  apb    [list [expr {$core_x + 340}] [expr {$corridor_x - 140}]] \
  reset  [list [expr {$corridor_x - 100}] [expr {$corridor_x - 100}]] \
  sysref [list [expr {$corridor_x + 40}] [expr {$corridor_x + 400}]] \
]
set members [dict create]
set targets {}
set chains $::env(LINK_SCAN_CHAINS)
set slice [expr {($die_width - 2 * $core_x) / $chains}]
foreach bterm $north {
  set name [$bterm getName]
  set feeds [partition_pins $bterm]
  if { [llength $feeds] > 0 } {
    # Pins of several partitions at one x are spread by partition, four tracks apart.
    set x 0.0
    foreach iterm $feeds {
      set x [expr {$x + [center [$iterm getBBox] x]}]
    }
    set x [expr {$x / [llength $feeds]}]
    if { [llength $feeds] == 1 } {
      set index [lsearch -exact $links [[[lindex $feeds 0] getInst] getName]]
      set x [expr {$x + ($index - 1.5) * 4 * 0.48}]
    }
    lappend targets [list $name $x]
  } elseif { [regexp "^($::env(LINK_SCAN_IN)|$::env(LINK_SCAN_OUT))\\\[(\\d+)\\\]$" $name -> port k] } {
    set x [expr {$core_x + ($k + 0.5) * $slice + ($port == $::env(LINK_SCAN_IN) ? -4 : 4)}]
    lappend targets [list $name $x]
  } elseif { [north_group $name] == "clock" } {
    lappend targets [list $name $corridor_x]
  } else {
    set group [north_group $name]
    if { $group == "other" } {
      utl::error FLW 962 "Pin $name has no place in the pin plan."
    }
    dict lappend members $group $name
  }
}
dict for {group names} $members {
  lassign [dict get $ranges $group] x0 x1
  set names [lsort -dictionary $names]
  set step [expr {($x1 - $x0) / max(1, [llength $names] - 1)}]
  set x $x0
  foreach name $names {
    lappend targets [list $name $x]
    set x [expr {$x + $step}]
  }
}

# Pins that land too close are pushed east, four tracks apart, on the Metal2 grid
set pitch 0.48
set spacing [expr {4 * $pitch}]
set last -1e9
foreach target [lsort -real -index 1 $targets] {
  lassign $target name x
  set x [expr {max($x, $last + $spacing)}]
  set x [expr {round($x / $pitch) * $pitch}]
  place_pin -pin_name $name -layer $vertical_layer -location [list $x $die_height] -pin_size {0.2 0.8} \
    -force_to_die_boundary
  set last $x
}
utl::info FLW 965 "[llength $targets] north pins."
