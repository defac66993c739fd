# North pins of the partitions

# The partitions' models time these paths whole. The top is also held to its own
# share of a register-to-register path between the levels: 4.0 ns from a top register
# to a partition pin, with data that may change 0.3 ns before the mean clock edge.
# The partition holds itself to 2.5 ns from the pin on the receiving side. Paths out of
# the partitions are timed through their models alone, since a delay set on those
# pins would replace the model's arcs.
set sending 4.0
set early_change 0.3
set outside [at_mean_arrival link_clk]

set control [get_pins {u_link*/cfg_* u_link*/lemc_start u_link*/lmfc_start u_link*/sync_n}]
set_output_delay {*}$outside -max [expr {$link_period - $sending}] $control
set_output_delay {*}$outside -min $early_change $control

# link reset from the synchronizer, 2.5 ns here and 4.0 ns in the partition
if {$mode ne "shift"} {
  set reset [get_pins u_link*/link_rst_n]
  set_output_delay {*}$outside -max [expr {$link_period - 2.5}] $reset
  set_output_delay {*}$outside -min $early_change $reset
}
