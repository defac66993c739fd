# Crossings between apb_clk and link_clk

# The clocks are asynchronous. Every crossing goes through a synchronizer or a held
# word qualified by one, so it is bounded to one link period without clock latency
# and has no hold relation.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks link_clk]
# See above: no hold relation from apb_clk to link_clk
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks link_clk]
# Status and snapshot handshakes back to the APB side, bounded like the forward ones
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks apb_clk]
# See above: no hold relation from link_clk to apb_clk
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks apb_clk]

# Raw resets assert without a clock and reach only the reset synchronizers in func.
if {$mode ne "shift"} {
  set resets [get_ports {link_rst_n apb_rst_n}]
  # Asynchronous reset inputs, bounded to one link period into the synchronizers
  set_max_delay 7.5 -ignore_clock_latency -from $resets
  # See above: the synchronizers make release safe, so no hold relation
  set_false_path -hold -from $resets
}
