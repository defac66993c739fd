name,figure,value
jbr_link,bench_payload_bits_per_cycle,128
jbr_link,cell_area_um2,406097
jbr_link,core_area_um2,1.5182e+06
jbr_link,die_area_um2,1.54314e+06
jbr_link,excepted_endpoints,16
jbr_link,exceptions,4
jbr_link,hold_slack_ns,0.005734
jbr_link,period_ns,7.5
jbr_link,power_mw,77.6493
jbr_link,setup_slack_ns,0.061154
jbr_link,synth_cells,18267
jbr_link,timed_endpoints,13806
jbr_link,wire_length_um,1.31001e+06
