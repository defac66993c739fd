# link_clk and apb_clk

if {![llength [get_clocks -quiet link_clk]]} {
  create_clock -name link_clk -period $link_period [get_ports link_clk]
}
if {![llength [get_clocks -quiet apb_clk]]} {
  create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
}
set_clock_uncertainty -setup 0.225 [get_clocks {link_clk apb_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {link_clk apb_clk}]
