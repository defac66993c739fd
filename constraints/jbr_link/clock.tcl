# link_clk

if {![llength [get_clocks -quiet link_clk]]} {
  create_clock -name link_clk -period $link_period [get_ports link_clk]
}
set_clock_uncertainty -setup 0.225 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_clk]
