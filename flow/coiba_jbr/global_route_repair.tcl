# coiba_jbr after global routing: repair in the functional mode, and antennas again

set ::clock_tree_built 1
read_sdc $::env(TOP_REPAIR_SDC)
set_propagated_clock [all_clocks]
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_post_repair.log
estimate_parasitics -global_routing
