# Power grid of coiba_jbr
# TopMetal2 straps carry the chip's power and are the top's supply pins. They
# join the partitions' TopMetal1 supply pins through a macro grid. Metal1 rails
# and TopMetal1 straps serve the strip and the channels.
# pdngen runs the TopMetal1 straps over the partitions too, since their abstract
# leaves TopMetal1 open between the partition's straps. The straps have the
# partition's pitch (37.8 um between VDD and VSS) and stay 12 um clear of its
# straps, but they take TopMetal1 tracks that the plan gives to top signals.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 3.0 -pitch 60.48 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions
define_pdn_grid -name links -macro -cells jbr_link -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid links -layers {TopMetal1 TopMetal2}
