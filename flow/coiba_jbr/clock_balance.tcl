# coiba_jbr after the tree builder: the strip's branches balanced to the
# partitions, and the trunk rule above the leaves

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
[$block findNet link_clk_spine] setDoNotTouch 1
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Internal insertion delay of the partition at slow, from its Liberty view
proc link_insertion { } {
  set lib [lindex $::env(ADDITIONAL_SLOW_LIBS) 0]
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set values {}
  foreach type {min max} {
    if { ![regexp "timing_type : ${type}_clock_tree_path;\[^\}\]*values\\(\"(\[-0-9.eE\]+)\"\\)" $text -> value] } {
      utl::error FLW 949 "$lib has no ${type}_clock_tree_path."
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

proc mean_arrival { pins } {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival != "" && abs($arrival) < 1e6 } {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$count > 0 ? $total / $count : 0.0}]
}

proc arrivals { } {
  report_checks -path_delay max -group_path_count 1 > /dev/null
  set strip [mean_arrival [all_registers -clock link_clk -edge_triggered -clock_pins]]
  set links [expr {[mean_arrival [get_pins u_link*/link_clk]] + [link_insertion]}]
  return [list $strip $links]
}

proc clock_cell { inst } {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master] ||
                [string match sg13g2_dly* $master] || [string match sg13g2_slgcp* $master]}]
}

# Trunk rule on every clock net that drives another clock cell
# The nets are found by walking the trees down from the clock ports. The
# builder's own rule is off (-apply_ndr none), since the grade's rule is twice
# the width and spacing on Metal4 and Metal5. The rule goes on before the
# branches are balanced, and again at the end for any net that repair added.
proc trunk_rule { } {
  set block [ord::get_db_block]
  set pending {}
  foreach port {link_clk apb_clk} {
    lappend pending [[$block findBTerm $port] getNet]
  }
  set trunks 0
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_cells 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [clock_cell [$iterm getInst]] } {
        set drives_cells 1
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if { $drives_cells && [$net getNonDefaultRule] == "NULL" } {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunks
    }
  }
  return $trunks
}

# A delay cell at the clock input of a clock buffer or gate, and its removal
proc insert_delay { root name master } {
  set block [ord::get_db_block]
  set input [$root findITerm A]
  if { $input == "NULL" } {
    set input [$root findITerm CLK]
  }
  set net [$input getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [$root getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block $name]
  $delayed setSigType CLOCK
  $input disconnect
  $input connect $delayed
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $delayed
  [$cell findITerm VDD] connect [$block findNet VDD]
  [$cell findITerm VSS] connect [$block findNet VSS]
  assign_ndr -ndr clock_trunk -net $name
  return [list $cell $input $net $delayed]
}
proc delay_branch { root name { master sg13g2_dlygate4sd3_1 } } {
  set record [insert_delay $root $name $master]
  estimate_parasitics -placement
  return $record
}
proc undo_delay { record } {
  lassign $record cell input net delayed
  $input disconnect
  $input connect $net
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $delayed
  estimate_parasitics -placement
}

set trunks [trunk_rule]
utl::info FLW 958 "Trunk rule on $trunks clock nets of the trees above the leaves."
estimate_parasitics -placement

# Partition taps
# The spine is one net down the corridor, so the taps arrived later the further
# south their partition lies. Delay cells at the early taps evened them out at
# slow only: they shrink at fast while the spine wire does not, and the taps
# spread again by 0.15 ns there. Instead the spine gets a repeater at each
# channel, and each tap as many buffers in front of it as it has repeaters
# fewer than u_link3, so that every tap is reached through the same number of
# buffers and one short spine segment. The buffers in front of the early taps
# drive less than the repeaters do, so those taps may still lead. Their
# buffers are then made smaller, one step at a time, while that does not
# overshoot.
proc tap_arrival { index } {
  report_checks -path_delay max -group_path_count 1 > /dev/null
  return [get_property [get_pins u_link$index/link_clk] arrival_max_rise]
}

proc spine_buffer { name master x y net } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  assign_ndr -ndr clock_trunk -net $name
  return $output
}

