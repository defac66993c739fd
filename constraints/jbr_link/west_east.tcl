# 204C lanes (west) and 204B lanes (east)

# The top's 2.7 ns budget plus the top's port buffer and the wire across the margin
set margin_wire 0.15
set phy_budget [expr {2.7 + $margin_wire}]
set outside [at_mean_arrival link_clk]

# The PHY may change its data at the top's mean clock edge. Flat timing adds the skew
# between the levels and the derate on the unshared clock path, as at the north pins,
# so the partition repairs its west inputs for a change 0.3 ns before its own mean edge.
set early_change 0.3
set rxc [get_ports {rxc_l0_block* rxc_l1_block*}]
set_input_delay {*}$outside -max $phy_budget $rxc
set_input_delay {*}$outside -min [expr {-$early_change}] $rxc

set txb [get_ports {txb_l0_data* txb_l1_data* txb_l2_data* txb_l3_data*}]
set_output_delay {*}$outside -max $phy_budget $txb
set_output_delay {*}$outside -min 0.0 $txb
