# Power grid of coiba_jbr
# TopMetal2 straps carry the chip's power and are the top's supply pins. They
# join the partitions' TopMetal1 supply pins through a macro grid. Metal1 rails
# and TopMetal1 straps serve the strip and the channels.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

set links {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "jbr_link" } {
    lappend links $inst
  }
}

# Partition straps in the top's coordinates, from u_link3's abstract
set link [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $links] 0]
lassign [$link getLocation] link_x link_y
set straps {}
foreach mterm [[$link getMaster] getMTerms] {
  set type [$mterm getSigType]
  if { $type != "POWER" && $type != "GROUND" } {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if { [[$box getTechLayer] getName] == "TopMetal1" } {
        lappend straps [list [expr {($link_x + [$box xMin]) / double($dbu)}] \
                             [expr {($link_x + [$box xMax]) / double($dbu)}] $type]
      }
    }
  }
}
set straps [lsort -real -index 0 $straps]
lassign [lindex $straps 0] first_x0 first_x1 first_type
lassign [lindex $straps 1] second_x0
set strap_width [expr {$first_x1 - $first_x0}]
set strap_pitch [expr {2 * ($second_x0 - $first_x0)}]

# Channel pitch, from two neighbouring partitions
set heights {}
foreach inst $links {
  lappend heights [expr {[[$inst getBBox] yMin] / double($dbu)}]
}
set heights [lsort -real $heights]
set band [expr {[[$link getMaster] getHeight] / double($dbu)}]
set band_pitch [expr {[lindex $heights 1] - [lindex $heights 0]}]
set channel_center [expr {[lindex $heights 0] + $band + ($band_pitch - $band) / 2}]

# Standard cell grid
# The TopMetal1 straps continue the partitions' straps through the strip and
# the channels, so they take no TopMetal1 track that the partitions leave free.
# pdngen cuts them at the partitions' TopMetal1 obstructions.
# TopMetal2 runs in VDD and VSS pairs, nine to a band and channel, so that one
# pair lies in the middle of every channel and feeds its short straps.
set pair_width 3.0
set pair_spacing 3.0
set pair_pitch [expr {round($band_pitch / 9 * 100) / 100.0}]
set pair_offset [expr {fmod($channel_center - $pair_spacing / 2 - $pair_width - $core_y, $pair_pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset [expr {$first_x0 - $core_x}] \
  -starts_with $first_type
# A TopMetal1 pair every sixteen partition straps runs over the partitions,
# midway between their straps, and ties the strip and the channels into one grid.
# Without them each channel would hang on its own TopMetal2 pair, and the grid
# check sees islands.
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch [expr {8 * $strap_pitch}] \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset [expr {$first_x0 - $core_x + $strap_pitch / 4}]
add_pdn_stripe -grid core -layer TopMetal2 -width $pair_width -pitch $pair_pitch -spacing $pair_spacing \
  -offset $pair_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions
define_pdn_grid -name links -macro -cells jbr_link -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid links -layers {TopMetal1 TopMetal2}
