# Netlist walks shared by the clock hooks and reports
# Hooks are sourced inside a procedure, so these are global.

proc ::link_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return $iterm
    }
  }
  return NULL
}

proc ::link_is_register { inst } {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm CLK] != "NULL"}]
}

# Buffers and delay cells pass a signal unchanged, so walks run through them
proc ::link_is_buffer { inst } {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc ::link_is_hold_cell { inst } {
  return [regexp {^sg13g2_dlygate} [[$inst getMaster] getName]]
}

# Instances once each, in the order of their names. A list of database handles
# sorted as strings follows their memory addresses, which differ from run to run,
# and a choice between equals then depends on them.
proc ::link_sorted_insts { insts } {
  set by_name [dict create]
  foreach inst $insts {
    dict set by_name [$inst getName] $inst
  }
  set sorted {}
  foreach name [lsort [dict keys $by_name]] {
    lappend sorted [dict get $by_name $name]
  }
  return $sorted
}

# The register behind an input pin, and the buffers on the way
proc ::link_register_behind { iterm } {
  set chain {}
  while { 1 } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return [list NULL $chain]
    }
    set driver [::link_driver $net]
    if { $driver == "NULL" } {
      return [list NULL $chain]
    }
    set inst [$driver getInst]
    if { [::link_is_register $inst] } {
      return [list $inst $chain]
    }
    if { ![::link_is_buffer $inst] } {
      return [list NULL $chain]
    }
    lappend chain $inst
    set iterm [$inst findITerm A]
  }
}

# Registers that an output pin loads, through buffers
proc ::link_registers_ahead { iterm } {
  set found {}
  set pending [list $iterm]
  while { [llength $pending] } {
    set pending [lassign $pending current]
    set net [$current getNet]
    if { $net == "NULL" } {
      continue
    }
    foreach load [$net getITerms] {
      if { [$load getIoType] != "INPUT" } {
        continue
      }
      set inst [$load getInst]
      if { [::link_is_register $inst] } {
        lappend found $inst
      } elseif { [::link_is_buffer $inst] } {
        lappend pending [$inst findITerm X]
      }
    }
  }
  return [::link_sorted_insts $found]
}

# The registers that each SRAM clock pin meets: write registers at port A's
# inputs, read registers at port B's outputs
proc ::link_sram_registers { inst pin_name } {
  set registers {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if { $pin_name == "A_CLK" && [regexp {^A_(DIN|ADDR|MEN|WEN)} $name] } {
      set register [lindex [::link_register_behind $iterm] 0]
      if { $register != "NULL" } {
        lappend registers $register
      }
    } elseif { $pin_name == "B_CLK" && [string match {B_DOUT*} $name] } {
      lappend registers {*}[::link_registers_ahead $iterm]
    }
  }
  return [::link_sorted_insts $registers]
}

# The net above a register's leaf buffer
proc ::link_parent_net { register } {
  set net [[$register findITerm CLK] getNet]
  set driver [::link_driver $net]
  if { $driver == "NULL" } {
    return NULL
  }
  set input [[$driver getInst] findITerm A]
  if { $input == "NULL" } {
    return NULL
  }
  return [$input getNet]
}

proc ::link_load_count { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "INPUT" } {
      incr count
    }
  }
  return $count
}

# Clock nets from the port down: {trunk leaves}. A net that drives a buffer or
# an inverter of the tree is a trunk net, whatever else it drives; every other
# net of the tree is a leaf net.
proc ::link_clock_nets { } {
  set block [ord::get_db_block]
  set trunk {}
  set leaves {}
  set pending [list [[$block findBTerm link_clk] getNet]]
  while { [llength $pending] } {
    set pending [lassign $pending net]
    set stages 0
    foreach load [$net getITerms] {
      if { [$load getIoType] != "INPUT" } {
        continue
      }
      set inst [$load getInst]
      if { [::link_is_register $inst] || [[$inst getMaster] isBlock] } {
        continue
      }
      if { [::link_is_buffer $inst] || [string match {sg13g2_inv_*} [[$inst getMaster] getName]] } {
        set output [::link_driver_of_inst $inst]
        if { $output != "NULL" && [$output getNet] != "NULL" } {
          lappend pending [$output getNet]
          incr stages
        }
      }
    }
    if { $stages } {
      lappend trunk $net
    } else {
      lappend leaves $net
    }
  }
  return [list $trunk $leaves]
}

# Register and SRAM clock pins on a trunk net move to a leaf buffer of their
# own at their centre. The global router takes any net with a register clock
# pin for a leaf and routes it on the signal layers. Returns the number of
# buffers added.
proc ::link_buffer_trunk_sinks { } {
  set block [ord::get_db_block]
  lassign [::link_clock_nets] trunk leaves
  set index 0
  foreach net $trunk {
    set sinks {}
    set master NULL
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] != "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      if { [::link_is_register $inst] || [[$inst getMaster] isBlock] } {
        lappend sinks $iterm
      } elseif { [::link_is_buffer $inst] && [::link_driver_of_inst $inst] != "NULL" } {
        set master [$inst getMaster]
      }
    }
    if { ![llength $sinks] } {
      continue
    }
    if { $master == "NULL" } {
      set master [[[::link_driver $net] getInst] getMaster]
    }
    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set buffer [odb::dbInst_create $block $master clkbuf_sinks_$index]
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block clknet_sinks_$index]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $leaf
    }
    incr index
  }
  return $index
}

