# Bad input for flow/jbr_link/strict_sdc.tcl: the port below does not exist,
# so reading this file after the partition's SDC must stop with an error.
set_input_delay -clock link_clk 1.0 [get_ports cfg_no_such_port]
