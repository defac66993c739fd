# jbr_link after the clock tree: SRAM clock pins, constraints, repair, trunk rule

source [file dirname [info script]]/clock_nets.tcl
set block [ord::get_db_block]

# Registers on trunk nets
# The tree builder leaves a few registers on nets that also drive leaf buffers.
set added [::link_buffer_trunk_sinks]
utl::info FLW 968 "Added $added leaf buffers for registers on trunk nets."

# Branch and leaf buffers
# The tree builder fills the branch nets of the dense crossbar and sends the
# overflow to branch buffers up to 1,100 um away. Those long wires made the
# leaves below them late at the fast corner and early at the slow one, which
# left the north pin registers no hold delay that setup allowed. Branch buffers
# move to the middle of their leaves, and leaves still more than 200 um from
# their branch buffer move to the nearest branch with room.
set centered [::link_center_branches 100]
set moved [::link_reparent_leaves 200]
utl::info FLW 967 "Moved $centered branch buffers to their leaves and $moved leaf buffers to nearer branches."

# SRAM clock pins
# Each pin takes a leaf buffer of its own on the branch net that drives the leaf
# buffers of most of its own registers, so that the clock paths of the pin and
# of those registers part at one buffer. A pin hung on the branch net itself
# would make that net a leaf net to the global router, which then routed it
# off the trunk layers. The branch net keeps within Liberty's fanout of 8.
set report [open $::env(REPORTS_DIR)/4_sram_clock.rpt w]
puts $report [format "%-36s %-6s %-30s %9s %9s" sram pin net registers one_stage]
set index 0
foreach entry $::link_sram_clock_pins {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  set registers [::link_sram_registers $inst $pin_name]
  if { ![llength $registers] } {
    utl::error FLW 963 "$inst_name/$pin_name meets no register."
  }
  set counts [dict create]
  foreach register $registers {
    set parent [::link_parent_net $register]
    if { $parent != "NULL" } {
      dict incr counts [$parent getName]
    }
  }
  # The most registers first and, between nets with as many, the first by name
  set chosen NULL
  set by_name [lsort -stride 2 -index 0 -dictionary $counts]
  foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $by_name] {
    set net [$block findNet $name]
    if { [::link_load_count $net] < 8 } {
      set chosen $net
      set shared $count
      break
    }
  }
  if { $chosen == "NULL" } {
    utl::error FLW 964 "No net above the leaf buffers of $inst_name/$pin_name has room for it."
  }
  set iterm [$inst findITerm $pin_name]
  set leaf_net [[[lindex $registers 0] findITerm CLK] getNet]
  set buffer [odb::dbInst_create $block [[[::link_driver $leaf_net] getInst] getMaster] clkbuf_sram_$index]
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $chosen
  [$buffer findITerm X] connect $net
  $iterm connect $net
  incr index
  puts $report [format "%-36s %-6s %-30s %9d %9d" $inst_name $pin_name [$chosen getName] \
    [llength $registers] $shared]
  utl::info FLW 965 "$inst_name/$pin_name under [$chosen getName]: $shared of [llength $registers] registers share it."
}
close $report

# Trunk cells a routing cell apart
set spread [::link_spread_trunk_cells $::env(LINK_TRUNK_CELL_SPACING)]
utl::info FLW 969 "Moved $spread clock buffers a routing cell away from cells of their trunk net."
estimate_parasitics -placement

# Constraints again, now that the port budgets can follow the built tree
set ::clock_tree_built 1
read_sdc $::env(LINK_TIMING_SDC)

# Setup and hold repair at both corners
source [file dirname [info script]]/hold_repair.tcl
repair_timing_helper
::link_repair_hold_short
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Trunk rule
# Every clock net above the leaf buffers gets twice the minimum width and
# spacing; global_route.tcl keeps these nets on Metal4 and Metal5. The rule is
# set after repair, which would otherwise meet it on the nets that it edits.
source $::env(LINK_CLOCK_NDR)
lassign [::link_clock_nets] trunk leaves
set report [open $::env(REPORTS_DIR)/4_clock_trunk.rpt w]
puts $report "[llength $trunk] trunk nets with $::env(LINK_TRUNK_RULE), [llength $leaves] leaf nets on default rules"
foreach net $trunk {
  $net setSigType CLOCK
  assign_ndr -ndr $::env(LINK_TRUNK_RULE) -net [$net getName]
  puts $report [format "%-40s loads %d" [$net getName] [::link_load_count $net]]
}
close $report
utl::info FLW 966 "[llength $trunk] trunk nets take $::env(LINK_TRUNK_RULE); [llength $leaves] leaf nets keep the default rule."
