name,figure,value
rebinner,bench_latency_cycles,17
rebinner,bench_tile_cycles,2048
rebinner,cell_area_um2,737255
rebinner,core_area_um2,7.33203e+06
rebinner,die_area_um2,7.44635e+06
rebinner,excepted_endpoints,1413
rebinner,exceptions,19
rebinner,hold_slack_ns,0.026809
rebinner,max_delays_ns,23.333
rebinner,period_ns,13.333
rebinner,power_mw,161.521
rebinner,setup_slack_ns,0.006787
rebinner,synth_cells,101567
rebinner,timed_endpoints,27004
rebinner,wire_length_um,4.76785e+06
