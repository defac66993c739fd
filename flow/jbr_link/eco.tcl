# ECO on a routed level: hold, slew and clock trunk wires
# Reads LINK_ECO_SOURCE (a routed 6_final.odb) and writes 6_1_fill.odb and 6_1_fill.sdc
# to this variant's results. jbr_link runs it with eco.mk, coiba_jbr with
# flow/coiba_jbr/eco.mk, which adds its own steps before global and detailed
# routing and after detailed routing (LINK_ECO_GRT_TCL, LINK_ECO_PRE_DRT_TCL,
# LINK_ECO_POST_DRT_TCL).

source $::env(SCRIPTS_DIR)/load.tcl
set ::link_eco_dir [file dirname [file normalize [info script]]]
source $::link_eco_dir/clock_nets.tcl
source $::link_eco_dir/extract.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LINK_ECO_SOURCE)
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics
# Every net is extracted as sign-off extracts it: the kit's pattern rules with
# its via resistances, and the capacitance scaled for each corner. Before the
# edits the SPEF is read again over an estimate from the global routes, so that
# the nets that the edits touch are estimated afresh, while every other net
# keeps its extracted values.
# extract_parasitics rewrites every wire and drops the detailed router's
# patches, so each database is extracted in a session of its own. Extracted
# here, the kept wires stopped the router (DRT-1010), and the written result
# failed minimum area at sign-off.
proc ::link_eco_extract { odb label } {
  set nominal $::env(OBJECTS_DIR)/eco_${label}_nominal.spef
  set script $::env(OBJECTS_DIR)/eco_extract_${label}.tcl
  set out [open $script w]
  puts $out [list cd $::env(OBJECTS_DIR)]
  puts $out [list source $::link_eco_dir/extract.tcl]
  puts $out [list read_db $odb]
  puts $out [list ::link_extract_nominal $::env(RCX_RULES) $nominal]
  close $out
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $script \
    >& $::env(LOG_DIR)/6_0_eco_extract_${label}.log

  foreach corner $::env(CORNERS) {
    ::link_extract_scaled $nominal $::env(OBJECTS_DIR)/eco_${label}_$corner.spef $corner
  }
}

proc ::link_eco_read_spef { label } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OBJECTS_DIR)/eco_${label}_$corner.spef
  }
}

# The SDC counts port budgets from the tree's mean arrival, so it is read once
# the clock nets are annotated, and the SPEF again after its loads.
::link_eco_extract $::env(LINK_ECO_SOURCE) before
::link_eco_read_spef before
set ::clock_tree_built 1
read_sdc $::env(LINK_TIMING_SDC)
set_propagated_clock [all_clocks]
::link_eco_read_spef before

# Figures to hold against sign-off's
proc ::link_eco_slew_violators { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if { [regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> pin slew] } {
      lappend pins [list $pin $slew]
    }
  }
  return [lsort -unique -index 0 $pins]
}

proc ::link_eco_report { label } {
  set report [open $::env(REPORTS_DIR)/6_eco.rpt a]
  foreach corner $::env(CORNERS) {
    foreach {side check} {max setup min hold} {
      set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
      set worst [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
      puts $report [format "%-8s %-5s %-5s worst %8.4f ns at %s, %d endpoints below 0" $label $check $corner \
        [expr {[$worst slack] / 1e-9}] [get_full_name [$worst pin]] [llength $ends]]
    }
  }
  set slews [lsort -real -decreasing -index 1 [::link_eco_slew_violators]]
  puts $report [format "%-8s slew  %d pins over the limit, worst %s" $label [llength $slews] [lindex $slews 0]]
  close $report
}
file delete $::env(REPORTS_DIR)/6_eco.rpt
::link_eco_report before
report_checks -path_delay min -group_path_count 10 -fields {slew cap} -digits 4 > $::env(REPORTS_DIR)/6_eco_hold_before.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap} -digits 4 > $::env(REPORTS_DIR)/6_eco_setup_before.rpt

# Cells before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# Cells that are unchanged stay where they are through legalization.
proc ::link_eco_legalize { before } {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName]
         && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The resizer legalizes each new cell as it goes, which needs the placer's
# grid, so the placer runs once before the edits, on locked cells only.
remove_fillers
::link_eco_legalize $before
if { [env_var_exists_and_non_empty LINK_ECO_GRT_TCL] } {
  source $::env(LINK_ECO_GRT_TCL)
}
global_route -start_incremental
estimate_parasitics -global_routing
::link_eco_read_spef before

proc ::link_eco_slack { pin side } {
  set paths [find_timing_paths -path_delay $side -to $pin]
  if { ![llength $paths] } {
    return 1.0
  }
  return [expr {[[lindex $paths 0] slack] / 1e-9}]
}

