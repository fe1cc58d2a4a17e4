name,figure,value
puv_quadrant,bench_cycles_per_crossing,3
puv_quadrant,bench_latency_cycles,17
puv_quadrant,bench_steady_from_ns,3110
puv_quadrant,bench_steady_to_ns,28058
puv_quadrant,cell_area_um2,531262
puv_quadrant,core_area_um2,1.87145e+06
puv_quadrant,die_area_um2,1.91436e+06
puv_quadrant,excepted_endpoints,0
puv_quadrant,exceptions,3
puv_quadrant,hold_slack_ns,0.03025
puv_quadrant,period_ns,8.3167
puv_quadrant,power_mw,41.3744
puv_quadrant,setup_slack_ns,-0.341835
puv_quadrant,synth_cells,24263
puv_quadrant,timed_endpoints,28833
puv_quadrant,wire_length_um,2.63151e+06
