# coiba_jbr ECO, stage after the short repair: open nets and setup on sign-off's extraction
# Reads 6_1_short.odb (the ECO stage's result, kept by coiba_jbr.mk) and writes
# 6_1_fill.odb to the ECO variant's results.
#
# 1. Setup: the layout is extracted as sign-off extracts it, and repair_timing
#    mends the setup paths below TOP_OPEN_FIX_SETUP_MARGIN with the cells
#    that are not changed locked in place; the nets at every new, resized or
#    moved cell lose their wires. (Sign-off's extraction of r45's first ECO
#    result gave a setup miss of 0.003 ns on a path that the ECO's own
#    extraction had at -0.022 ns.)
# 2. Each net that the extraction finds partly unconnected (a load that its
#    wires do not reach) loses its wire as well, and the router routes these
#    nets in this session. The extraction and the open nets' route repeat up to
#    TOP_OPEN_FIX_ROUNDS times; a net still open after them stops the stage.
# With no edited cell and no open net, nothing is routed again.

source $::env(SCRIPTS_DIR)/load.tcl
set ::top_fix_dir [file dirname [file normalize [info script]]]
source $::top_fix_dir/../jbr_link/extract.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_short.odb
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(TOP_TRUNK_LAYERS)

# Extraction of the database as it stands, in a session of its own, since
# extract_parasitics rewrites every wire (extract.tcl)
proc ::top_fix_extract { label } {
  set odb $::env(OBJECTS_DIR)/open_fix_${label}.odb
  write_db $odb
  set nominal $::env(OBJECTS_DIR)/open_fix_${label}_nominal.spef
  set script $::env(OBJECTS_DIR)/open_fix_extract_${label}.tcl
  set out [open $script w]
  puts $out [list cd $::env(OBJECTS_DIR)]
  puts $out [list source $::top_fix_dir/../jbr_link/extract.tcl]
  puts $out [list read_db $odb]
  puts $out [list ::link_extract_nominal $::env(RCX_RULES) $nominal]
  close $out
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $script \
    >& $::env(LOG_DIR)/6_0_open_extract_${label}.log
  file delete $odb
  foreach corner $::env(CORNERS) {
    ::link_extract_scaled $nominal $::env(OBJECTS_DIR)/open_fix_${label}_$corner.spef $corner
    read_spef -corner $corner $::env(OBJECTS_DIR)/open_fix_${label}_$corner.spef
  }
}

# Nets with a load that the extracted wires do not reach, from the annotation
# report's "partially unannotated drivers" section
proc ::top_fix_open_nets { } {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set nets {}
  set section ""
  set found 0
  foreach line [split $text \n] {
    if { [regexp {^Found (\d+) unannotated drivers\.} $line] } {
      set section unannotated
    } elseif { [regexp {^Found (\d+) partially unannotated drivers\.} $line -> count] } {
      set section partial
      set found 1
    } elseif { [regexp {^ (\S+)$} $line -> pin] } {
      if { $section == "partial" } {
        set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
        lappend nets $net
      }
    } elseif { [regexp {^  (\S+)$} $line] } {
      continue
    } elseif { [string trim $line] != "" } {
      utl::error FLW 1001 "Unparsed line of the parasitic annotation report: $line"
    }
  }
  if { !$found } {
    utl::error FLW 1002 "The parasitic annotation report has no section of partially unannotated drivers."
  }
  return [lsort -unique $nets]
}

proc ::top_fix_route { } {
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_open_fix_drc.rpt -verbose 1]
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

proc ::top_fix_worst { label } {
  foreach corner $::env(CORNERS) {
    set worst [lindex [find_timing_paths -path_delay max -scenes $corner -sort_by_slack] 0]
    utl::info FLW 1003 [format "%s: setup at %s %.4f ns at %s" $label $corner [expr {[$worst slack] / 1e-9}] \
      [get_full_name [$worst pin]]]
  }
}