# Hold
# Each endpoint below the margin gets its own delay cell at the pin. The
# cell grows until hold is met or the endpoint's setup slack would fall below
# its margin.
set hold_margin $::env(LINK_ECO_HOLD_MARGIN)
set setup_margin $::env(LINK_ECO_SETUP_MARGIN)
set hold_cells $::env(LINK_ECO_HOLD_CELLS)
set hold_ends {}
proc ::link_eco_iterm { pin } {
  set inst [sta::sta_to_db_inst [$pin instance]]
  return [$inst findITerm [get_property $pin lib_pin_name]]
}
# The net at an endpoint or a slew violator, which may be an output port
proc ::link_eco_end_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm != "NULL" } {
    return [$bterm getNet]
  }
  return [[::link_eco_iterm [get_pins $name]] getNet]
}
foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
               -slack_max $hold_margin] {
  lappend hold_ends [get_full_name [$end pin]]
}
set index 0
foreach name [lsort -unique $hold_ends] {
  # An output port's delay cell goes beside the port.
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    set end [get_pins $name]
    set box [[::link_eco_iterm $end] getBBox]
  } else {
    set end [get_ports $name]
    set box [$bterm getBBox]
  }
  set hold [::link_eco_slack $end min]
  set setup [::link_eco_slack $end max]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins $end \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index -location [list $x $y]
  set cell [[::link_driver [::link_eco_end_net $name]] getInst]
  set chosen NULL
  foreach master $hold_cells {
    if { [[$cell getMaster] getName] != $master } {
      replace_cell [$cell getName] $master
    }
    set new_setup [::link_eco_slack $end max]
    if { $new_setup < $setup_margin && $chosen != "NULL" } {
      replace_cell [$cell getName] $chosen
      break
    }
    set chosen $master
    if { [::link_eco_slack $end min] >= $hold_margin } {
      break
    }
  }
  utl::info FLW 987 [format "Hold %s: %s, hold %.4f to %.4f ns, setup %.4f to %.4f ns." \
    $name [[$cell getMaster] getName] $hold [::link_eco_slack $end min] $setup [::link_eco_slack $end max]]
  incr index
}

# Slew
# The driver of each net over the limit grows until the net's slews are below
# the target. Where that is not enough (a partition's output cannot grow), a
# buffer takes the loads over. It stands at the middle of the loads when the
# driver is near them. When the driver is further than LINK_ECO_SLEW_NEAR from
# that middle, the wire is most of the load, and a buffer at the loads would
# leave the driver that wire: on the rebuilt top of r23 a partition's status
# output drove 540 um to such a buffer beside its two loads and read 1.17 ns at
# sign-off. There the buffer stands LINK_ECO_SLEW_STEP from the driver's pin
# towards the loads, so that it, not the driver, drives the long wire.
proc ::link_eco_net_slew { net } {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [$iterm getName]]
    if { $pin == "" } {
      continue
    }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc ::link_eco_larger { master } {
  if { ![regexp {^(.*_)(\d+)$} $master -> stem size] } {
    return {}
  }
  set larger {}
  foreach step {2 4 8 16} {
    if { $step > $size && [[ord::get_db] findMaster $stem$step] != "NULL" } {
      lappend larger $stem$step
    }
  }
  return $larger
}

# A net is taken when a load is over the limit, or over LINK_ECO_SLEW_SELECT
# where that is set: the routes that follow the ECO can move a slew by a tenth.
proc ::link_eco_slew_over { threshold } {
  set pins {}
  foreach pin [get_pins -hierarchical -filter "direction == input" *] {
    if { [get_property $pin slew_max] > $threshold } {
      lappend pins $pin
    }
  }
  return $pins
}

# Where a slew buffer stands: at the loads' middle (x, y in um), or beside a
# driver that is far from it. Returns x, y and which of the two.
proc ::link_eco_slew_place { driver x y } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$driver getAvgXY] found px py
  if { !$found } {
    return [list $x $y "at the loads"]
  }
  set px [expr {$px / double($dbu)}]
  set py [expr {$py / double($dbu)}]
  set distance [expr {hypot($x - $px, $y - $py)}]
  if { $distance <= $::env(LINK_ECO_SLEW_NEAR) } {
    return [list $x $y "at the loads"]
  }
  set step [expr {$::env(LINK_ECO_SLEW_STEP) / $distance}]
  return [list [expr {$px + ($x - $px) * $step}] [expr {$py + ($y - $py) * $step}] \
    [format "beside its driver, %.0f um from the loads" $distance]]
}

