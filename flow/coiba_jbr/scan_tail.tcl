# Chain tails of coiba_jbr, after scan_stitch.tcl
# The stitcher keeps a chain from ending on a synchronizer's first stage by name
# only. In the top, the parameter commit registers sample the APB shadow
# registers of the other clock, and a chain that ended on one of them
# (u_param_commit/g_link[2].staged_param2[8]) failed the scan shift check. A
# tail is moved back along its chain to the last flop whose D cone holds no
# register of another clock, and that flop is moved to the end.

set block [ord::get_db_block]
set tail_patterns [list $::env(LINK_SYNC_FIRST_STAGE) {*stages\[0\]*}]

# Clock root of a register, a partition or nothing
proc register_clock { inst } {
  if { [[$inst getMaster] isBlock] } {
    return [clock_root_net [[$inst findITerm link_clk] getNet]]
  }
  if { [$inst findITerm CLK] == "NULL" } {
    return ""
  }
  return [clock_root $inst]
}

proc clock_root_net { net } {
  for {set depth 0} {$depth < 32 && $net != "NULL"} {incr depth} {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set input [[$driver getInst] findITerm A]
    if { $input == "NULL" } {
      set input [[$driver getInst] findITerm CLK]
    }
    if { $input == "NULL" } {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Whether the D cone of a flop, up to depth cells, holds a register of another clock
proc samples_other_clock { inst clock depth } {
  set pending [list [list [[$inst findITerm D] getNet] 0]]
  set seen [dict create]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] net level
    set pending [lrange $pending 1 end]
    if { $net == "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    if { [llength [$net getBTerms]] > 0 } {
      continue
    }
    set output [$net getFirstOutput]
    if { $output == "NULL" } {
      continue
    }
    set driver [$output getInst]
    set master [$driver getMaster]
    if { [$master isBlock] || [$master isSequential] || [$driver findITerm CLK] != "NULL" } {
      set other [register_clock $driver]
      if { $other != "" && $other != $clock } {
        return 1
      }
      continue
    }
    if { $level >= $depth } {
      continue
    }
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend pending [list [$iterm getNet] [expr {$level + 1}]]
      }
    }
  }
  return 0
}

proc scan_load { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "SCD" } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Chains as stitched: scan_in, flops by SCD and Q, then the scan_out buffer
set moved 0
for {set k 0} {$k < $::env(LINK_SCAN_CHAINS)} {incr k} {
  set net [port_net "$::env(LINK_SCAN_IN)\[$k\]"]
  set order {}
  while { [set inst [scan_load $net]] != "NULL" } {
    lappend order $inst
    set net [inst_net $inst Q]
    if { [llength $order] > 100000 } {
      utl::error FLW 953 "Scan chain $k does not end."
    }
  }
  set tail [lindex $order end]
  set clock [clock_root $tail]

  set index [expr {[llength $order] - 1}]
  while { $index >= 0 } {
    set inst [lindex $order $index]
    set bad 0
    foreach pattern $tail_patterns {
      if { [string match $pattern [string map {\\ {}} [$inst getName]]] } {
        set bad 1
      }
    }
    if { !$bad && ![samples_other_clock $inst $clock 4] } {
      break
    }
    incr index -1
  }
  if { $index < 0 } {
    utl::error FLW 954 "Scan chain $k has no flop that may end it."
  }
  if { $index == [llength $order] - 1 } {
    continue
  }

  # The new tail leaves its place and goes after the old tail.
  set last [lindex $order $index]
  set before [[$last findITerm SCD] getNet]
  set after [lindex $order [expr {$index + 1}]]
  set out_net [inst_net $tail Q]
  set out_loads {}
  set port "$::env(LINK_SCAN_OUT)\[$k\]"
  foreach iterm [$out_net getITerms] {
    set output [[$iterm getInst] findITerm X]
    if { [$iterm isInputSignal] && $output != "NULL" && [$output getNet] != "NULL" } {
      foreach bterm [[$output getNet] getBTerms] {
        if { [$bterm getName] == $port } {
          lappend out_loads $iterm
        }
      }
    }
  }
  if { [llength $out_loads] != 1 } {
    utl::error FLW 955 "Scan chain $k: [$tail getName] drives [llength $out_loads] scan_out buffers."
  }
  connect_pin $after SCD $before
  connect_pin $last SCD $out_net
  set out_load [lindex $out_loads 0]
  $out_load disconnect
  $out_load connect [inst_net $last Q]
  incr moved
  utl::info FLW 956 "Scan chain $k ends on [$last getName] in place of [$tail getName]."
}
utl::info FLW 957 "$moved scan chain tails moved."
