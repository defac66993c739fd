# 204C lanes (west) and 204B lanes (east), abutted PHYs

set outside [at_mean_arrival link_clk]

set rxc [get_ports rxc_*]
set_input_delay {*}$outside -max 2.7 $rxc
set_input_delay {*}$outside -min 0.0 $rxc

set txb [get_ports txb_*]
set_output_delay {*}$outside -max 2.7 $txb
set_output_delay {*}$outside -min 0.0 $txb
