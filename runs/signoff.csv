name,figure,value
bdec,bench_completion_cycles,15
bdec,bench_dispatch_cycles,12
bdec,bench_headers_per_kcycle,1000
bdec,cell_area_um2,11567.8
bdec,core_area_um2,49313.8
bdec,die_area_um2,51905.7
bdec,excepted_endpoints,13124
bdec,exceptions,17
bdec,hold_slack_ns,-0.003636
bdec,max_delays_ns,5
bdec,multicycles,3
bdec,period_ns,1
bdec,power_mw,100.583
bdec,setup_slack_ns,-0.028631
bdec,synth_cells,50777
bdec,timed_endpoints,67428
bdec,wire_length_um,819881
