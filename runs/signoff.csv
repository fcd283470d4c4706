name,figure,value
slice,bench_bist_cycles,1299
slice,bench_flits_per_kcycle,1000
slice,bench_latency_cycles,9
slice,cell_area_um2,2783.06
slice,core_area_um2,7243.34
slice,die_area_um2,7652.98
slice,excepted_endpoints,0
slice,exceptions,4
slice,hold_slack_ns,0.011754
slice,period_ns,1
slice,power_mw,26.0064
slice,setup_slack_ns,0.158997
slice,synth_cells,11453
slice,timed_endpoints,31246
slice,wire_length_um,121771
slice-overrun,bench_bist_cycles,1299
slice-overrun,bench_flits_per_kcycle,1000
slice-overrun,bench_latency_cycles,9
slice-overrun,cell_area_um2,2784.98
slice-overrun,core_area_um2,7243.34
slice-overrun,die_area_um2,7652.98
slice-overrun,excepted_endpoints,0
slice-overrun,exceptions,4
slice-overrun,hold_slack_ns,0.011559
slice-overrun,period_ns,1
slice-overrun,power_mw,26.0086
slice-overrun,setup_slack_ns,0.120083
slice-overrun,synth_cells,11488
slice-overrun,timed_endpoints,31252
slice-overrun,wire_length_um,122023
tile,bench_bist_cycles,1299
tile,bench_flits_per_kcycle,1000
tile,bench_latency_cycles,9
tile,cell_area_um2,1017.64
tile,core_area_um2,79704.3
tile,die_area_um2,80910.8
tile,excepted_endpoints,634
tile,exceptions,16
tile,hold_slack_ns,0.008706
tile,max_delays_ns,1
tile,period_ns,1
tile,power_mw,211.899
tile,setup_slack_ns,0.031878
tile,synth_cells,1907
tile,timed_endpoints,19428
tile,wire_length_um,156927
tile-overrun,bench_bist_cycles,1299
tile-overrun,bench_flits_per_kcycle,1000
tile-overrun,bench_latency_cycles,9
tile-overrun,cell_area_um2,1017.64
tile-overrun,core_area_um2,79704.3
tile-overrun,die_area_um2,80910.8
tile-overrun,excepted_endpoints,634
tile-overrun,exceptions,16
tile-overrun,hold_slack_ns,0.008706
tile-overrun,max_delays_ns,1
tile-overrun,period_ns,1
tile-overrun,power_mw,211.917
tile-overrun,setup_slack_ns,0.031878
tile-overrun,synth_cells,1907
tile-overrun,timed_endpoints,19428
tile-overrun,wire_length_um,156927
