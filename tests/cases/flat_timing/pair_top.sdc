# pair_top: two copies of pair_link between two registers; flat timing bad case
create_clock -name link_clk -period 7.5 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_clk]
set_input_delay -clock link_clk 1.0 [get_ports {din rst_n}]
set_output_delay -clock link_clk 1.0 [get_ports dout]
# a budget at the partition pins, as the top's own SDC sets; flat timing must drop it
set_output_delay -clock link_clk 6.0 [get_pins u_link*/din]
