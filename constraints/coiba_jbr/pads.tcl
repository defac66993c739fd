# SYSREF and SYNC~ from the north pads, and the scan controls in the flow

set outside [at_mean_arrival link_clk]
set strobes [get_ports {sysref sync_n*}]
if {$mode eq "flow"} {
  set strobes [get_ports {sysref sync_n* scan_en scan_mode}]
}
set_input_delay {*}$outside -max 4.1 $strobes
set_input_delay {*}$outside -min 0.0 $strobes
