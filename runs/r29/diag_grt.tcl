# Diagnostic for run r29's record: the top's global route on its 4_cts.odb with
# congestion allowed, run through the flow's make target "run" (RUN_SCRIPT=this file,
# OR_ARGS=-gui, QT_QPA_PLATFORM=offscreen, NUM_CORES=6). The heatmap dumps came out
# the same for every layer (the layer option took no effect), so only the guides were
# used (guides_m4.py).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE
pin_access
global_route -congestion_report_file /var/cache/coiba/diag/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion
foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {[catch {gui::set_heatmap Routing Layer $layer; gui::dump_heatmap Routing /var/cache/coiba/diag/heat_$layer.csv} err]} { puts "heatmap $layer: $err" }
}
catch {gui::set_heatmap Routing Layer All; gui::dump_heatmap Routing /var/cache/coiba/diag/heat_all.csv}
write_guides /var/cache/coiba/diag/route.guide
orfs_write_db /var/cache/coiba/diag/5_1_grt_diag.odb
