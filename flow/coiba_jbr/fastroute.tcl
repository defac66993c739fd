# Global routing layers of coiba_jbr, set with the floorplan

# OpenROAD's global router also applies a macro's obstructions on the layer
# under its highest routing layer to that highest layer. With TopMetal1 as the
# highest, the partitions' Metal5 obstruction closed TopMetal1 over all four of
# them (41,230 of 198,135 tracks left), and the top's signals crossed them on
# Metal2 with overflow. The router's range therefore ends at TopMetal2, the
# chip's supply layer, which gets no capacity. Detailed routing stops at
# TopMetal1 (route.mk).
# An adjustment takes effect only on a layer already in the range.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_SUPPLY_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05
set_global_routing_layer_adjustment $::env(TOP_SUPPLY_LAYER) 1.0
