# Drivers and loads

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.030 [get_ports {apb_prdata* apb_pready apb_pslverr}]
