# Scan stitching by location, after global placement
# Sourced by both levels, with their LINK_SCAN_* settings.

set block [ord::get_db_block]

proc inst_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    utl::error FLW 920 "[$inst getName] has no pin $pin."
  }
  return [$iterm getNet]
}

# The net behind a port, past the buffer that buffer_ports put on it
proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 921 "Port $name is missing."
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "${name}_port"]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if { [llength $loads] == 1 } {
    set inst [[lindex $loads 0] getInst]
    if { [string match "input*" [$inst getName]] && [[$inst getMaster] isCoreAutoPlaceable] } {
      set output [inst_net $inst X]
      if { $output != "NULL" } {
        return $output
      }
    }
  }
  return $net
}

proc connect_pin { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

# Scan flops and clock gates
set flops {}
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_sdf* $master] } {
    lappend flops $inst
  } elseif { [string match sg13g2_slgcp* $master] } {
    lappend gates $inst
  }
}
set chains $::env(LINK_SCAN_CHAINS)
if { [llength $flops] < $chains } {
  utl::error FLW 922 "Only [llength $flops] scan flops for $chains chains."
}

# Whether a net is driven from a port, through buffers and inverters only
proc driven_by_port { net port } {
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] == $port } {
        return 1
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" || [[$driver getMaster] isSequential] } {
      return 0
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] != 1 } {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# Scan enable reaches every flop and every clock gate's test enable
set enable [port_net $::env(LINK_SCAN_ENABLE)]
foreach gate $gates {
  set net [inst_net $gate SCE]
  if { $net == "NULL" } {
    connect_pin $gate SCE $enable
  } elseif { ![driven_by_port $net $::env(LINK_SCAN_ENABLE)] } {
    utl::error FLW 923 "Clock gate [$gate getName] has its test enable on [$net getName], not on scan enable."
  }
}

# Clock of a flop: the port behind its clock pin, past buffers and clock gates
proc clock_root { inst } {
  set net [inst_net $inst CLK]
  for {set depth 0} {$depth < 32 && $net != "NULL"} {incr depth} {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      break
    }
    set input "NULL"
    foreach pin {CLK A} {
      if { [$driver findITerm $pin] != "NULL" } {
        set input [inst_net $driver $pin]
        break
      }
    }
    set net $input
  }
  utl::error FLW 925 "Clock of [$inst getName] traces to no port."
}

proc center_x { inst } {
  lassign [$inst getLocation] x y
  return $x
}
proc by_x { a b } {
  return [expr {[center_x $a] - [center_x $b]}]
}

# Chains by clock and location
# Chains are shared out over the clocks by flop count, so that no chain mixes
# clocks. A clock's flops are cut into vertical slices of equal count, one chain
# each, west to east. Inside a slice the chain snakes down and up through an
# even number of columns, so it starts and ends at the north edge.
set domains [dict create]
foreach inst $flops {
  dict lappend domains [clock_root $inst] $inst
}
set shares [dict create]
set given 0
foreach clock [lsort [dict keys $domains]] {
  set share [expr {max(1, int(round($chains * [llength [dict get $domains $clock]] / double([llength $flops]))))}]
  dict set shares $clock $share
  incr given $share
}
set largest ""
foreach clock [dict keys $domains] {
  if { $largest == "" || [llength [dict get $domains $clock]] > [llength [dict get $domains $largest]] } {
    set largest $clock
  }
}
dict set shares $largest [expr {[dict get $shares $largest] + $chains - $given}]
if { [llength [dict keys $domains]] > $chains || [dict get $shares $largest] < 1 } {
  utl::error FLW 926 "[dict size $domains] clocks cannot share $chains chains."
}

set chain_lists {}
foreach clock [lsort [dict keys $domains]] {
  set domain [lsort -command by_x [dict get $domains $clock]]
  set count [llength $domain]
  set share [dict get $shares $clock]
  for {set k 0} {$k < $share} {incr k} {
    set slice [lrange $domain [expr {$k * $count / $share}] [expr {($k + 1) * $count / $share - 1}]]
    set columns 4
    set column_size [expr {int(ceil([llength $slice] / double($columns)))}]
    set order {}
    for {set c 0} {$c < $columns} {incr c} {
      set column {}
      foreach inst [lrange $slice [expr {$c * $column_size}] [expr {($c + 1) * $column_size - 1}]] {
        lassign [$inst getLocation] x y
        lappend column [list $inst $y]
      }
      set direction [expr {$c % 2 == 0 ? "-decreasing" : "-increasing"}]
      foreach entry [lsort -real -index 1 $direction $column] {
        lappend order [lindex $entry 0]
      }
    }

    # A chain never ends on the first stage of a synchronizer.
    set tail [expr {[llength $order] - 1}]
    while { $tail > 0 && [string match $::env(LINK_SYNC_FIRST_STAGE) [[lindex $order $tail] getName]] } {
      incr tail -1
    }
    if { $tail < [llength $order] - 1 } {
      set order [concat [lrange $order 0 [expr {$tail - 1}]] [lrange $order [expr {$tail + 1}] end] \
                   [list [lindex $order $tail]]]
    }
    lappend chain_lists $order
    utl::info FLW 927 "Scan chain [expr {[llength $chain_lists] - 1}] on $clock."
  }
}

# Port buffer between the tail flop and a scan_out pin
# buffer_ports ran while the port was tied, so it left this port out. The buffer
# takes the master of the other output buffers and stands at the pin, where
# detailed placement legalizes it.
proc port_buffer { bterm net } {
  set block [ord::get_db_block]
  set master NULL
  foreach inst [$block getInsts] {
    if { [string match "output*" [$inst getName]] && [[$inst getMaster] isCoreAutoPlaceable] } {
      set master [$inst getMaster]
      break
    }
  }
  if { $master == "NULL" } {
    set master [[ord::get_db] findMaster sg13g2_buf_1]
  }
  set name [string map {[ _ ] ""} [$bterm getName]]
  set buffer [odb::dbInst_create $block $master "output_$name"]
  set port_net [odb::dbNet_create $block "${name}_port"]
  $bterm connect $port_net
  [$buffer findITerm X] connect $port_net
  [$buffer findITerm A] connect $net

  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Stitching
for {set k 0} {$k < $chains} {incr k} {
  set previous [port_net "$::env(LINK_SCAN_IN)\[$k\]"]
  foreach inst [lindex $chain_lists $k] {
    connect_pin $inst SCD $previous
    connect_pin $inst SCE $enable
    set previous [inst_net $inst Q]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm Q] connect $previous
    }
  }

  # The RTL ties scan_out low. The tie goes and the tail flop drives the port through a buffer.
  set bterm [$block findBTerm "$::env(LINK_SCAN_OUT)\[$k\]"]
  set out_net [$bterm getNet]
  set driver "NULL"
  if { $out_net != "NULL" } {
    foreach iterm [$out_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
  }
  if { $driver != "NULL" && [string match "output*" [$driver getName]] } {
    set tie_net [inst_net $driver A]
    connect_pin $driver A $previous
  } else {
    set tie_net $out_net
    $bterm disconnect
    port_buffer $bterm $previous
  }
  if { $tie_net != "NULL" && [llength [$tie_net getBTerms]] == 0 } {
    set loads 0
    set ties {}
    foreach iterm [$tie_net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads == 0 } {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tie_net
    }
  }
  utl::info FLW 924 "Scan chain $k: [llength [lindex $chain_lists $k]] flops."
}

