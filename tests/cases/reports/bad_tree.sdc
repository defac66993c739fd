# bad_tree: f2 is clocked from data_in, which link_clk never reaches
create_clock -name link_clk -period 7.5 [get_ports link_clk]
