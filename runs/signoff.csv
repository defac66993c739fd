name,figure,value
jbr_link,bench_payload_bits_per_cycle,128
jbr_link,cell_area_um2,379044
jbr_link,core_area_um2,1.43944e+06
jbr_link,die_area_um2,1.46382e+06
jbr_link,excepted_endpoints,0
jbr_link,exceptions,2
jbr_link,hold_slack_ns,-0.054135
jbr_link,period_ns,7.5
jbr_link,power_mw,79.4839
jbr_link,setup_slack_ns,-0.003988
jbr_link,synth_cells,15540
jbr_link,timed_endpoints,13581
jbr_link,wire_length_um,1.22708e+06