# 1. Setup on sign-off's extraction
# The SDC counts port budgets from the tree's mean arrival, so it is read once
# the clock nets are annotated, and the SPEF again after its loads (eco.tcl).
::top_fix_extract before
set ::clock_tree_built 1
read_sdc $::env(LINK_TIMING_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/open_fix_before_$corner.spef
}
::top_fix_worst before
set open_before [::top_fix_open_nets]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc ::top_fix_legalize { before } {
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
remove_fillers
::top_fix_legalize $before
source $::top_fix_dir/fastroute.tcl
# The incremental global route below writes new guides for the nets with a
# non-default rule too, in place of their trunk guides (detail_route.tcl) and of
# those that the short repair's trunk round cut to their pins: a full route on
# them gave 357 link_clk trunk nets with lower-layer runs where the short
# repair's result had 225 (a trial on r45's ECO result, run r46). Their guides
# are kept here and given back after it, except on nets at edited cells.
set ::top_fix_guides [dict create]
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] == "NULL" } {
    continue
  }
  set kept {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend kept [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                    [$guide isConnectedToTerm]]
  }
  dict set ::top_fix_guides [$net getName] $kept
}
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/open_fix_before_$corner.spef
}
repair_timing -setup -setup_margin $::env(TOP_OPEN_FIX_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
  -max_passes 50
::top_fix_legalize $before
::top_fix_worst edited

set rerouted $open_before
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
set rerouted [lsort -unique $rerouted]
utl::info FLW 1004 "[llength $open_before] open nets and [expr {[llength $rerouted] - [llength $open_before]}] or more nets at edited cells are routed again."
global_route -end_incremental
set given 0
dict for {name kept} $::top_fix_guides {
  set net [$block findNet $name]
  if { $net == "NULL" || [lsearch -exact $rerouted $net] >= 0 } {
    continue
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach item $kept {
    lassign $item layer via_layer x0 y0 x1 y1 to_term
    set rect [odb::Rect]
    $rect init $x0 $y0 $x1 $y1
    set guide [odb::dbGuide_create $net $layer $via_layer $rect 0]
    $guide setIsConnectedToTerm $to_term
  }
  incr given
}
utl::info FLW 1009 "$given nets with a non-default rule get their guides back after the incremental global route."

# Nets that lose their wires and are routed in this session. The session's
# first route also routes every net with a non-default rule again in full,
# with the rule in force, since a router in a new session repairs other
# sessions' trunk wires off their guides (short_fix.tcl gives why), on the
# guides given back above.
set ::top_fix_routed 0
proc ::top_fix_route_again { nets } {
  if { !$::top_fix_routed } {
    foreach net [[ord::get_db_block] getNets] {
      if { [$net getNonDefaultRule] != "NULL" } {
        lappend nets $net
      }
    }
  }
  foreach net [lsort -unique $nets] {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  ::top_fix_route
  set ::top_fix_routed 1
}
if { [llength $rerouted] } {
  ::top_fix_route_again $rerouted
}

# 2. Open nets, found on the extraction, routed again
set round 0
while 1 {
  incr round
  ::top_fix_extract round$round
  set open [::top_fix_open_nets]
  if { [llength $open] == 0 } {
    break
  }
  if { $round > $::env(TOP_OPEN_FIX_ROUNDS) } {
    utl::error FLW 1005 "[llength $open] nets are still open after $::env(TOP_OPEN_FIX_ROUNDS) rounds: [lmap n $open {$n getName}]"
  }
  utl::info FLW 1006 "Round $round: [llength $open] open nets routed again: [lmap n $open {$n getName}]"
  ::top_fix_route_again $open
}
::top_fix_worst after
if { [check_antennas] } {
  utl::warn FLW 1007 "Antenna violations are left after the open-net repair."
}
if { ![design_is_routed] } {
  utl::error FLW 1008 "The open-net repair left unrouted nets."
}
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
