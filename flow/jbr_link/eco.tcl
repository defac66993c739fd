# jbr_link ECO on the routed partition: port buffers, clock trunk, slew, hold, recovery and removal
# Reads LINK_ECO_SOURCE (a routed 6_final.odb) and writes 6_1_fill.odb and 6_1_fill.sdc
# to this variant's results.

source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/clock_nets.tcl
source [file dirname [info script]]/hold_repair.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LINK_ECO_SOURCE)
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Parasitics, then the constraints
# Extracted as sign-off extracts them: the kit's pattern rules with its via
# resistances, and the capacitance scaled for each corner. The SDC is read once
# the clock network is annotated, so that its port budgets count from the
# routed tree's mean arrival.
proc ::link_eco_extract { } {
  cd $::env(OBJECTS_DIR)
  set tech [[ord::get_db] getTech]
  foreach {layer ohms} $::env(LINK_ECO_VIA_OHMS) {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(LINK_ECO_RCX_RULES)
  set nominal $::env(OBJECTS_DIR)/eco_nominal.spef
  write_spef $nominal
  foreach {corner scale} $::env(LINK_ECO_CAP_SCALE) {
    set in [open $nominal]
    set out [open $::env(OBJECTS_DIR)/eco_$corner.spef w]
    while { [gets $in line] >= 0 } {
      if { [string match {\*C_UNIT *} $line] } {
        set line "*C_UNIT $scale PF"
      }
      puts $out $line
    }
    close $in
    close $out
    read_spef -corner $corner $::env(OBJECTS_DIR)/eco_$corner.spef
  }
}
::link_eco_extract
set ::clock_tree_built 1
read_sdc $::env(LINK_TIMING_SDC)
set_propagated_clock [all_clocks]

proc ::link_eco_slack { label } {
  set report [open $::env(REPORTS_DIR)/6_eco.rpt a]
  puts $report [format "%-8s setup %8.3f ns  hold %8.3f ns  (%s)" $label \
    [expr {[sta::worst_slack_cmd max] / 1e-9}] [expr {[sta::worst_slack_cmd min] / 1e-9}] \
    [join $::env(CORNERS)]]
  close $report
}
file delete $::env(REPORTS_DIR)/6_eco.rpt
::link_eco_slack before
report_checks -path_delay min -group_path_count 5 > $::env(REPORTS_DIR)/6_eco_hold_before.rpt
report_checks -path_delay max -group_path_count 5 > $::env(REPORTS_DIR)/6_eco_setup_before.rpt

# Cells before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set rerouted {}

# Routing layers and capacities, as for the flow's global route
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(LINK_TRUNK_LAYERS)

remove_fillers
global_route -start_incremental

# Port buffers
# A scan_out port that its chain's last flop drives directly gets a buffer at the pin.
foreach bterm [$block getBTerms] {
  if { ![string match "$::env(LINK_SCAN_OUT)*" [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  set driver [::link_driver $net]
  if { $driver == "NULL" || ![::link_is_register [$driver getInst]] } {
    continue
  }
  set name [string map {[ _ ] ""} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(LINK_PORT_BUFFER)] output_$name]
  set port_net [odb::dbNet_create $block ${name}_port]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm X] connect $port_net
  [$buffer findITerm A] connect $net
  set pin [$bterm getBBox]
  $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {min([$pin yMin], [[$block getCoreArea] yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setPlacementStatus PLACED
  lappend rerouted $net
  utl::info FLW 982 "Buffered port [$bterm getName]."
}

# Clock trunk
# Registers on trunk nets go below a leaf buffer, and every trunk net takes the trunk rule.
set added [::link_buffer_trunk_sinks]
if { [$block findNonDefaultRule $::env(LINK_TRUNK_RULE)] == "NULL" } {
  source $::env(LINK_CLOCK_NDR)
}
lassign [::link_clock_nets] trunk leaves
set ruled 0
foreach net $trunk {
  set rule [$net getNonDefaultRule]
  if { $rule == "NULL" || [$rule getName] != $::env(LINK_TRUNK_RULE) } {
    assign_ndr -ndr $::env(LINK_TRUNK_RULE) -net [$net getName]
    lappend rerouted $net
    incr ruled
  }
}
utl::info FLW 983 "$added leaf buffers added; $ruled trunk nets take $::env(LINK_TRUNK_RULE)."

# Slew and capacitance, then timing, recovery and removal included
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(LINK_ECO_SETUP_MARGIN) -skip_last_gasp -verbose
repair_timing -hold -hold_margin $::env(LINK_ECO_HOLD_MARGIN) -verbose
::link_repair_hold_short

# Legalize only the new and resized cells
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend moved $inst
    }
  }
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net at a new, resized or moved cell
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

# The detailed router refuses some wires that it wrote itself on this database,
# at the SRAM and port pins (DRT-1010), once it runs on a routed partition. Every
# signal wire therefore goes, and the partition is routed again on its guides.
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

# Trunk guides, as in the flow
source [file dirname [info script]]/trunk_guides.tcl

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
set iteration 0
while { [check_antennas] && $iteration < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
  incr iteration
}
if { ![design_is_routed] } {
  utl::error FLW 985 "The ECO left unrouted nets."
}

filler_placement $::env(FILL_CELLS)
global_connect
::link_eco_slack edited

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
