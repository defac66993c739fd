# Flat setup and hold across the hierarchy, one corner a session
# Run: sta -no_init -exit -threads 4 scripts/flat_timing.tcl, with the FLAT_*
# variables set by flow/reports.mk.

proc fail { message } {
  puts "FLAT FAIL: $message"
  exit 1
}

source [file join [file dirname [info script]] annotation.tcl]

foreach name {CORNER TOP LIBERTY NETLISTS TOP_SPEF BLOCK_SPEF INSTANCES SDC REPORTS} {
  if { ![info exists ::env(FLAT_$name)] || $::env(FLAT_$name) == "" } {
    fail "FLAT_$name is not set"
  }
}
set corner $::env(FLAT_CORNER)
set instances $::env(FLAT_INSTANCES)
set reports $::env(FLAT_REPORTS)
foreach file [concat $::env(FLAT_LIBERTY) $::env(FLAT_NETLISTS) $::env(FLAT_TOP_SPEF) \
                $::env(FLAT_BLOCK_SPEF) $::env(FLAT_SDC)] {
  if { ![file readable $file] } {
    fail "cannot read $file"
  }
}

# Netlists and parasitics of every level, linked from the top
foreach file $::env(FLAT_LIBERTY) {
  read_liberty $file
}
read_flat_design $::env(FLAT_NETLISTS) $::env(FLAT_TOP) $instances $::env(FLAT_TOP_SPEF) $::env(FLAT_BLOCK_SPEF)

# The top's constraints, without its budgets at the partition pins
skip_partition_budgets $instances
set ::clock_tree_built 1
foreach file $::env(FLAT_SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]
puts "$dropped_budgets output delays at partition pins left out"

# Every driven net must be annotated, or the slack would rest on no wire at all
set unannotated [unannotated_drivers]
if { [llength $unannotated] } {
  fail "[llength $unannotated] driven nets have no parasitics, for example [lrange $unannotated 0 4]"
}

# Setup and hold
file mkdir $reports
set passed 1
puts "flat timing of $::env(FLAT_TOP) at $corner, [llength $instances] partition copies"
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  if { $worst > 1e29 } {
    fail "no $check check is constrained"
  }
  set total [sta::total_negative_slack_cmd $side]
  set failing [sta::endpoint_violation_count $side]
  puts [format "%-5s worst slack %8.3f ns, total negative slack %10.3f ns, %d failing endpoints" $check \
    [expr {$worst * 1e9}] [expr {$total * 1e9}] $failing]
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
    > $reports/flat_${corner}_$check.rpt
  if { $worst < 0 } {
    set passed 0
  }
}
puts "paths in $reports/flat_${corner}_setup.rpt and flat_${corner}_hold.rpt"
puts "FLAT [expr {$passed ? "PASS" : "FAIL"}] at $corner"
exit [expr {!$passed}]
