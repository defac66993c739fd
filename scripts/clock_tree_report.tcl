# link_clk skew and insertion delay, one corner a session, at one level or across the hierarchy
# One level: openroad -exit -no_init -threads 4 scripts/clock_tree_report.tcl with CLOCK_REPORT_ODB.
# Hierarchy: sta -no_init -exit -threads 4 scripts/clock_tree_report.tcl with CLOCK_REPORT_NETLISTS,
# _TOP, _INSTANCES, _TOP_SPEF and _BLOCK_SPEF. flow/reports.mk and flow/coiba_jbr.mk set them.

proc fail { message } {
  puts "CLOCK FAIL: $message"
  exit 1
}

source [file join [file dirname [info script]] annotation.tcl]

set flat [expr {[info exists ::env(CLOCK_REPORT_NETLISTS)] && $::env(CLOCK_REPORT_NETLISTS) != ""}]
set required {CORNER LIBERTY SDC SKEW_NS INSERTION_NS}
if { $flat } {
  lappend required TOP INSTANCES TOP_SPEF BLOCK_SPEF
} else {
  lappend required ODB
}
foreach name $required {
  if { ![info exists ::env(CLOCK_REPORT_$name)] || $::env(CLOCK_REPORT_$name) == "" } {
    fail "CLOCK_REPORT_$name is not set"
  }
}
set corner $::env(CLOCK_REPORT_CORNER)
set skew_target $::env(CLOCK_REPORT_SKEW_NS)
set insertion_target $::env(CLOCK_REPORT_INSERTION_NS)
set clock_name link_clk
set gate_pattern {*lgcp*}
set sram_pattern {RM_IHPSG13_*}
set sram_pins {A_CLK B_CLK}

set inputs [concat $::env(CLOCK_REPORT_LIBERTY) $::env(CLOCK_REPORT_SDC)]
if { $flat } {
  lappend inputs {*}$::env(CLOCK_REPORT_NETLISTS) $::env(CLOCK_REPORT_TOP_SPEF) $::env(CLOCK_REPORT_BLOCK_SPEF)
} else {
  lappend inputs $::env(CLOCK_REPORT_ODB)
}
foreach file $inputs {
  if { ![file readable $file] } {
    fail "cannot read $file"
  }
}
foreach file $::env(CLOCK_REPORT_LIBERTY) {
  read_liberty $file
}

# Hierarchy: every level's netlist, the top's SPEF and the partition's on each copy
if { $flat } {
  set instances $::env(CLOCK_REPORT_INSTANCES)
  read_flat_design $::env(CLOCK_REPORT_NETLISTS) $::env(CLOCK_REPORT_TOP) $instances \
    $::env(CLOCK_REPORT_TOP_SPEF) $::env(CLOCK_REPORT_BLOCK_SPEF)
  set source "$::env(CLOCK_REPORT_TOP) with [llength $instances] partition copies, flat"
  set parasitics "SPEF $::env(CLOCK_REPORT_TOP_SPEF) and $::env(CLOCK_REPORT_BLOCK_SPEF)"
  set unannotated [unannotated_drivers]
} else {
  read_db $::env(CLOCK_REPORT_ODB)
  set block [ord::get_db_block]
  set source $::env(CLOCK_REPORT_ODB)
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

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
}
if { [info exists unannotated] && [llength $unannotated] } {
  fail "[llength $unannotated] driven nets have no parasitics, for example [lrange $unannotated 0 4]"
}

# Hierarchy: the top's budgets at the partition pins are left out while reading
if { $flat } {
  skip_partition_budgets $instances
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

# Clock and late arrival of the rising edge at a clock pin, or {} where no clock reaches it
proc arrival { pin } {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if { $path == "NULL" || ![regexp {\^max (\S+) \^ \(clock prop\)} [$path tag] -> clock] } {
    return {}
  }
  return [list $clock [expr {[$path arrival] * 1e9}]]
}

# Register and SRAM clock pins
set registers {}
set srams {}
set missing {}
set blocks 0
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if { [string match $gate_pattern $master] || [string match $sram_pattern $master] } {
    continue
  }
  # A hardened level read as its timing model has a clock pin but no register
  # of its own here; only the hierarchy report counts its registers.
  if { !$flat && [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] } {
    incr blocks
    continue
  }
  lassign [arrival $pin] clock time
  if { $clock == "" } {
    lappend missing [get_full_name $pin]
  } elseif { $clock == $clock_name } {
    lappend registers $time
  }
}
foreach cell [get_cells -hierarchical *] {
  if { ![string match $sram_pattern [get_property $cell ref_name]] } {
    continue
  }
  foreach name $sram_pins {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    lassign [expr {$pin == "" ? {} : [arrival $pin]}] clock time
    if { $clock != $clock_name } {
      lappend missing [get_full_name $cell]/$name
    } else {
      dict set srams [get_full_name $pin] $time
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

puts "$clock_name at $corner: $source"
puts "parasitics $parasitics, late arrival of the rising edge with the grade derates"
puts [format "registers %d: min %.3f ns, max %.3f ns, mean %.3f ns" [llength $registers] $earliest $latest $mean]
if { $blocks } {
  puts "$blocks clock pins of hardened levels left out, whose registers only the hierarchy report counts"
}
puts [format "skew %.3f ns (target %.2f), insertion delay %.3f ns (target %.2f)" \
  $skew $skew_target $latest $insertion_target]
puts "SRAM clock pins, beside the figure and not in it:"
dict for {name time} $srams {
  puts [format "  %-44s %.3f ns (%+.3f from the register mean)" $name $time [expr {$time - $mean}]]
}
set scope [expr {$flat ? "hierarchy" : "one level"}]
puts "CLOCK [expr {$passed ? "PASS" : "FAIL"}] $scope at $corner"
exit [expr {!$passed}]
