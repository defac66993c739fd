# Flat reading and parasitic annotation shared by the clock tree report and flat timing

# Driver pins and ports with loads whose net has no parasitics. Unloaded
# outputs, such as unused SRAM ports and the tree's balancing loads, do not matter.
proc unannotated_drivers { } {
  sta::with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
  set found {}
  foreach line [split $listing "\n"] {
    set name [string trim $line]
    if { $name == "" || [string match "Found *" $name] } {
      continue
    }
    if { [get_pins -quiet $name] != "" } {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
      set net [get_nets -quiet $name]
    }
    if { $net == "" || $net == "NULL" } {
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                 [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if { [llength $loads] } {
      lappend found $name
    }
  }
  return $found
}

# Both levels flat: every netlist linked from the top, the top's SPEF, and the
# partition's SPEF on each of its copies. fail is the calling script's own.
proc read_flat_design { netlists top instances top_spef block_spef } {
  foreach file $netlists {
    read_verilog $file
  }
  link_design $top
  foreach instance $instances {
    if { [get_cells -quiet $instance] == "" } {
      fail "the top has no instance $instance"
    }
  }
  read_spef $top_spef
  foreach instance $instances {
    read_spef -path $instance $block_spef
  }
}

# The top budgets its share of a path at the partition pins with set_output_delay.
# Flat, those pins are hierarchical and inside the path, and OpenSTA segfaults on an
# output delay at a hierarchical pin, so the budgets on the partition copies are
# dropped as the constraints are read (counted in ::dropped_budgets) rather than
# unset afterwards.
proc skip_partition_budgets { instances } {
  set ::budget_instances $instances
  set ::dropped_budgets 0
  rename ::sta::set_output_delay_cmd ::sta::set_output_delay_leaf
  proc ::sta::set_output_delay_cmd { pin args } {
    if { [$pin is_hierarchical]
         && [lsearch -exact $::budget_instances [sta::get_full_name [$pin instance]]] >= 0 } {
      incr ::dropped_budgets
      return
    }
    ::sta::set_output_delay_leaf $pin {*}$args
  }
}
