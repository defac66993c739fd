# Power grid of jbr_link
# Metal1 rails are fed from TopMetal1 straps, which are the partition's supply
# pins. Metal5 straps cross the SRAMs' Metal4 supply pins. Strap pitches leave
# most TopMetal1 tracks to the top and Metal4 and Metal5 to the clock trunks.
# Metal5 runs parallel to Metal1 in this kit, so Metal5 straps over the logic
# could only join the TopMetal1 straps, and pdngen then fails to repair the
# rails' channels around them (PDN-0179). The logic has none.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# Standard cell grid
# The TopMetal1 pair pitch is 75.6 um, VDD and VSS half a pitch apart. The
# offset puts the clock corridor midway between two straps, so no via stack
# lands on the corridor's Metal4.
set top_pitch 75.6
set top_offset [expr {fmod($::env(LINK_CORRIDOR_X) - $core_x - $top_pitch / 4, $top_pitch / 2)}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $top_pitch -spacing [expr {$top_pitch / 2 - 2.2}] \
  -offset $top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# VDD! and VDDARRAY! each cover only part of the macro's height, so the Metal5
# pitch of 30 um gives both of them at least one VDD strap in either orientation.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -voltage_domains CORE \
  -grid_over_boundary -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -pitch 30 -offset 6
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
