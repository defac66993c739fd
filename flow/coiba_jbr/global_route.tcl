# coiba_jbr before global routing: layer capacities, trunk layers and diodes at the partitions

# Layer capacities
# At 0.05 on every layer, global routing packed the strip's Metal2 and Metal3
# and left Metal4 and Metal5 nearly empty (5% and 10%). The detailed router's
# first pass then met 11,176 violations, 7,300 of them shorts and spacing on
# Metal2 and Metal3, and had not finished after 45 minutes on four threads.
# Metal2 and Metal3 now keep 30% of their tracks for the detailed router, and
# Metal4 and Metal5, which also carry the clock trunks and the grid, 15%.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
# TopMetal1 has its own sparse tracks (tracks.tcl), which the router can fill.
# TopMetal2 stays in the router's range without capacity (fastroute.tcl).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_SUPPLY_LAYER) \
  -clock $::env(TOP_TRUNK_LAYERS)
set_global_routing_layer_adjustment TopMetal1 0.0
set_global_routing_layer_adjustment $::env(TOP_SUPPLY_LAYER) 1.0

# Partition diodes
# The partition's abstract has no antenna values, so the router cannot see what
# the top's wires add to the gates behind its inputs, nor to the top's gates
# that its outputs drive. A diode goes beside each input pin that a top cell
# drives, and beside each top gate that a partition drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $::env(TOP_LINK_DIODE)]
set count 0
proc add_diode { block diode net x y count } {
  set inst [odb::dbInst_create $block $diode link_diode_$count]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  # The feed nets are dont_touch, which odb also applies to new connections.
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $held
}
foreach link [$block getInsts] {
  if { ![[$link getMaster] isBlock] } {
    continue
  }
  foreach iterm [$link getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    if { [$iterm getIoType] == "INPUT" } {
      set driven 0
      foreach other [$net getITerms] {
        if { [$other getIoType] == "OUTPUT" && ![[[$other getInst] getMaster] isBlock] } {
          set driven 1
        }
      }
      if { $driven } {
        set box [$iterm getBBox]
        add_diode $block $diode $net [$box xMin] [expr {[$box yMax] + 2000}] $count
        incr count
      }
    } elseif { [$iterm getIoType] == "OUTPUT" } {
      foreach other [$net getITerms] {
        if { [$other getIoType] == "INPUT" && ![[[$other getInst] getMaster] isBlock] } {
          add_diode $block $diode $net {*}[[$other getInst] getLocation] $count
          incr count
        }
      }
    }
  }
}
global_connect
detailed_placement
check_placement -verbose
utl::info FLW 950 "Placed $count diodes at the partitions' pins."

# Functional mode for the repair that follows global routing
set_case_analysis 0 [get_ports {scan_en scan_mode}]
