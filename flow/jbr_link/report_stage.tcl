# jbr_link after the tree, at global route and routed: timing, clock tree and
# area at one corner. Run once a corner (CORNERS=slow, then CORNERS=fast).

source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/clock_nets.tcl
set stage $::env(LINK_REPORT_STAGE)
set corner [lindex $::env(CORNERS) 0]
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 980 "Report one corner a session, not $::env(CORNERS)."
}
if { [info exists ::env(LINK_REPORT_SPEF_DIR)] } {
  load_design $stage.odb $stage.sdc
  read_spef $::env(LINK_REPORT_SPEF_DIR)/jbr_link_$corner.spef
} elseif { [string match 5_* $stage] } {
  load_design $stage.odb $stage.sdc
  estimate_parasitics -global_routing
} else {
  load_design $stage.odb $stage.sdc
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/${stage}_${corner}.rpt w]
puts $report "$stage at $corner"

# Setup and hold
set ns 1e-9
set failing(max) 0
set failing(min) 0
foreach side {max min} {
  set worst [expr {[sta::worst_slack_cmd $side] / $ns}]
  set total [expr {[sta::total_negative_slack_cmd $side] / $ns}]
  puts $report [format "%-5s wns %8.3f ns  tns %10.3f ns" [expr {$side == "max" ? "setup" : "hold"}] $worst $total]
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/${stage}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/${stage}_${corner}_hold.rpt

# Clock arrival at every register and at the SRAM clock pins, late, rising edge
proc ::link_arrival { pin } {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  return [expr {[$path arrival] / 1e-9}]
}
set sram_names {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend sram_names [string map {\\ ""} [$inst getName]]
  }
}
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name [$pin instance]]
  if { [lsearch -exact $sram_names $name] < 0 } {
    dict set arrivals $name [::link_arrival $pin]
  }
}
set values [dict values $arrivals]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set earliest [tcl::mathfunc::min {*}$values]
set latest [tcl::mathfunc::max {*}$values]
puts $report ""
puts $report [format "registers %d: insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
  [llength $values] $earliest $latest $mean [expr {$latest - $earliest}]]
puts $report [format "%-44s %9s %12s %12s" "SRAM clock pin" arrival "own regs" "pin - regs"]
foreach name $sram_names {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  foreach pin_name {A_CLK B_CLK} {
    set own {}
    foreach register [::link_sram_registers $inst $pin_name] {
      lappend own [dict get $arrivals [string map {\\ ""} [$register getName]]]
    }
    set own_mean [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
    set arrival [::link_arrival [get_pins $name/$pin_name]]
    puts $report [format "%-44s %9.3f %12.3f %12.3f" $name/$pin_name $arrival $own_mean \
      [expr {$arrival - $own_mean}]]
  }
}

# Cells, area and hold delay cells
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set delay_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } elseif { ![$master isFiller] } {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if { [::link_is_hold_cell $inst] } {
      incr delay_cells
    }
  }
}
set sram_inputs 0
set delayed_inputs 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] != "INPUT" || ![regexp {^[AB]_(DIN|ADDR|MEN|WEN|REN)} [[$iterm getMTerm] getName]] } {
      continue
    }
    lassign [::link_register_behind $iterm] register chain
    if { $register == "NULL" } {
      continue
    }
    incr sram_inputs
    foreach buffer $chain {
      if { [::link_is_hold_cell $buffer] } {
        incr delayed_inputs
        break
      }
    }
  }
}
puts $report ""
puts $report [format "cells %d, cell area %.0f um2, SRAM area %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report "delay cells $delay_cells, on the paths to $delayed_inputs of $sram_inputs registered SRAM inputs"
close $report
puts [exec cat $::env(REPORTS_DIR)/${stage}_${corner}.rpt]
