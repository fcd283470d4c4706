name,figure,value
slice,bench_bist_cycles,1299
slice,bench_flits_per_kcycle,1000
slice,bench_latency_cycles,9
slice,cell_area_um2,2641.66
slice,core_area_um2,7243.34
slice,die_area_um2,7652.98
slice,excepted_endpoints,0
slice,exceptions,4
slice,hold_slack_ns,0.003802
slice,period_ns,1
slice,power_mw,25.5219
slice,setup_slack_ns,0.170767
slice,synth_cells,11488
slice,timed_endpoints,31252
slice,wire_length_um,121570
tile,bench_bist_cycles,1299
tile,bench_flits_per_kcycle,1000
tile,bench_latency_cycles,9
tile,cell_area_um2,983.756
tile,core_area_um2,79704.3
tile,die_area_um2,80910.8
tile,excepted_endpoints,634
tile,exceptions,16
tile,hold_slack_ns,0.002194
tile,max_delays_ns,1
tile,period_ns,1
tile,power_mw,208.076
tile,setup_slack_ns,0.087397
tile,synth_cells,1907
tile,timed_endpoints,19428
tile,wire_length_um,155217
