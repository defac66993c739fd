# Placed jbr_link: slow-corner timing by unit, utilization and a congestion estimate

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(LINK_REPORT_STAGE)
load_design $stage.odb 3_place.sdc
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/${stage}_summary.rpt w]

# Timing at the slow corner
set ends [find_timing_paths -scenes slow -path_delay max -sort_by_slack \
            -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30]

# Paths from the reset and scan enable ports are the buffer trees that those
# pins feed, so they are counted apart from the data paths.
set trees {link_rst_n scan_en scan_mode}
set totals [dict create data {1e30 0.0 0} trees {1e30 0.0 0}]
set units [dict create]
foreach path_end $ends {
  set slack [get_property $path_end slack]
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set startpoint [get_full_name [get_property $path_end startpoint]]
  set class [expr {[lsearch -exact $trees $startpoint] >= 0 ? "trees" : "data"}]
  lassign [dict get $totals $class] worst total count
  if { $slack < 0 } {
    set total [expr {$total + $slack}]
    incr count
  }
  dict set totals $class [list [expr {min($worst, $slack)}] $total $count]
  if { $class != "data" } {
    continue
  }

  # Units are the first level of the hierarchy; the partition's own registers and ports count as (top).
  set parts [split $endpoint "/"]
  set unit [expr {[llength $parts] > 2 ? [lindex [split [lindex $parts 0] "."] 0] : "(top)"}]
  if { ![dict exists $units $unit] } {
    dict set units $unit [list $slack 0 0.0 $startpoint $endpoint]
  }
  if { $slack < 0 } {
    lassign [dict get $units $unit] worst count total start end
    dict set units $unit [list $worst [expr {$count + 1}] [expr {$total + $slack}] $start $end]
  }
}
puts $report "$stage, slow corner, [llength $ends] endpoints"
puts $report [format "%-6s %9s %11s %9s" paths wns_ns tns_ns failing]
dict for {class figures} $totals {
  lassign $figures worst total count
  puts $report [format "%-6s %9.3f %11.3f %9d" $class $worst $total $count]
}
puts $report ""
puts $report [format "%-14s %9s %9s %11s  %s" unit worst_ns failing tns_ns "worst data path"]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] worst count total start end
  puts $report [format "%-14s %9.3f %9d %11.3f  %s -> %s" $unit $worst $count $total $start $end]
}
puts $report ""
report_checks -scenes slow -path_delay max -from [all_registers -clock_pins] -group_path_count 5 \
  -fields {slew cap fanout} > $::env(REPORTS_DIR)/${stage}_paths.rpt

# Utilization: standard cells and SRAMs over the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } elseif { ![$master isFiller] } {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts $report [format "cells %d, cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Congestion estimate from a trial global route, which is not saved
# The top bounds the router's extra iterations, since its route is far from clean.
set iterations 50
if { [info exists ::env(LINK_REPORT_ROUTE_ITERATIONS)] } {
  set iterations $::env(LINK_REPORT_ROUTE_ITERATIONS)
}
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -allow_congestion -congestion_iterations $iterations -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/${stage}_congestion.rpt
close $report
puts [exec cat $::env(REPORTS_DIR)/${stage}_summary.rpt]