# A port over the limit (an output's load) counts for its net.
set slew_target $::env(LINK_ECO_SLEW_TARGET)
set slew_nets {}
foreach entry [::link_eco_slew_violators] {
  set net [::link_eco_end_net [lindex $entry 0]]
  if { $net != "NULL" } {
    lappend slew_nets [$net getName]
  }
}
if { [env_var_exists_and_non_empty LINK_ECO_SLEW_SELECT] } {
  foreach pin [::link_eco_slew_over $::env(LINK_ECO_SLEW_SELECT)] {
    set net [[::link_eco_iterm $pin] getNet]
    if { $net != "NULL" } {
      lappend slew_nets [$net getName]
    }
  }
}
set index 0
foreach name [lsort -unique $slew_nets] {
  set net [$block findNet $name]
  set driver [::link_driver $net]
  if { $driver == "NULL" } {
    continue
  }
  set inst [$driver getInst]
  set original [[$inst getMaster] getName]
  set slew [::link_eco_net_slew $net]
  foreach master [::link_eco_larger $original] {
    if { [::link_eco_net_slew $net] <= $slew_target } {
      break
    }
    replace_cell [$inst getName] $master
  }
  if { [::link_eco_net_slew $net] > $slew_target } {
    set xs {}
    set ys {}
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] != "INPUT" } {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      lappend loads [get_pins [$iterm getName]]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
    lassign [::link_eco_slew_place $driver $x $y] x y place
    insert_buffer -buffer_cell $::env(LINK_ECO_SLEW_BUFFER) -load_pins $loads \
      -buffer_name eco_slew_$index -net_name eco_slew_net_$index -location [list $x $y]
    utl::info FLW 986 [format "Slew %s: buffer eco_slew_%d %s at (%.1f, %.1f) um." $name $index $place $x $y]
    incr index
  }
  # The slew after a buffer is the timer's estimate without the new wires.
  utl::info FLW 988 [format "Slew %s: driver %s to %s, %.4f to %.4f ns." $name $original \
    [[$inst getMaster] getName] $slew [::link_eco_net_slew $net]]
}
::link_eco_report edited

# Legalize only the new and resized cells
::link_eco_legalize $before
check_placement -verbose

# Wires of every net at a new, resized or moved cell
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] == [list [[$inst getMaster] getName] [$inst getLocation]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      lappend rerouted $net
    }
  }
}

# Trunk nets
# A trunk net with Metal2 or Metal3 further than LINK_TRUNK_CHECK_ACCESS from
# its pins loses its wire, and its lower guides are cut to the pins again, so
# that it is routed afresh on Metal4 and Metal5 (::link_eco_low_trunk,
# trunk_round.tcl).
source $::link_eco_dir/trunk_round.tcl

set lowest [[[[ord::get_db] getTech] findLayer [lindex [split $::env(LINK_TRUNK_LAYERS) -] 0]] getRoutingLevel]
set margin [expr {round($::env(LINK_TRUNK_CHECK_ACCESS) * $dbu)}]
lassign [::link_clock_nets] trunk leaves
set low_trunk {}
if { $::env(LINK_ECO_TRUNK_REROUTE) } {
  foreach net $trunk {
    if { [::link_eco_low_trunk $net $lowest $margin] } {
      lappend low_trunk $net
      lappend rerouted $net
    }
  }
}
utl::info FLW 989 "[llength $low_trunk] of [llength $trunk] trunk nets are routed again."

set count 0
foreach net [lsort -unique $rerouted] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr count
}
utl::info FLW 984 "Routing $count nets again."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# In an incremental detailed route, the router rips up kept clock trunk wires
# on Metal4 and Metal5 and leaves about 40 of those nets open, with or without
# the trunk reroute. Every signal wire therefore goes by default, and the
# partition is routed again on its guides.
if { $::env(LINK_ECO_REROUTE_ALL) } {
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
if { [llength $low_trunk] } {
  source [file dirname [info script]]/trunk_guides.tcl
}
# The level's own step before detailed routing, if it names one (LINK_ECO_PRE_DRT_TCL)
if { [env_var_exists_and_non_empty LINK_ECO_PRE_DRT_TCL] } {
  source $::env(LINK_ECO_PRE_DRT_TCL)
}

# Detailed route, then antenna rounds: a diode where check_antennas finds a
# violation and a route again, at most MAX_REPAIR_ANTENNAS_ITER_DRT times. The
# level's step after detailed routing routes its own changes the same way.
proc ::link_eco_route { } {
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
  if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route {*}$route_args
  set iteration 0
  while { [check_antennas] && $iteration < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    repair_antennas
    detailed_route {*}$route_args
    incr iteration
  }
}
::link_eco_route
# The level's own step after detailed routing, if it names one (LINK_ECO_POST_DRT_TCL).
# It runs in this session, whose detailed router then routes only the nets that
# it changes: a fresh session's router began 522 violations on the top's routed
# ECO database for 14 new diodes and held 413 after three passes, where this
# session's antenna round above cleared 332 in four (run r31).
if { [env_var_exists_and_non_empty LINK_ECO_POST_DRT_TCL] } {
  source $::env(LINK_ECO_POST_DRT_TCL)
}
if { ![design_is_routed] } {
  utl::error FLW 985 "The ECO left unrouted nets."
}

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# The result on its own extraction
::link_eco_extract $::env(RESULTS_DIR)/6_1_fill.odb after
::link_eco_read_spef after
::link_eco_report after
report_checks -path_delay min -group_path_count 10 -fields {slew cap} -digits 4 > $::env(REPORTS_DIR)/6_eco_hold_after.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap} -digits 4 > $::env(REPORTS_DIR)/6_eco_setup_after.rpt
