name,figure,value
jbr_link,bench_payload_bits_per_cycle,128
jbr_link,cell_area_um2,421955
jbr_link,core_area_um2,1.5182e+06
jbr_link,die_area_um2,1.54314e+06
jbr_link,excepted_endpoints,0
jbr_link,exceptions,2
jbr_link,hold_slack_ns,-0.100764
jbr_link,period_ns,7.5
jbr_link,power_mw,80.8556
jbr_link,setup_slack_ns,0.037971
jbr_link,synth_cells,18114
jbr_link,timed_endpoints,14319
jbr_link,wire_length_um,1.34943e+06
