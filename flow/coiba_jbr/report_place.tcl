# Placed coiba_jbr (or TOP_REPORT_STAGE after it): slow-corner timing, strip
# and channel utilization, and a trial global route of the placement

source $::env(SCRIPTS_DIR)/load.tcl

# The flow's constraints, or those of a sign-off mode (TOP_REPORT_MODE = func
# or shift), in which scan_en and scan_mode are held and the trial route is left out
set mode flow
if { [info exists ::env(TOP_REPORT_MODE)] } {
  set mode $::env(TOP_REPORT_MODE)
}
set stage 3_place
if { [info exists ::env(TOP_REPORT_STAGE)] } {
  set stage $::env(TOP_REPORT_STAGE)
}
set sdc $stage.sdc
if { $mode != "flow" } {
  set sdc ${stage}_$mode.sdc
  set stream [open $::env(RESULTS_DIR)/$sdc w]
  puts $stream "source $::env(PROJECT_ROOT)/constraints/coiba_jbr/$mode.sdc"
  close $stream
}
# Once the trees are built, the constraints count port budgets from the mean
# clock arrival at the registers.
if { $stage != "3_place" } {
  set ::clock_tree_built 1
}
load_design $stage.odb $sdc
if { $stage != "3_place" } {
  set_propagated_clock [all_clocks]
  source $::env(PROJECT_ROOT)/flow/coiba_jbr/clock_rc.tcl
}
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/${stage}_${mode}_summary.rpt w]

# Timing at the slow corner
# Paths from the reset and scan ports and into the partitions' reset and scan
# pins are the feed trees; the rest are data paths.
set ends [find_timing_paths -scenes slow -path_delay max -sort_by_slack \
            -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30]
set totals [dict create data {1e30 0.0 0 {}} feeds {1e30 0.0 0 {}}]
foreach path_end $ends {
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set class data
  if { [lsearch -exact {link_rst_n scan_en scan_mode} $start] >= 0 ||
       [regexp {^u_link\d/(link_rst_n|scan_en|scan_mode)$} $end] } {
    set class feeds
  }
  lassign [dict get $totals $class] worst total count path
  if { $slack < 0 } {
    set total [expr {$total + $slack}]
    incr count
  }
  if { $slack < $worst } {
    set worst $slack
    set path "$start -> $end"
  }
  dict set totals $class [list $worst $total $count $path]
}
puts $report "$stage, $mode mode, slow corner, [llength $ends] endpoints"
puts $report [format "%-6s %9s %11s %8s  %s" paths wns_ns tns_ns failing "worst path"]
dict for {class figures} $totals {
  lassign $figures worst total count path
  puts $report [format "%-6s %9.3f %11.3f %8d  %s" $class $worst $total $count $path]
}
puts $report ""

# Slew and capacitance, and fanout against the kit's limit of 8, clock nets
# included. The timer's own fanout check crashed here, so nets are counted.
set crowded {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] != "CORE_ANTENNACELL" } {
      incr loads
    }
  }
  if { $loads > 8 } {
    lappend crowded "[$net getName] $loads"
  }
}
puts $report [format "electrical: %d slew, %d capacitance violations, %d nets over a fanout of 8 %s" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [llength $crowded] [lrange $crowded 0 2]]
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/${stage}_${mode}_electrical.rpt
puts $report ""
set paths $::env(REPORTS_DIR)/${stage}_${mode}_paths.rpt
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} > $paths
foreach pin {link_rst_n scan_en scan_mode} {
  report_checks -scenes slow -path_delay max -to [get_pins u_link*/$pin] -fields {slew cap fanout} >> $paths
}

# Strip and channels
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set links_top 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set links_top [expr {max($links_top, [[$inst getBBox] yMax])}]
  }
}
set strip_area [expr {double([$core dx]) * ([$core yMax] - $links_top) / $dbu / $dbu}]
set areas [dict create strip 0.0 channels 0.0]
set counts [dict create strip 0 channels 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] } {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set where [expr {[[$inst getBBox] yMin] >= $links_top ? "strip" : "channels"}]
  dict set areas $where [expr {[dict get $areas $where] + $area}]
  dict incr counts $where
}
set cell_area [expr {[dict get $areas strip] + [dict get $areas channels]}]
puts $report [format "cells %d, cell area %.0f um2" [expr {[dict get $counts strip] + [dict get $counts channels]}] $cell_area]
puts $report [format "strip: %d cells, %.0f um2 in %.0f um2, utilization %.1f%%" [dict get $counts strip] \
  [dict get $areas strip] $strip_area [expr {100 * [dict get $areas strip] / $strip_area}]]
puts $report [format "channels: %d cells, %.0f um2" [dict get $counts channels] [dict get $areas channels]]
set die [$block getDieArea]
puts $report [format "die %.2f x %.2f um, aspect %.3f" [expr {[$die dx] / double($dbu)}] \
  [expr {[$die dy] / double($dbu)}] [expr {double([$die dx]) / [$die dy]}]]
puts $report ""

# Hold at fast and the clock arrivals, once the trees are built
if { $stage != "3_place" } {
  set holds [find_timing_paths -scenes fast -path_delay min -sort_by_slack -group_path_count 1000000 \
               -endpoint_path_count 1 -slack_max 1e30]
  set total 0.0
  set count 0
  foreach path_end $holds {
    set slack [get_property $path_end slack]
    if { $slack < 0 } {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  puts $report [format "hold at fast: wns %.3f ns, tns %.3f ns, %d failing" \
    [get_property [lindex $holds 0] slack] $total $count]
  report_checks -scenes fast -path_delay min -group_path_count 5 >> $paths
  report_clock_latency -include_internal_latency > $::env(REPORTS_DIR)/${stage}_${mode}_latency.rpt
}

close $report
puts [exec cat $::env(REPORTS_DIR)/${stage}_${mode}_summary.rpt]

# Trial global route, which is not saved
if { $mode == "flow" && $stage == "3_place" } {
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion -congestion_iterations 20 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
}
