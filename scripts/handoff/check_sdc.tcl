# A delivered SDC on the delivered netlist: it stands alone and every name matches
# Run: sta -no_init -exit check_sdc.tcl, with HANDOFF_SDC, HANDOFF_NETLIST,
# HANDOFF_DESIGN, HANDOFF_LIBERTY, HANDOFF_SPEF and HANDOFF_STRICT set.
# With HANDOFF_PROJECT=1 and HANDOFF_ODB, in OpenROAD, it reads the project's SDC
# on the final database instead and gives the same port slacks, to compare with.

proc fail { message } {
  puts "SDC FAIL: $::env(HANDOFF_SDC): $message"
  exit 1
}

set sdc $::env(HANDOFF_SDC)
if { ![file readable $sdc] } {
  fail "no such file"
}

# Standing alone: no file read in, no helper left, no pin of the clock tree
set project [expr {[info exists ::env(HANDOFF_PROJECT)] && $::env(HANDOFF_PROJECT)}]
set stream [open $sdc]
set lines [split [read $stream] "\n"]
close $stream
set number 0
foreach line $lines {
  incr number
  if { $project || [regexp {^\s*#} $line] } {
    continue
  }
  foreach word {source at_mean_arrival mean_clock_arrival -reference_pin proc} {
    if { [lsearch -exact [regexp -all -inline {\S+} $line] $word] >= 0 } {
      fail "line $number uses $word: $line"
    }
  }
}

# Netlist and parasitics
# The project's SDC is read on the database in OpenROAD, as the flows and sign-off
# read it, since its helper leaves the macros' clock pins out only there.
foreach liberty $::env(HANDOFF_LIBERTY) {
  read_liberty $liberty
}
if { $project } {
  read_db $::env(HANDOFF_ODB)
} else {
  if { [catch {read_verilog $::env(HANDOFF_NETLIST)} message] } {
    fail "netlist: $message"
  }
  if { [catch {link_design $::env(HANDOFF_DESIGN)} message] } {
    fail "link: $message"
  }
}
if { [catch {read_spef $::env(HANDOFF_SPEF)} message] } {
  fail "parasitics: $message"
}

# Constraints, every query strict
source $::env(HANDOFF_STRICT)
set ::clock_tree_built $project
if { [catch {read_sdc $sdc} message] } {
  fail $message
}
set clocks [llength [all_clocks]]
if { $clocks == 0 } {
  fail "no clock"
}

report_parasitic_annotation

# Worst slack of the port paths
# A search frees the paths of the one before, so each is read at once.
proc port_slack { direction side args } {
  set paths [find_timing_paths {*}$args -path_delay $side]
  if { [llength $paths] } {
    puts [format "PORT %s %s %.4f" $direction $side [get_property [lindex $paths 0] slack]]
  } else {
    puts "PORT $direction $side none"
  }
}
foreach side {max min} {
  port_slack in $side -from [all_inputs -no_clocks]
  port_slack out $side -to [all_outputs]
}

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "SDC PASS: %s on %s: %d clocks, worst setup %.3f ns, worst hold %.3f ns" \
  $sdc [file tail [expr {$project ? $::env(HANDOFF_ODB) : $::env(HANDOFF_NETLIST)}]] $clocks [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
