# coiba_jbr after the tree builder: the strip's branches balanced to the
# partitions, and the trunk rule above the leaves

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
[$block findNet link_clk_spine] setDoNotTouch 1
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Internal insertion delay of the partition at a corner, from its Liberty view
proc link_insertion { corner } {
  set lib [lindex $::env(ADDITIONAL_[string toupper $corner]_LIBS) 0]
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

# Late arrival (ns) of the rising clock edge at a pin in one corner
# Both corners are loaded, and a pin's arrival property gives the worst of
# them, so the paths at the pin's vertex are read by their scene.
set ::corners {slow fast}
proc corner_arrival { pin corner } {
  set arrival ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [lindex [split [$path tag] " "] 1] == $corner } {
        set value [$path arrival]
        if { $arrival == "" || $value > $arrival } {
          set arrival $value
        }
      }
    }
    $paths finish
  }
  if { $arrival == "" || abs($arrival) > 1e-3 } {
    return ""
  }
  return [expr {$arrival * 1e9}]
}

proc update_arrivals { } {
  report_checks -path_delay max -group_path_count 1 > /dev/null
}

proc mean_arrival { pins corner } {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [corner_arrival $pin $corner]
    if { $arrival != "" } {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$count > 0 ? $total / $count : 0.0}]
}

# Mean arrival of the strip's link_clk registers and of the partitions' registers, a pair for each corner
proc arrivals { } {
  update_arrivals
  set result {}
  foreach corner $::corners {
    set strip [mean_arrival [all_registers -clock link_clk -edge_triggered -clock_pins] $corner]
    set links [expr {[mean_arrival [get_pins u_link*/link_clk] $corner] + [link_insertion $corner]}]
    lappend result $strip $links
  }
  return $result
}

proc clock_cell { inst } {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master] ||
                [string match sg13g2_dly* $master] || [string match sg13g2_slgcp* $master]}]
}

# Nets of the clock trees, walked down from the clock ports
proc tree_nets { } {
  set block [ord::get_db_block]
  set pending {}
  foreach port {link_clk apb_clk} {
    lappend pending [[$block findBTerm $port] getNet]
  }
  set nets {}
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [clock_cell [$iterm getInst]] } {
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc drives_clock_cells { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [clock_cell [$iterm getInst]] } {
      return 1
    }
  }
  return 0
}

# Trunk rule on every clock net that drives another clock cell
# The builder's own rule is off (-apply_ndr none), since the grade's rule is
# twice the width and spacing on Metal4 and Metal5. The rule goes on before the
# branches are balanced, and again at the end for any net that repair added.
proc trunk_rule { } {
  set trunks 0
  foreach net [tree_nets] {
    if { [drives_clock_cells $net] && [$net getNonDefaultRule] == "NULL" } {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunks
    }
  }
  return $trunks
}

# A placed buffer or delay cell fed from net, driving a new clock net
proc new_clock_cell { name master x y net output_name } {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set output [odb::dbNet_create $block $output_name]
  $output setSigType CLOCK
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $output
  [$cell findITerm VDD] connect [$block findNet VDD]
  [$cell findITerm VSS] connect [$block findNet VSS]
  return [list $cell $output]
}

# Clock input of a clock buffer or gate
proc clock_input { inst } {
  set input [$inst findITerm A]
  if { $input == "NULL" } {
    set input [$inst findITerm CLK]
  }
  return $input
}

# A delay cell at the clock input of a clock buffer or gate
proc insert_delay { root name master } {
  set input [clock_input $root]
  set net [$input getNet]
  lassign [new_clock_cell $name $master {*}[$root getLocation] $net $name] cell delayed
  $input disconnect
  $input connect $delayed
  assign_ndr -ndr clock_trunk -net $name
  return [list $cell $input $net $delayed]
}
# Tree repair
# Two things of the builder's trees are mended before anything is balanced.
# Registers that share a net with clock cells (lmfc_start beside a clock gate)
# sit on no pure leaf, so the leaf balance below never reached them and they
# stayed 0.6 ns early. They go behind a buffer of their own. And a root drove
# 16 stages of its tree, against the kit's fanout limit of 8, which holds on
# clock nets too. Such a net gets all its loads behind new buffers, at most
# eight to one, so that every load keeps the same number of stages.
proc tree_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] != "CORE_ANTENNACELL" } {
      lappend loads $iterm
    }
  }
  return $loads
}

