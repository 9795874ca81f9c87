name,figure,value
bdec,bench_completion_cycles,14
bdec,bench_dispatch_cycles,12
bdec,bench_headers_per_kcycle,1000
bdec,cell_area_um2,14734
bdec,core_area_um2,49313.8
bdec,die_area_um2,51905.7
bdec,excepted_endpoints,13132
bdec,exceptions,17
bdec,hold_slack_ns,0.000787
bdec,max_delays_ns,5
bdec,multicycles,3
bdec,period_ns,1
bdec,power_mw,106.88
bdec,setup_slack_ns,0.006819
bdec,synth_cells,65765
bdec,timed_endpoints,78114
bdec,wire_length_um,981161
bdec_b0,b0_changed_pct,2.05878
bdec_b0,bench_completion_cycles,14
bdec_b0,bench_dispatch_cycles,12
bdec_b0,bench_headers_per_kcycle,1000
bdec_b0,cell_area_um2,14888.4
bdec_b0,core_area_um2,49313.8
bdec_b0,die_area_um2,51905.7
bdec_b0,excepted_endpoints,13132
bdec_b0,exceptions,17
bdec_b0,hold_slack_ns,0.002
bdec_b0,max_delays_ns,5
bdec_b0,multicycles,3
bdec_b0,period_ns,1
bdec_b0,power_mw,106.923
bdec_b0,setup_slack_ns,0.005773
bdec_b0,synth_cells,90976
bdec_b0,timed_endpoints,78114
bdec_b0,wire_length_um,980304
