# jbr_link after global routing: hold misses that the stock repair left

source [file dirname [info script]]/hold_repair.tcl
global_route -start_incremental
::link_repair_hold_short
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
