# coiba_jbr after global routing and its repair: scan controls free again

# The repair ran with scan_en and scan_mode held at 0 (global_route.tcl). A
# repair from this hook instead stopped with EST-0104 (inconsistent parasitics
# state): repair_design fails once the router's incremental session and the
# antenna repair have run, which the flow does ahead of this hook.
unset_case_analysis [get_ports {scan_en scan_mode}]

# The nets that global_route.tcl left out of global routing
foreach net $::unrouted_nets {
  $net clearSpecial
}
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
