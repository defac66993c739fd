# Clock wire RC of coiba_jbr for placement estimates, from the trunk layers
# Clock nets route on the trunk layers (global_route.tcl), the trunks at twice
# the minimum width, while the platform's clock estimate has about eight times
# their resistance. Balancing on it put delay cells where the routed spine had
# none to make up. The estimate takes the trunk layers' mean resistance at
# double width and their capacitance as it is, since the doubled spacing
# offsets the wider wire.
set resistance 0.0
set capacitance 0.0
set trunk_layers [split $::env(TOP_TRUNK_LAYERS) -]
foreach name $trunk_layers {
  lassign [est::dblayer_wire_rc [[ord::get_db_tech] findLayer $name]] layer_resistance layer_capacitance
  set resistance [expr {$resistance + $layer_resistance * 1e-9 / 2 / [llength $trunk_layers]}]
  set capacitance [expr {$capacitance + $layer_capacitance * 1e6 / [llength $trunk_layers]}]
}
set_wire_rc -clock -resistance $resistance -capacitance $capacitance
utl::info FLW 937 [format "Clock wire RC %.3e kohm/um, %.3e pF/um (%s at double width)." $resistance $capacitance \
  [join $trunk_layers " and "]]