# Groups of at most limit loads, halved along the wider side until they fit
proc location_groups { iterms limit } {
  set items {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend items [list $x $y $iterm]
  }
  set pending [list $items]
  set groups {}
  while { [llength $pending] > 0 } {
    set group [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [llength $group] <= $limit } {
      lappend groups [lmap item $group {lindex $item 2}]
      continue
    }
    set xs [lmap item $group {lindex $item 0}]
    set ys [lmap item $group {lindex $item 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set group [lsort -integer -index $axis $group]
    set half [expr {([llength $group] + 1) / 2}]
    lappend pending [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]
  }
  return $groups
}

set ::tree_buffers 0
proc buffer_loads { net iterms master } {
  set name clock_split$::tree_buffers
  incr ::tree_buffers
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  lassign [new_clock_cell $name $master [expr {$sum_x / $count}] [expr {$sum_y / $count}] \
             $net ${name}_net] cell output
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
}

set fanout_limit 8
set split_nets 0
set leaf_nets 0
foreach net [tree_nets] {
  if { [$net isDoNotTouch] } {
    continue
  }
  set registers {}
  set stages 0
  foreach iterm [tree_loads $net] {
    set inst [$iterm getInst]
    if { [clock_cell $inst] } {
      incr stages
    } elseif { ![[$inst getMaster] isBlock] } {
      lappend registers $iterm
    }
  }
  if { $stages > 0 && [llength $registers] > 0 } {
    foreach group [location_groups $registers $fanout_limit] {
      buffer_loads $net $group sg13g2_buf_4
    }
    incr leaf_nets
  }
  while { [llength [tree_loads $net]] > $fanout_limit } {
    foreach group [location_groups [tree_loads $net] $fanout_limit] {
      buffer_loads $net $group sg13g2_buf_8
    }
    incr split_nets
  }
}
detailed_placement
estimate_parasitics -placement
utl::info FLW 957 "Registers moved off $leaf_nets branch nets and $split_nets nets split to a fanout of $fanout_limit,\
  $::tree_buffers buffers."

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
  lassign [new_clock_cell $name $master $x $y $net $name] inst output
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
update_arrivals
foreach corner $::corners {
  set arrivals [lmap index {0 1 2 3} {format %.3f [corner_arrival [get_pins u_link$index/link_clk] $corner]}]
  utl::info FLW 943 "[llength $pads] buffers at the partition taps, link_clk at their pins $arrivals ns at $corner."
}

# Leaf delay
# The builder balances neither gated against free branches nor one gate's tree
# against another's. At slow, apb_clk reached its free registers at 2.20 ns and
# the gated ones at up to 2.67 ns, which broke hold on apb_prdata against the
# mean, and link_clk's leaves in the strip spread from 1.68 to 2.45 ns.
# Every leaf driver whose registers arrive before the latest leaf of the clock
# gets delay cells at its input, in rounds. Only drivers that clock registers
# alone take delay, since delay above another clock cell adds to its leaves too.
# Delay cells and buffers scale differently from slow to fast, and a leaf
# matched at slow with delay cells alone came out early or late at fast. So
# each round picks, for each leaf, the cell that brings it closest to the
# latest leaf at both corners, from each cell's delay measured so far, and
# passes it by 40 ps at most at either corner. The latest leaf at each corner
# is taken once, before the first round. With a target that followed the
# latest leaf, and overshoot allowed, the leaves that overshot at one corner
# pulled the others after them, and the strip grew by 0.34 ns and 2,956 cells.
proc pure_leaf { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [clock_cell [$iterm getInst]] } {
      return 0
    }
  }
  return 1
}

