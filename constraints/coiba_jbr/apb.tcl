# APB3 slave

set outside [at_mean_arrival apb_clk]

set requests [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$outside -max 8.0 $requests
set_input_delay {*}$outside -min 0.0 $requests

set responses [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$outside -max 8.0 $responses
set_output_delay {*}$outside -min 0.0 $responses
