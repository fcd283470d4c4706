name,figure,value
slice,bench_bist_cycles,1299
slice,bench_flits_per_kcycle,1000
slice,bench_latency_cycles,9
slice,cell_area_um2,2691.96
slice,core_area_um2,7243.34
slice,die_area_um2,7652.98
slice,excepted_endpoints,0
slice,exceptions,4
slice,hold_slack_ns,0.007029
slice,period_ns,0.909
slice,power_mw,26.6414
slice,setup_slack_ns,0.099446
slice,synth_cells,11488
slice,timed_endpoints,31252
slice,wire_length_um,122002
slice-crc-seen,bench_bist_cycles,1299
slice-crc-seen,bench_flits_per_kcycle,1000
slice-crc-seen,bench_latency_cycles,9
slice-crc-seen,cell_area_um2,2691.96
slice-crc-seen,core_area_um2,7243.34
slice-crc-seen,die_area_um2,7652.98
slice-crc-seen,excepted_endpoints,0
slice-crc-seen,exceptions,4
slice-crc-seen,hold_slack_ns,0.006853
slice-crc-seen,period_ns,0.909
slice-crc-seen,power_mw,26.6419
slice-crc-seen,setup_slack_ns,0.099444
slice-crc-seen,synth_cells,11481
slice-crc-seen,timed_endpoints,31255
slice-crc-seen,wire_length_um,122198
slice-narrow,bench_bist_cycles,1299
slice-narrow,bench_flits_per_kcycle,1000
slice-narrow,bench_latency_cycles,9
slice-narrow,cell_area_um2,2683.49
slice-narrow,core_area_um2,6403.54
slice-narrow,die_area_um2,6775.85
slice-narrow,excepted_endpoints,0
slice-narrow,exceptions,4
slice-narrow,hold_slack_ns,0.006409
slice-narrow,period_ns,0.909
slice-narrow,power_mw,26.6426
slice-narrow,setup_slack_ns,0.085746
slice-narrow,synth_cells,11488
slice-narrow,timed_endpoints,31252
slice-narrow,wire_length_um,118458
tile,bench_bist_cycles,1299
tile,bench_flits_per_kcycle,1000
tile,bench_latency_cycles,9
tile,cell_area_um2,993.671
tile,core_area_um2,79704.3
tile,die_area_um2,80910.8
tile,excepted_endpoints,648
tile,exceptions,20
tile,hold_slack_ns,0.008937
tile,max_delays_ns,0.909
tile,period_ns,0.909
tile,power_mw,217.522
tile,setup_slack_ns,0.031586
tile,synth_cells,1933
tile,timed_endpoints,19485
tile,wire_length_um,148850
tile-map-lock,bench_bist_cycles,1299
tile-map-lock,bench_flits_per_kcycle,1000
tile-map-lock,bench_latency_cycles,9
tile-map-lock,cell_area_um2,1035.47
tile-map-lock,core_area_um2,79704.3
tile-map-lock,die_area_um2,80910.8
tile-map-lock,excepted_endpoints,642
tile-map-lock,exceptions,20
tile-map-lock,hold_slack_ns,0.008046
tile-map-lock,max_delays_ns,0.909
tile-map-lock,period_ns,0.909
tile-map-lock,power_mw,217.489
tile-map-lock,setup_slack_ns,0.066905
tile-map-lock,synth_cells,1880
tile-map-lock,timed_endpoints,19431
tile-map-lock,wire_length_um,158759
tile-narrow,bench_bist_cycles,1299
tile-narrow,bench_flits_per_kcycle,1000
tile-narrow,bench_latency_cycles,9
tile-narrow,cell_area_um2,968.87
tile-narrow,core_area_um2,71156.9
tile-narrow,die_area_um2,72326.1
tile-narrow,excepted_endpoints,648
tile-narrow,exceptions,20
tile-narrow,hold_slack_ns,0.003745
tile-narrow,max_delays_ns,0.909
tile-narrow,period_ns,0.909
tile-narrow,power_mw,217.526
tile-narrow,setup_slack_ns,0.069571
tile-narrow,synth_cells,1933
tile-narrow,timed_endpoints,19485
tile-narrow,wire_length_um,147238
