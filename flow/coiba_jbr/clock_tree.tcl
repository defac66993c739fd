# Clock trees of coiba_jbr's own registers, before the tree builder runs
# The spine and its taps are built with the floorplan, so the tree builder gets
# only the strip's nets: link_clk below the strip root, apb_clk and the output
# of every clock gate. A gated net that is left out of the list gets no tree.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(PROJECT_ROOT)/flow/coiba_jbr/clock_rc.tcl

# Gate clones
# The error counter banks and the commit registers spread over most of the
# strip's width under one gate each, and the builder does not balance gated
# nets against each other, so their subtrees arrived up to 0.4 ns after the
# rest. A gate whose registers span more than span_limit um is split into
# groups of equal span in x, each with its own copy of the gate at the group's
# centroid. Groups of equal register count were up to 1,000 um wide in the
# middle of the strip, where the registers are sparse. The copies share the
# gate's enable and clock.
set span_limit 800
set group_span 600
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match sg13g2_slgcp* [$master getName]] } {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if { $gated == "NULL" } {
    continue
  }
  set sinks {}
  foreach iterm [$gated getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y $iterm]
    }
  }
  if { [llength $sinks] == 0 } {
    continue
  }
  set sinks [lsort -integer -index 0 $sinks]
  set west [lindex $sinks 0 0]
  set span [expr {([lindex $sinks end 0] - $west) / double($dbu)}]
  if { $span <= $span_limit } {
    continue
  }
  set groups [expr {int(ceil($span / $group_span))}]
  set members [dict create]
  foreach sink $sinks {
    set group [expr {min($groups - 1, int(([lindex $sink 0] - $west) / ($span * $dbu / $groups)))}]
    dict lappend members $group $sink
  }
  set made 0
  dict for {group list} $members {
    if { $group == [lindex [dict keys $members] 0] } {
      set target $inst
    } else {
      set target [odb::dbInst_create $block $master "[$inst getName]_copy$group"]
      set net [odb::dbNet_create $block "[$gated getName]_copy$group"]
      $net setSigType CLOCK
      foreach pin {GATE SCE CLK} {
        [$target findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$target findITerm GCLK] connect $net
      [$target findITerm VDD] connect [$block findNet VDD]
      [$target findITerm VSS] connect [$block findNet VSS]
      foreach member $list {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr made
    }
    set sum_x 0
    set sum_y 0
    foreach member $list {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    $target setLocation [expr {$sum_x / [llength $list]}] [expr {$sum_y / [llength $list]}]
    $target setPlacementStatus PLACED
  }
  utl::info FLW 944 [format "%s: %d registers over %.0f um, %d gates." [$inst getName] [llength $sinks] $span \
    [expr {$made + 1}]]
}
detailed_placement

# Enables of the copies
# Each copy joins its gate's GATE and SCE nets up to 600 um from their other
# loads. Placement's repair has run by now, and the repair after global routing
# holds scan_en at 0, so the scan enable nets to the copies would stay as they
# are (2.08 ns of slew at slow). They are repaired here, before the trees.
estimate_parasitics -placement
repair_design_helper
detailed_placement

set nets [list link_clk_strip [[[$block findBTerm apb_clk] getNet] getName]]
foreach inst [$block getInsts] {
  if { [string match sg13g2_slgcp* [[$inst getMaster] getName]] } {
    set net [[$inst findITerm GCLK] getNet]
    if { $net != "NULL" } {
      lappend nets [$net getName]
    }
  }
}
# The tree builder splits the list at spaces and looks each name up as written.
# Buffers up to buf_8 below a buf_16 root: with the builder's default list every
# buffer was a buf_16, and the strip's trees took 55,000 um2.
set ::env(CTS_ARGS) [list -clk_nets [join $nets " "] -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 50 -distance_between_buffers 200 -repair_clock_nets -apply_ndr none \
  -buf_list "sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8" -root_buf sg13g2_buf_16]
utl::info FLW 945 "Clock trees on [llength $nets] nets of the strip."

# The builder balances the clock gates' branch against the registers' branch by
# inserting delay above the strip root, on the spine net, which must be free for
# that. clock_balance.tcl sets it dont_touch again.
[$block findNet link_clk_spine] setDoNotTouch 0
