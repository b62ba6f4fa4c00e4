name,figure,value
ulc_part,bench_cmacs,3
ulc_part,bench_downdate_cycles,19936
ulc_part,bench_downdate_first_cycles,19941
ulc_part,bench_downdate_second_cycles,39870
ulc_part,bench_subcarrier_cycles,10.667
ulc_part,cell_area_um2,9168.31
ulc_part,core_area_um2,26569.2
ulc_part,die_area_um2,27281.6
ulc_part,excepted_endpoints,8
ulc_part,exceptions,6
ulc_part,hold_slack_ns,0.007347
ulc_part,period_ns,0.9042
ulc_part,power_mw,51.8803
ulc_part,setup_slack_ns,0.03121
ulc_part,synth_cells,59952
ulc_part,timed_endpoints,32232
ulc_part,wire_length_um,482569
ulc_top,bench_cmacs,3
ulc_top,bench_downdate_cycles,19936
ulc_top,bench_downdate_first_cycles,19941
ulc_top,bench_downdate_second_cycles,39870
ulc_top,bench_subcarrier_cycles,10.667
ulc_top,cell_area_um2,9780.25
ulc_top,core_area_um2,131433
ulc_top,die_area_um2,131625
ulc_top,excepted_endpoints,470
ulc_top,exceptions,18
ulc_top,hold_slack_ns,0.000938
ulc_top,max_delays_ns,0.9042
ulc_top,period_ns,0.9042
ulc_top,power_mw,238.206
ulc_top,setup_slack_ns,0.010109
ulc_top,subcarrier_mac_cycles,32.001
ulc_top,synth_cells,55101
ulc_top,timed_endpoints,50376
ulc_top,wire_length_um,698887