[$block findNet link_clk_spine] setDoNotTouch 0
set segment [$block findNet link_clk_spine]
set repeater_master [[[$block findInst link_clk_root] getMaster] getName]
set repeater_width [[[ord::get_db] findMaster $repeater_master] getWidth]
for {set index 1} {$index < 4} {incr index} {
  lassign [[$block findInst link_clk_tap$index] getLocation] x y
  set next [spine_buffer link_clk_repeater$index $repeater_master [expr {$x - $repeater_width}] $y $segment]
  for {set later $index} {$later < 4} {incr later} {
    set input [[$block findInst link_clk_tap$later] findITerm A]
    $input disconnect
    $input connect $next
  }
  set segment $next
}

# The builder's clock net repair may have buffered the long spine before. Such
# buffers are left without loads now.
set removed 1
while { $removed } {
  set removed 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    if { ![string match sg13g2_buf* [[$inst getMaster] getName]] || $output == "NULL" } {
      continue
    }
    set net [$output getNet]
    if { $net == "NULL" || [$net getSigType] != "CLOCK" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads == 0 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set removed 1
    }
  }
}

set pads {}
foreach index {0 1 2} {
  set tap [$block findInst link_clk_tap$index]
  set master [[$tap getMaster] getName]
  for {set count $index} {$count < 3} {incr count} {
    lappend pads [list $index [lindex [insert_delay $tap link_clk_tap${index}_pad$count $master] 0]]
  }
}
detailed_placement
estimate_parasitics -placement

set taps {}
foreach index {0 1 2 3} {
  lappend taps [tap_arrival $index]
}
utl::info FLW 951 "Spine repeated at three channels, link_clk at the taps [lmap value $taps {format %.3f $value}] ns at slow."

set sizes {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
for {set round 0} {$round < 4} {incr round} {
  set latest [tcl::mathfunc::max {*}[lmap index {0 1 2 3} {tap_arrival $index}]]
  set changed 0
  foreach index {0 1 2} {
    if { $latest - [tap_arrival $index] <= 0.02 } {
      continue
    }
    foreach pad $pads {
      lassign $pad owner cell
      set master [$cell getMaster]
      set step [lsearch $sizes [$master getName]]
      if { $owner != $index || $step < 0 || $step == [llength $sizes] - 1 } {
        continue
      }
      $cell swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$step + 1}]]]
      estimate_parasitics -placement
      if { [tap_arrival $index] - $latest > 0.02 } {
        $cell swapMaster $master
        estimate_parasitics -placement
      } else {
        set changed 1
        break
      }
    }
  }
  if { !$changed } {
    break
  }
}
foreach name {link_clk_spine link_clk_repeater1 link_clk_repeater2 link_clk_repeater3} {
  [$block findNet $name] setDoNotTouch 1
}
set arrivals {}
foreach index {0 1 2 3} {
  lappend arrivals [format %.3f [tap_arrival $index]]
}
set tap_cells 0
utl::info FLW 943 "[llength $pads] buffers at the partition taps, link_clk at their pins $arrivals ns at slow."

# Leaf delay
# The builder balances neither gated against free branches nor one gate's tree
# against another's. At slow, apb_clk reached its free registers at 2.20 ns and
# the gated ones at up to 2.67 ns, which broke hold on apb_prdata against the
# mean, and link_clk's leaves in the strip spread from 1.68 to 2.45 ns.
# Every leaf driver whose registers arrive more than 40 ps before the latest
# leaf of the clock gets delay cells at its input, in rounds, each cell the
# largest whose delay so far measured fits. Only drivers that clock registers
# alone take delay, since delay above another clock cell adds to its leaves too.
proc pure_leaf { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [clock_cell [$iterm getInst]] } {
      return 0
    }
  }
  return 1
}

proc leaf_means { clock } {
  report_checks -path_delay max -group_path_count 1 > /dev/null
  set sums [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival == "" || abs($arrival) > 1e6 } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if { $net == "NULL" || [$net getFirstOutput] == "NULL" } {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if { ![pure_leaf $net] } {
      continue
    }
    if { [dict exists $sums $driver] } {
      lassign [dict get $sums $driver] total count
    } else {
      lassign {0.0 0} total count
    }
    dict set sums $driver [list [expr {$total + $arrival}] [expr {$count + 1}]]
  }
  set means [dict create]
  dict for {driver sum} $sums {
    lassign $sum total count
    dict set means $driver [expr {$total / $count}]
  }
  return $means
}

