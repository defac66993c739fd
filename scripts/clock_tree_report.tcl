# link_clk skew and insertion delay at one level, one corner a session
# Run: openroad -exit -no_init -threads 4 scripts/clock_tree_report.tcl, with the
# CLOCK_REPORT_* variables set by flow/reports.mk.

proc fail { message } {
  puts "CLOCK FAIL: $message"
  exit 1
}

source [file join [file dirname [info script]] annotation.tcl]

foreach name {ODB CORNER LIBERTY SDC SKEW_NS INSERTION_NS} {
  if { ![info exists ::env(CLOCK_REPORT_$name)] || $::env(CLOCK_REPORT_$name) == "" } {
    fail "CLOCK_REPORT_$name is not set"
  }
}
set corner $::env(CLOCK_REPORT_CORNER)
set skew_target $::env(CLOCK_REPORT_SKEW_NS)
set insertion_target $::env(CLOCK_REPORT_INSERTION_NS)
set clock_name link_clk
set gate_pattern {*lgcp*}
set sram_pins {A_CLK B_CLK}

# Design and constraints
foreach file [concat $::env(CLOCK_REPORT_LIBERTY) $::env(CLOCK_REPORT_ODB) $::env(CLOCK_REPORT_SDC)] {
  if { ![file readable $file] } {
    fail "cannot read $file"
  }
}
foreach file $::env(CLOCK_REPORT_LIBERTY) {
  read_liberty $file
}
read_db $::env(CLOCK_REPORT_ODB)
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Parasitics
# A routed database without a SPEF is extracted here, since placement
# estimates ignore the real trunk wires.
set routed 0
set guided 0
foreach net [$block getNets] {
  if { [$net getWire] != "NULL" } {
    set routed 1
    break
  }
  if { [llength [$net getGuides]] } {
    set guided 1
  }
}
if { [info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) != "" } {
  if { ![file readable $::env(CLOCK_REPORT_SPEF)] } {
    fail "cannot read $::env(CLOCK_REPORT_SPEF)"
  }
  read_spef $::env(CLOCK_REPORT_SPEF)
  set parasitics "SPEF $::env(CLOCK_REPORT_SPEF)"
  set unannotated [unannotated_drivers]
} elseif { $routed } {
  if { ![info exists ::env(CLOCK_REPORT_RCX)] || ![file readable $::env(CLOCK_REPORT_RCX)] } {
    fail "the database is routed: give CLOCK_REPORT_SPEF or readable CLOCK_REPORT_RCX rules"
  }
  # The timer sees extracted parasitics only once they are read back from a SPEF.
  set spef [file rootname [file tail $::env(CLOCK_REPORT_ODB)]]_$corner.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(CLOCK_REPORT_RCX)
  write_spef $spef
  read_spef $spef
  set parasitics "extracted with [file tail $::env(CLOCK_REPORT_RCX)] into [file normalize $spef]"
  set unannotated [unannotated_drivers]
} elseif { $guided } {
  estimate_parasitics -global_routing
  set parasitics "estimated from global route"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
if { [info exists unannotated] && [llength $unannotated] } {
  fail "[llength $unannotated] driven nets have no parasitics, for example [lrange $unannotated 0 4]"
}

set ::clock_tree_built 1
foreach file $::env(CLOCK_REPORT_SDC) {
  read_sdc $file
}
if { ![llength [get_clocks -quiet $clock_name]] } {
  fail "the constraints define no clock $clock_name"
}
set_propagated_clock [all_clocks]
sta::find_timing

# Late arrival of the rising edge at a clock pin, or "" when link_clk does not reach it
proc arrival { pin } {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if { $path == "NULL" || ![regexp {\^max (\S+) \^ \(clock prop\)} [$path tag] -> clock]
       || $clock != $::clock_name } {
    return ""
  }
  return [expr {[$path arrival] * 1e9}]
}

# Register and SRAM clock pins
set registers {}
set srams {}
set missing {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if { [string match $gate_pattern [[$inst getMaster] getName]] } {
    continue
  }
  set time [arrival $pin]
  if { $time == "" } {
    lappend missing [get_full_name $pin]
  } elseif { [[$inst getMaster] isBlock] } {
    dict set srams [get_full_name $pin] $time
  } else {
    lappend registers $time
  }
}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach name $sram_pins {
    set pin_name "[$inst getName]/$name"
    if { ![dict exists $srams $pin_name] && [lsearch -exact $missing $pin_name] < 0 } {
      lappend missing $pin_name
    }
  }
}
if { [llength $missing] } {
  fail "$clock_name does not reach [llength $missing] clock pins, for example [lrange $missing 0 4]"
}
if { ![llength $registers] } {
  fail "no register is clocked by $clock_name"
}

# Figures
set earliest [tcl::mathfunc::min {*}$registers]
set latest [tcl::mathfunc::max {*}$registers]
set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
set skew [expr {$latest - $earliest}]
set passed [expr {$skew <= $skew_target && $latest <= $insertion_target}]

puts "$clock_name at $corner: $::env(CLOCK_REPORT_ODB)"
puts "parasitics $parasitics, late arrival of the rising edge with the grade derates"
puts [format "registers %d: min %.3f ns, max %.3f ns, mean %.3f ns" [llength $registers] $earliest $latest $mean]
puts [format "skew %.3f ns (target %.2f), insertion delay %.3f ns (target %.2f)" \
  $skew $skew_target $latest $insertion_target]
puts "SRAM clock pins, beside the figure and not in it:"
dict for {name time} $srams {
  puts [format "  %-44s %.3f ns (%+.3f from the register mean)" $name $time [expr {$time - $mean}]]
}
puts "hierarchy (top and partitions flat): not measured, it needs the top's clock tree"
puts "CLOCK [expr {$passed ? "PASS" : "FAIL"}] partition alone at $corner"
exit [expr {!$passed}]
