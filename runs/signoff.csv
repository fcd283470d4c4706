name,figure,value
slice,bench_bist_cycles,1299
slice,bench_flits_per_kcycle,1000
slice,bench_latency_cycles,9
slice,cell_area_um2,2923.17
slice,core_area_um2,7243.34
slice,die_area_um2,7652.98
slice,excepted_endpoints,0
slice,exceptions,4
slice,hold_slack_ns,0.00612
slice,period_ns,1
slice,power_mw,26.1983
slice,setup_slack_ns,0.174848
slice,synth_cells,11453
slice,timed_endpoints,31246
slice,wire_length_um,117621
tile,bench_bist_cycles,1299
tile,bench_flits_per_kcycle,1000
tile,bench_latency_cycles,9
tile,cell_area_um2,1018.37
tile,core_area_um2,79704.3
tile,die_area_um2,80910.8
tile,excepted_endpoints,634
tile,exceptions,16
tile,hold_slack_ns,0.007862
tile,max_delays_ns,1
tile,period_ns,1
tile,power_mw,213.5
tile,setup_slack_ns,0.05282
tile,synth_cells,1907
tile,timed_endpoints,19428
tile,wire_length_um,158389