set leaf_masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set leaf_cells 0
foreach clock {link_clk apb_clk} {
  set stage_delay [dict create sg13g2_dlygate4sd3_1 0.95 sg13g2_dlygate4sd2_1 0.60 sg13g2_dlygate4sd1_1 0.40 \
    sg13g2_buf_2 0.15]
  set means [leaf_means $clock]
  set values [dict values $means]
  set latest [tcl::mathfunc::max {*}$values]
  utl::info FLW 940 [format "%s: %d leaves from %.3f to %.3f ns at slow." $clock [llength $values] \
    [tcl::mathfunc::min {*}$values] $latest]
  for { set round 0 } { $round < 6 } { incr round } {
    set added [dict create]
    dict for {driver mean} $means {
      set short [expr {$latest - $mean}]
      foreach master $leaf_masters {
        if { $short > 0.04 && [dict get $stage_delay $master] <= $short } {
          insert_delay $driver ${clock}_leaf_delay$leaf_cells $master
          dict set added $driver [list $master $mean]
          incr leaf_cells
          break
        }
      }
    }
    if { [dict size $added] == 0 } {
      break
    }
    estimate_parasitics -placement
    set means [leaf_means $clock]

    # Delay that each master added, for the next round
    set gains [dict create]
    dict for {driver record} $added {
      lassign $record master before
      if { [dict exists $means $driver] } {
        dict lappend gains $master [expr {[dict get $means $driver] - $before}]
      }
    }
    dict for {master list} $gains {
      dict set stage_delay $master [expr {max(0.02, [tcl::mathfunc::max {*}$list])}]
    }
  }
  set values [dict values $means]
  utl::info FLW 941 [format "%s: leaves from %.3f to %.3f ns at slow after %d delay cells in all." $clock \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $leaf_cells]
}
detailed_placement
estimate_parasitics -placement

# Strip delay
# The strip's registers arrive together but earlier than the partitions' mean,
# so delay cells go at the strip root's input, the largest that does not
# overshoot first. Delay on single branches only spread the strip again.
lassign [arrivals] strip links
utl::info FLW 947 [format "link_clk mean arrival at slow: strip %.3f ns, partitions %.3f ns (%.3f ns inside)." \
  $strip $links [link_insertion]]
set root [[[$block findNet link_clk_strip] getFirstOutput] getInst]
set stages 0
[$block findNet link_clk_spine] setDoNotTouch 0
foreach master {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
  while { $links - [lindex [arrivals] 0] > 0.04 && $stages < 16 } {
    set record [delay_branch $root link_clk_delay$stages $master]
    if { [lindex [arrivals] 0] - $links > 0.04 } {
      undo_delay $record
      break
    }
    incr stages
  }
}
[$block findNet link_clk_spine] setDoNotTouch 1
detailed_placement
estimate_parasitics -placement
lassign [arrivals] strip links
utl::info FLW 948 [format "%d delay cells: strip %.3f ns, partitions %.3f ns at slow." $stages $strip $links]

# Tap delay
# With its leaves brought up to the latest one, the strip can end up after the
# partitions. Each tap then gets the same delay, found as for the taps above.
set gap [expr {$strip - $links}]
if { $gap > 0.04 } {
  [$block findNet link_clk_spine] setDoNotTouch 0
  foreach index {0 1 2 3} {
    set goal [expr {[tap_arrival $index] + $gap}]
    set tap [$block findInst link_clk_tap$index]
    foreach master {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
      while { $goal - [tap_arrival $index] > 0.04 && $tap_cells < 48 } {
        set record [delay_branch $tap link_clk_tap${index}_delay$tap_cells $master]
        if { [tap_arrival $index] - $goal > 0.04 } {
          undo_delay $record
          break
        }
        incr tap_cells
      }
    }
  }
  [$block findNet link_clk_spine] setDoNotTouch 1
  detailed_placement
  estimate_parasitics -placement
  lassign [arrivals] strip links
  utl::info FLW 939 [format "%d delay cells at the taps in all: strip %.3f ns, partitions %.3f ns at slow." \
    $tap_cells $strip $links]
}

# Timing repair
# Port budgets count from the mean clock arrival once the tree is built, so the
# functional constraints are read again before setup and hold are repaired.
# The flow's own constraints would also time scan_en and scan_mode at the link
# period, which no repair can meet.
set ::clock_tree_built 1
read_sdc $::env(TOP_REPAIR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement

set trunks [trunk_rule]
utl::info FLW 946 "Trunk rule added on $trunks more clock nets above the leaves."
