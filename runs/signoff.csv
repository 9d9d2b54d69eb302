name,figure,value
rebinner,bench_latency_cycles,15
rebinner,bench_tile_cycles,2048
rebinner,cell_area_um2,552711
rebinner,core_area_um2,6.81765e+06
rebinner,die_area_um2,6.92798e+06
rebinner,excepted_endpoints,1283
rebinner,exceptions,19
rebinner,hold_slack_ns,0.065211
rebinner,max_delays_ns,23.333
rebinner,period_ns,13.333
rebinner,power_mw,159.48
rebinner,setup_slack_ns,0.169701
rebinner,synth_cells,38615
rebinner,timed_endpoints,22831
rebinner,wire_length_um,2.76607e+06
