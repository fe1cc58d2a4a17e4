name,figure,value
puv_quadrant,bench_cycles_per_crossing,3
puv_quadrant,bench_latency_cycles,17
puv_quadrant,bench_steady_from_ns,3110
puv_quadrant,bench_steady_to_ns,28058
puv_quadrant,cell_area_um2,559849
puv_quadrant,core_area_um2,1.87145e+06
puv_quadrant,die_area_um2,1.91436e+06
puv_quadrant,excepted_endpoints,0
puv_quadrant,exceptions,3
puv_quadrant,hold_slack_ns,0.031647
puv_quadrant,period_ns,8.3167
puv_quadrant,power_mw,42.3615
puv_quadrant,setup_slack_ns,0.011497
puv_quadrant,synth_cells,25102
puv_quadrant,timed_endpoints,29371
puv_quadrant,wire_length_um,2.77287e+06
puv_top,bench_cycles_per_crossing,3
puv_top,bench_latency_cycles,17
puv_top,bench_steady_from_ns,3110
puv_top,bench_steady_to_ns,28058
puv_top,cell_area_um2,632514
puv_top,core_area_um2,1.10556e+07
puv_top,die_area_um2,1.11241e+07
puv_top,die_aspect,4.49878
puv_top,excepted_endpoints,436
puv_top,exceptions,15
puv_top,hold_slack_ns,0.040307
puv_top,max_delays_ns,48.3167
puv_top,multicycles,7
puv_top,period_ns,8.3167
puv_top,power_mw,198.361
puv_top,setup_slack_ns,0.1037
puv_top,synth_cells,32310
puv_top,timed_endpoints,28909
puv_top,wire_length_um,7.31186e+06
