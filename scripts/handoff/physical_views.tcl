# Netlists of a routed level, and the top's abstract

set design $::env(HANDOFF_DESIGN)
set out $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_ODB)

# Netlists with and without supply pins
# Both keep the antenna diodes, since the SPEF routes wires through their pins.
# Filler and decap cells carry no signal and are left out.
set physical {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8}
write_verilog -remove_cells $physical $out/verilog/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/verilog/${design}_supply.v

# Abstract
if { [info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF) != "" } {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
puts "handoff: wrote the netlists of $design"
