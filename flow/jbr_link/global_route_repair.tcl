# jbr_link after global routing: slews and hold misses that the stock repair left

source [file dirname [info script]]/hold_repair.tcl
global_route -start_incremental

# The setup repair that follows the stock repair_design can leave a net over
# its slew margin (run r43: the read enable of u_deskew1's SRAMs at 0.70 ns,
# against their 0.60 ns limit), so the design is repaired once more first.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

::link_repair_hold_short
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
