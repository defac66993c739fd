# Pin placement of jbr_link, sourced by the floorplan step

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Pin layers, north and then west and east, and their track pitches (um)
lassign $::env(LINK_PIN_LAYERS) vertical_layer horizontal_layer
set vertical_pitch 0.48
set horizontal_pitch 0.42

# Bits of a port in descending order, for a bus or a single pin
proc port_bits { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [string match $pattern $name] } {
      lappend names $name
    }
  }
  if { $names == {} } {
    utl::error FLW 901 "No pin matches $pattern."
  }
  return [lsort -decreasing -dictionary $names]
}

proc snap { value pitch } {
  return [expr {round($value / $pitch) * $pitch}]
}

# Middle channel between the SRAM rows
set sram_height 136.97
set channel_bottom [expr {$core_y + $sram_height + $::env(LINK_SRAM_HALO)}]
set channel_top [expr {$core_top - $::env(LINK_PIN_STRIP) - $sram_height - $::env(LINK_SRAM_HALO)}]

# West edge: 204C blocks within the middle channel, lane 0 above lane 1
set west_pins [concat [port_bits rxc_l0_block*] [port_bits rxc_l1_block*]]
set step [expr {floor(($channel_top - $channel_bottom) / [llength $west_pins] / $horizontal_pitch) * $horizontal_pitch}]
set y [snap [expr {($channel_top + $channel_bottom + ([llength $west_pins] - 1) * $step) / 2}] $horizontal_pitch]
foreach name $west_pins {
  place_pin -pin_name $name -layer $horizontal_layer -location [list 0 $y] -pin_size {0.8 0.2} -force_to_die_boundary
  set y [expr {$y - $step}]
}

# East edge: 204B words over the full height, lane 0 at the top
set east_pins {}
foreach lane {0 1 2 3} {
  set east_pins [concat $east_pins [port_bits txb_l${lane}_data*]]
}
set step [expr {floor(($core_top - $core_y) / [llength $east_pins] / $horizontal_pitch) * $horizontal_pitch}]
set y [snap [expr {($core_top + $core_y + ([llength $east_pins] - 1) * $step) / 2}] $horizontal_pitch]
foreach name $east_pins {
  place_pin -pin_name $name -layer $horizontal_layer -location [list $die_width $y] -pin_size {0.8 0.2} -force_to_die_boundary
  set y [expr {$y - $step}]
}

# North edge: each group is spread over the part of the band that uses it.
# Chain k's scan pins sit over the k-th eighth of the band, where the chain is stitched.
set rx_east [expr {$core_x + $::env(LINK_RX_WIDTH)}]
set corridor $::env(LINK_CORRIDOR_X)
set tx_west $::env(LINK_TX_X)
set north_groups [list \
  {sts_blk_* sts_hdr_* sts_emb_* sts_crc_* cfg_e_minus1*} [list [expr {$core_x + 10}] [expr {$rx_east - 10}]] \
  {cfg_offset* lemc_start sts_lane_valid*} [list [expr {$rx_east + 200}] [expr {$corridor - 400}]] \
  {link_rst_n scan_mode scan_en cfg_load} [list [expr {$corridor - 60}] [expr {$corridor - 20}]] \
  {cfg_f_minus1* cfg_k_minus1* cfg_scr lmfc_start sync_n sts_tx_state*} [list [expr {$tx_west + 40}] [expr {$tx_west + 500}]] \
  {cfg_m_minus1* cfg_n_minus1* cfg_np_minus1* cfg_s_minus1* cfg_did* cfg_bid* cfg_cs* cfg_hd} [list [expr {$tx_west + 560}] [expr {$die_width - 40}]] \
]
set targets {}
foreach {patterns range} $north_groups {
  set names {}
  foreach pattern $patterns {
    set names [concat $names [port_bits $pattern]]
  }
  lassign $range x0 x1
  set step [expr {($x1 - $x0) / max(1, [llength $names] - 1)}]
  set x $x0
  foreach name $names {
    lappend targets [list $name $x]
    set x [expr {$x + $step}]
  }
}
set chains $::env(LINK_SCAN_CHAINS)
set slice [expr {($die_width - 2 * $core_x) / $chains}]
for {set k 0} {$k < $chains} {incr k} {
  set x [expr {$core_x + ($k + 0.5) * $slice}]
  lappend targets [list "$::env(LINK_SCAN_IN)\[$k\]" [expr {$x - 4}]]
  lappend targets [list "$::env(LINK_SCAN_OUT)\[$k\]" [expr {$x + 4}]]
}
lappend targets [list link_clk $corridor]

# Pins that land too close are pushed east, four tracks apart
set spacing [expr {4 * $vertical_pitch}]
set last -1e9
foreach target [lsort -real -index 1 $targets] {
  lassign $target name x
  set x [snap [expr {max($x, $last + $spacing)}] $vertical_pitch]
  place_pin -pin_name $name -layer $vertical_layer -location [list $x $die_height] -pin_size {0.2 0.8} -force_to_die_boundary
  set last $x
}

# Every pin must have been placed by the groups above
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::error FLW 902 "Pin [$bterm getName] has no place in the pin plan."
  }
}
