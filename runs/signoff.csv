name,figure,value
coiba_jbr,bench_payload_bits_per_cycle,128
coiba_jbr,cell_area_um2,439141
coiba_jbr,core_area_um2,7.16295e+06
coiba_jbr,die_area_um2,7.2799e+06
coiba_jbr,excepted_endpoints,1276
coiba_jbr,exceptions,10
coiba_jbr,hold_slack_ns,0.041099
coiba_jbr,max_delays_ns,7.5
coiba_jbr,period_ns,7.5
coiba_jbr,power_mw,324.11
coiba_jbr,setup_slack_ns,0.535591
coiba_jbr,synth_cells,14362
coiba_jbr,timed_endpoints,18862
coiba_jbr,wire_length_um,1.75342e+06
jbr_link,bench_payload_bits_per_cycle,128
jbr_link,cell_area_um2,406890
jbr_link,core_area_um2,1.5182e+06
jbr_link,die_area_um2,1.54314e+06
jbr_link,excepted_endpoints,16
jbr_link,exceptions,4
jbr_link,hold_slack_ns,0.026297
jbr_link,period_ns,7.5
jbr_link,power_mw,77.6567
jbr_link,setup_slack_ns,0.002094
jbr_link,synth_cells,18340
jbr_link,timed_endpoints,13826
jbr_link,wire_length_um,1.31385e+06