# Mean arrival at each pure leaf driver's registers, at one corner
proc leaf_means { clock corner } {
  set sums [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set arrival [corner_arrival $pin $corner]
    if { $arrival == "" } {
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
    dict lappend sums $driver $arrival
  }
  set means [dict create]
  dict for {driver values} $sums {
    set total 0.0
    foreach value $values {
      set total [expr {$total + $value}]
    }
    dict set means $driver [expr {$total / [llength $values]}]
  }
  return $means
}

# Leaf means at both corners, {driver {slow fast}}, for drivers seen at both
proc leaf_pairs { clock } {
  update_arrivals
  set slow [leaf_means $clock slow]
  set fast [leaf_means $clock fast]
  set pairs [dict create]
  dict for {driver mean} $slow {
    if { [dict exists $fast $driver] } {
      dict set pairs $driver [list $mean [dict get $fast $driver]]
    }
  }
  return $pairs
}

proc spread { pairs index } {
  set values [lmap pair [dict values $pairs] {lindex $pair $index}]
  return [format "%.3f to %.3f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Cell that brings a shortfall {slow fast} closest, or "" if none improves it
# by 10 ps. With overshoot given, no cell may pass the target by more at
# either corner.
proc best_delay { short delays { overshoot 1e3 } } {
  lassign $short short_slow short_fast
  set best ""
  set best_cost [expr {max(abs($short_slow), abs($short_fast)) - 0.01}]
  dict for {master delay} $delays {
    lassign $delay slow fast
    if { $slow > $short_slow + $overshoot || $fast > $short_fast + $overshoot } {
      continue
    }
    set cost [expr {max(abs($short_slow - $slow), abs($short_fast - $fast))}]
    if { $cost < $best_cost } {
      set best $master
      set best_cost $cost
    }
  }
  return $best
}

# Branch delay
# Delay at each leaf alone took 1,870 cells, each with a trunk net of its own,
# and those crowded Metal4 and Metal5 in the strip. So the delay goes as high
# up the tree as it can first: each clock cell gets, ahead of its input, the
# shortfall that every leaf below it shares, less what its ancestors got
# already. The rounds after that mend each leaf alone.
proc parent_cell { inst } {
  set net [[clock_input $inst] getNet]
  if { $net == "NULL" || [$net getFirstOutput] == "NULL" } {
    return "NULL"
  }
  set parent [[$net getFirstOutput] getInst]
  return [expr {[clock_cell $parent] ? $parent : "NULL"}]
}

# Cells ahead of node for the shortfall that all its leaves share, then the same below it
proc branch_delay { node added prefix } {
  set below [dict get $::branch_short $node]
  set short [list [expr {[lindex $below 0] - [lindex $added 0]}] [expr {[lindex $below 1] - [lindex $added 1]}]]
  if { [dict exists $::branch_children $node] } {
    while { min([lindex $short 0], [lindex $short 1]) > 0.08 } {
      set master [best_delay $short $::stage_delay 0.0]
      if { $master == "" } {
        break
      }
      insert_delay $node ${prefix}$::branch_cells $master
      incr ::branch_cells
      lassign [dict get $::stage_delay $master] slow fast
      set short [list [expr {[lindex $short 0] - $slow}] [expr {[lindex $short 1] - $fast}]]
      set added [list [expr {[lindex $added 0] + $slow}] [expr {[lindex $added 1] + $fast}]]
    }
    foreach child [dict get $::branch_children $node] {
      branch_delay $child $added $prefix
    }
  }
}

# Delay of each candidate cell at slow and fast, as measured at the strip's
# leaves in an earlier run, then from each round here
set ::stage_delay [dict create sg13g2_dlygate4sd3_1 {0.68 0.29} sg13g2_dlygate4sd2_1 {0.43 0.18} \
  sg13g2_dlygate4sd1_1 {0.34 0.14} sg13g2_buf_2 {0.16 0.07}]
set leaf_cells 0
set ::branch_cells 0
foreach clock {link_clk apb_clk} {
  set pairs [leaf_pairs $clock]
  utl::info FLW 940 "$clock: [dict size $pairs] leaves from [spread $pairs 0] ns at slow, [spread $pairs 1] ns at fast."
  set latest [list [tcl::mathfunc::max {*}[lmap pair [dict values $pairs] {lindex $pair 0}]] \
                   [tcl::mathfunc::max {*}[lmap pair [dict values $pairs] {lindex $pair 1}]]]

  set ::branch_short [dict create]
  set ::branch_children [dict create]
  set tops {}
  dict for {leaf pair} $pairs {
    set short [list [expr {[lindex $latest 0] - [lindex $pair 0]}] [expr {[lindex $latest 1] - [lindex $pair 1]}]]
    set node $leaf
    while { $node != "NULL" } {
      set parent [parent_cell $node]
      if { [dict exists $::branch_short $node] } {
        set known [dict get $::branch_short $node]
        dict set ::branch_short $node [list [expr {min([lindex $known 0], [lindex $short 0])}] \
          [expr {min([lindex $known 1], [lindex $short 1])}]]
      } else {
        dict set ::branch_short $node $short
        if { $parent == "NULL" } {
          lappend tops $node
        } else {
          dict lappend ::branch_children $parent $node
        }
      }
      set node $parent
    }
  }
  foreach top $tops {
    branch_delay $top {0.0 0.0} ${clock}_branch_delay
  }
  estimate_parasitics -placement
  set pairs [leaf_pairs $clock]
  utl::info FLW 938 "$clock: leaves from [spread $pairs 0] ns at slow, [spread $pairs 1] ns at fast after\
    $::branch_cells branch delay cells in all."

  for { set round 0 } { $round < 6 } { incr round } {
    set added [dict create]
    dict for {driver pair} $pairs {
      set short [list [expr {[lindex $latest 0] - [lindex $pair 0]}] [expr {[lindex $latest 1] - [lindex $pair 1]}]]
      if { max(abs([lindex $short 0]), abs([lindex $short 1])) <= 0.04 } {
        continue
      }
      set master [best_delay $short $::stage_delay 0.04]
      if { $master != "" } {
        insert_delay $driver ${clock}_leaf_delay$leaf_cells $master
        dict set added $driver [list $master $pair]
        incr leaf_cells
      }
    }
    if { [dict size $added] == 0 } {
      break
    }
    estimate_parasitics -placement
    set pairs [leaf_pairs $clock]

    # Delay that each cell added at each corner, for the next round
    set gains [dict create]
    dict for {driver record} $added {
      lassign $record master before
      if { [dict exists $pairs $driver] } {
        set after [dict get $pairs $driver]
        dict lappend gains $master [list [expr {[lindex $after 0] - [lindex $before 0]}] \
          [expr {[lindex $after 1] - [lindex $before 1]}]]
      }
    }
    dict for {master list} $gains {
      set slow [tcl::mathfunc::max {*}[lmap gain $list {lindex $gain 0}]]
      set fast [tcl::mathfunc::max {*}[lmap gain $list {lindex $gain 1}]]
      dict set ::stage_delay $master [list [expr {max(0.02, $slow)}] [expr {max(0.01, $fast)}]]
    }
  }
  utl::info FLW 941 "$clock: leaves from [spread $pairs 0] ns at slow, [spread $pairs 1] ns at fast,\
    $leaf_cells delay cells in all."
}
dict for {master delay} $::stage_delay {
  utl::info FLW 942 [format "%s: %.3f ns at slow, %.3f ns at fast." $master {*}$delay]
}
detailed_placement
estimate_parasitics -placement

# Strip delay
# The strip's registers arrive together but earlier than the partitions' mean,
# so delay cells go at the strip root's input. Each step tries every candidate
# cell and keeps the one that brings the strip closest to the partitions at
# both corners, since the partitions' trees carry more wire delay, which
# shrinks less from slow to fast than the delay cells do. Delay on single
# branches only spread the strip again.
proc gap_cost { } {
  lassign [arrivals] strip_slow links_slow strip_fast links_fast
  return [list [expr {max(abs($links_slow - $strip_slow), abs($links_fast - $strip_fast))}] \
    [expr {$links_slow - $strip_slow}] [expr {$links_fast - $strip_fast}]]
}

proc report_gap { id what } {
  lassign [arrivals] strip_slow links_slow strip_fast links_fast
  utl::info FLW $id [format "%s: link_clk mean arrival of the strip %.3f and %.3f ns, of the partitions %.3f\
    and %.3f ns at slow and fast (%.3f and %.3f ns inside)." $what $strip_slow $strip_fast $links_slow $links_fast \
    [link_insertion slow] [link_insertion fast]]
}

# Delay cells in front of the given cells, one a step, while the strip moves
# closer to the partitions at both corners. Each step takes the candidate that
# the delays measured so far place best, and drops it if it does not help.
# sign is 1 for cells ahead of the strip and -1 for cells ahead of the taps.
proc delay_steps { roots prefix limit sign } {
  set count 0
  set candidates $::stage_delay
  lassign [gap_cost] cost gap_slow gap_fast
  while { $count < $limit && [dict size $candidates] > 0 } {
    set master [best_delay [list [expr {$sign * $gap_slow}] [expr {$sign * $gap_fast}]] $candidates]
    if { $master == "" } {
      break
    }
    set records {}
    foreach root $roots {
      lappend records [insert_delay $root ${prefix}${count}_[llength $records] $master]
    }
    estimate_parasitics -placement
    lassign [gap_cost] trial trial_slow trial_fast
    if { $trial < $cost - 0.01 } {
      dict set ::stage_delay $master [list [expr {max(0.02, $sign * ($gap_slow - $trial_slow))}] \
        [expr {max(0.01, $sign * ($gap_fast - $trial_fast))}]]
      dict set candidates $master [dict get $::stage_delay $master]
      lassign [list $trial $trial_slow $trial_fast] cost gap_slow gap_fast
      incr count
      continue
    }
    foreach record $records {
      lassign $record cell input net delayed
      $input disconnect
      $input connect $net
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $delayed
    }
    estimate_parasitics -placement
    dict unset candidates $master
  }
  return $count
}

set spine_nets {link_clk_spine link_clk_repeater1 link_clk_repeater2 link_clk_repeater3}
foreach name $spine_nets {
  [$block findNet $name] setDoNotTouch 0
}
report_gap 947 "Before the strip delay"
set root [[[$block findNet link_clk_strip] getFirstOutput] getInst]
set stages [delay_steps [list $root] link_clk_delay 16 1]
detailed_placement
estimate_parasitics -placement
report_gap 948 "$stages delay cells at the strip root"

# Tap delay
# With its leaves brought up to the latest one, the strip can end up after the
# partitions. The four taps then get the same delay cells, found as above.
lassign [gap_cost] cost gap_slow gap_fast
if { $gap_slow < -0.04 && $gap_fast < -0.04 } {
  set taps [lmap index {0 1 2 3} {$block findInst link_clk_tap$index}]
  set steps [delay_steps $taps link_clk_tap_delay 12 -1]
  detailed_placement
  estimate_parasitics -placement
  report_gap 939 "$steps delay cells at each tap"
}
foreach name $spine_nets {
  [$block findNet $name] setDoNotTouch 1
}

# Delay chains in a row
# The balance leaves each leaf and branch delay cell where the legalizer put
# it, in rows of delay cells apart from the leaf buffers: at the clock tree
# stage of run r37, 882 of the 1,210 chain cells' outputs lie more than 4 um
# from the input that they drive, and 108 within 2 um. The router joins such
# neighbours by Metal2 and Metal3 pieces, which the trunk rule counts (runs r36
# and r37: 528 of 800 link_clk nets in violation are leaf delay nets, 40 branch
# delay nets). Each chain, from the first delay cell to the clock cell
# that it feeds, is laid here cell against cell in one row, each cell turned so
# that its output faces the next one's input: from the kit's cell views, an
# output pin then lies within 1.5 um of the input that it drives, inside the
# rule's 2 um allowance at a pin. The chain goes against its load on the side
# of the load's clock input where that row has room, and otherwise in the
# nearest free place in that row or the two rows either side, its last cell
# toward the load. Fixed cells, the spine's cells, the loads and the chains
# already laid hold their places; the legalizer moves other cells out of the
# chains' way. The chain cells stay held (FIRM) to the end of the flow: the
# global route stage legalizes again, and there all 426 cells that were turned
# here came back to their rows' orientation (run r39), which left their pins up
# to 2 um apart. Their loads are held only until the timing repair below has
# placed its cells.
proc chain_cell { inst } {
  return [expr {[string match *_leaf_delay* [$inst getName]] || [string match *_branch_delay* [$inst getName]]}]
}

# Chains {first ... last load}, in signal order
proc delay_chains { } {
  set chains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![chain_cell $inst] } {
      continue
    }
    set output [[$inst findITerm X] getNet]
    set loads [tree_loads $output]
    if { [llength $loads] != 1 || [chain_cell [[lindex $loads 0] getInst]] } {
      continue
    }
    set chain [list $inst [[lindex $loads 0] getInst]]
    set cell $inst
    while { 1 } {
      set net [[$cell findITerm A] getNet]
      set driver [$net getFirstOutput]
      if { $driver == "NULL" || ![chain_cell [$driver getInst]] || [llength [tree_loads $net]] != 1 } {
        break
      }
      set cell [$driver getInst]
      set chain [linsert $chain 0 $cell]
    }
    lappend chains $chain
  }
  return $chains
}

# 1 where a master's clock input lies left of its output, -1 otherwise
proc natural_flow { master } {
  set input [$master findMTerm A]
  if { $input == "NULL" } {
    set input [$master findMTerm CLK]
  }
  set output [$master findMTerm X]
  if { $output == "NULL" } {
    set output [$master findMTerm GCLK]
  }
  return [expr {[[$input getBBox] xCenter] < [[$output getBBox] xCenter] ? 1 : -1}]
}

# Whether x0 to x1 of row y lies in a row and clear of the spans taken there
proc row_free { y x0 x1 } {
  if { ![dict exists $::chain_rows $y] } {
    return 0
  }
  set inside 0
  foreach extent [dict get $::chain_rows $y] {
    lassign $extent low high
    if { $x0 >= $low && $x1 <= $high } {
      set inside 1
    }
  }
  if { !$inside } {
    return 0
  }
  if { [dict exists $::chain_taken $y] } {
    foreach span [dict get $::chain_taken $y] {
      lassign $span low high
      if { $x0 < $high && $x1 > $low } {
        return 0
      }
    }
  }
  return 1
}

proc take_span { y x0 x1 } {
  dict lappend ::chain_taken $y [list $x0 $x1]
}

# Cells laid from x in row y, in the order given, the signal running in flow
proc lay_cells { cells x y flow } {
  foreach inst $cells {
    set master [$inst getMaster]
    set turn [expr {[natural_flow $master] != $flow}]
    if { [dict get $::row_orient $y] == "R0" } {
      $inst setOrient [expr {$turn ? "MY" : "R0"}]
    } else {
      $inst setOrient [expr {$turn ? "R180" : "MX"}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
  }
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::chain_rows [dict create]
set ::row_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::chain_rows [$box yMin] [list [$box xMin] [$box xMax]]
  dict set ::row_orient [$box yMin] [$row getOrient]
}
set chains [delay_chains]
set chain_members [dict create]
set chain_loads [dict create]
foreach chain $chains {
  foreach inst [lrange $chain 0 end-1] {
    dict set chain_members [$inst getName] 1
  }
  dict set chain_loads [[lindex $chain end] getName] 1
}
# Fixed cells, blockages, the spine's cells and the loads hold their places
set ::chain_taken [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $chain_members $name] } {
    continue
  }
  set load [dict exists $chain_loads $name]
  if { ![$inst isFixed] && !$load && ![string match link_clk_* $name] && ![string match apb_clk_* $name] } {
    continue
  }
  set box [$inst getBBox]
  for { set y [$box yMin] } { $y < [$box yMax] } { incr y $row_height } {
    take_span $y [$box xMin] [$box xMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach y [dict keys $::chain_rows] {
    if { $y + $row_height > [$box yMin] && $y < [$box yMax] } {
      take_span $y [$box xMin] [$box xMax]
    }
  }
}

set ::held_loads {}
set abutted 0
set moved 0
set unplaced 0
set farthest 0
foreach chain $chains {
  set load [lindex $chain end]
  set cells [lrange $chain 0 end-1]
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set box [$load getBBox]
  set y [$box yMin]
  set input [[clock_input $load] getBBox]
  # Against the load where it stands
  if { 2 * [$input xCenter] < [$box xMin] + [$box xMax] } {
    set x0 [expr {[$box xMin] - $width}]
    if { [row_free $y $x0 [$box xMin]] } {
      lay_cells $cells $x0 $y 1
      take_span $y $x0 [$box xMin]
      $load setPlacementStatus FIRM
      lappend ::held_loads $load
      incr abutted
      continue
    }
  } else {
    set x1 [expr {[$box xMax] + $width}]
    if { [row_free $y [$box xMax] $x1] } {
      lay_cells [lreverse $cells] [$box xMax] $y -1
      take_span $y [$box xMax] $x1
      $load setPlacementStatus FIRM
      lappend ::held_loads $load
      incr abutted
      continue
    }
  }
  # The chain alone near the load, its last cell toward the load
  set candidates {}
  foreach rows {0 -1 1 -2 2} {
    for { set step 0 } { $step <= 80 } { incr step } {
      foreach side {left right} {
        set cost [expr {$step * $site_width + abs($rows) * $row_height}]
        if { $side == "left" } {
          set x0 [expr {[$box xMin] - $step * $site_width - $width}]
        } else {
          set x0 [expr {[$box xMax] + $step * $site_width}]
        }
        lappend candidates [list $cost [expr {$y + $rows * $row_height}] $x0 $side]
      }
    }
  }
  set placed 0
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate cost row x0 side
    if { ![row_free $row $x0 [expr {$x0 + $width}]] } {
      continue
    }
    if { $side == "left" } {
      lay_cells $cells $x0 $row 1
    } else {
      lay_cells [lreverse $cells] $x0 $row -1
    }
    take_span $row $x0 [expr {$x0 + $width}]
    set farthest [expr {max($farthest, $cost)}]
    incr moved
    set placed 1
    break
  }
  if { !$placed } {
    incr unplaced
  }
}
utl::info FLW 976 [format "%d delay chains laid in a row: %d against their load, %d near it\
  (at most %.1f um away), %d left to the legalizer." [llength $chains] $abutted $moved \
  [expr {$farthest / double($dbu)}] $unplaced]
detailed_placement
estimate_parasitics -placement

# Enables after the tree
# Clock cells moved while the trees were built and balanced: an APB register
# bank's gate ended 850 um from the logic that drives its GATE pin, with 2.4 ns
# of slew there. Slew and fanout are repaired once more under the flow's
# constraints, in which scan_en is free, so the SCE nets are repaired too.
estimate_parasitics -placement
repair_design_helper
detailed_placement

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
foreach inst $::held_loads {
  $inst setPlacementStatus PLACED
}

set trunks [trunk_rule]
utl::info FLW 946 "Trunk rule added on $trunks more clock nets above the leaves."