proc ::link_driver_of_inst { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return $iterm
    }
  }
  return NULL
}

proc ::link_distance { first second } {
  lassign [$first getLocation] x0 y0
  lassign [$second getLocation] x1 y1
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
}

# Leaf buffers far from their branch buffer move to the nearest branch net with
# room, replacing a dummy load there if need be. Returns the number moved.
proc ::link_reparent_leaves { max_distance } {
  set block [ord::get_db_block]
  lassign [::link_clock_nets] trunk leaves
  set leaf_buffers {}
  set branches {}
  foreach net $leaves {
    set driver [::link_driver $net]
    if { $driver == "NULL" } {
      continue
    }
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      continue
    }
    set branch [$input getNet]
    set branch_driver [::link_driver $branch]
    if { $branch_driver == "NULL" } {
      continue
    }
    lappend leaf_buffers [list [::link_distance $buffer [$branch_driver getInst]] $buffer]
    dict set branches [$branch getName] [$branch_driver getInst]
  }

  # A net that drives registers as well as leaf buffers takes no more leaves,
  # since a leaf moved there could end up driving itself.
  foreach net $leaves {
    dict unset branches [$net getName]
  }

  set moved 0
  foreach entry [lsort -real -decreasing -index 0 $leaf_buffers] {
    lassign $entry distance buffer
    if { $distance <= $max_distance } {
      break
    }
    set best NULL
    set best_distance [expr {$distance / 2.0}]
    dict for {name driver} $branches {
      set candidate [::link_distance $buffer $driver]
      if { $candidate >= $best_distance } {
        continue
      }
      set net [$block findNet $name]
      if { $net == "NULL" } {
        continue
      }
      if { [::link_load_count $net] >= 8 && [::link_dummy_load $net] == "NULL" } {
        continue
      }
      set best $net
      set best_distance $candidate
    }
    if { $best == "NULL" } {
      continue
    }
    if { [::link_load_count $best] >= 8 } {
      odb::dbInst_destroy [::link_dummy_load $best]
    }
    set input [$buffer findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $best
    incr moved
    ::link_prune $old
  }
  return $moved
}

proc ::link_dummy_load { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "INPUT" && [string match clkload* [[$iterm getInst] getName]] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A branch buffer left with dummy loads only goes, with them and its net.
proc ::link_prune { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "INPUT" && ![string match clkload* [[$iterm getInst] getName]] } {
      return
    }
  }
  set driver [::link_driver $net]
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "INPUT" } {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if { $driver != "NULL" } {
    set above [[[$driver getInst] findITerm A] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    if { $above != "NULL" } {
      ::link_prune $above
    }
  }
}

# Branch buffers, those that drive leaf buffers, move to the middle of their
# loads when they stand more than max_distance from it, with their dummy loads.
# Returns the number moved.
proc ::link_center_branches { max_distance } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [::link_clock_nets] trunk leaves
  set branches {}
  foreach net $leaves {
    set driver [::link_driver $net]
    if { $driver == "NULL" } {
      continue
    }
    set input [[$driver getInst] findITerm A]
    if { $input != "NULL" && [$input getNet] != "NULL" } {
      dict set branches [[$input getNet] getName] [$input getNet]
    }
  }
  set moved 0
  dict for {name net} $branches {
    set driver [::link_driver $net]
    if { $driver == "NULL" } {
      continue
    }
    set xs {}
    set ys {}
    set dummies {}
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] != "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match clkload* [$inst getName]] } {
        lappend dummies $inst
        continue
      }
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if { ![llength $xs] } {
      continue
    }
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set buffer [$driver getInst]
    lassign [$buffer getLocation] bx by
    if { (abs($cx - $bx) + abs($cy - $by)) / double($dbu) <= $max_distance } {
      continue
    }
    foreach inst [concat [list $buffer] $dummies] {
      $inst setLocation $cx $cy
    }
    incr moved
  }
  return $moved
}

# Cells of one trunk net that stand within one routing cell of each other move
# apart. The detailed router joins such pins on Metal2 and Metal3, around the
# cut guides, rather than over Metal4. Loads move, never the net's driver, to
# the free side of the cell they crowd. Returns the number moved.
proc ::link_spread_trunk_cells { cell_um } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round($cell_um * $dbu)}]
  set core [$block getCoreArea]
  lassign [::link_clock_nets] trunk leaves
  set moved 0
  foreach net $trunk {
    set driver [::link_driver $net]
    set placed {}
    if { $driver != "NULL" } {
      lappend placed [$driver getInst]
    }
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] != "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      if { [::link_is_register $inst] || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] == "CORE_ANTENNACELL" } {
        continue
      }
      lassign [$inst getLocation] x y
      foreach other $placed {
        lassign [$other getLocation] ox oy
        if { abs($x - $ox) >= $step || abs($y - $oy) >= $step } {
          continue
        }
        set x [expr {$x >= $ox ? $ox + $step : $ox - $step}]
        if { $x < [$core xMin] || $x + [[$inst getMaster] getWidth] > [$core xMax] } {
          set x [expr {2 * $ox - $x}]
        }
        $inst setLocation $x $y
        incr moved
      }
      lappend placed $inst
    }
  }
  return $moved
}
