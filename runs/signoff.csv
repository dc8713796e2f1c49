name,figure,value
cssrx,bench_slot_cycles,160
cssrx,cell_area_um2,1.8466e+06
cssrx,core_area_um2,5.90559e+06
cssrx,die_area_um2,6.01185e+06
cssrx,excepted_endpoints,1764
cssrx,exceptions,47
cssrx,hold_slack_ns,0.032231
cssrx,max_delays_ns,93.952
cssrx,period_ns,7.692
cssrx,power_mw,124.413
cssrx,setup_slack_ns,0.333157
cssrx,synth_cells,104084
cssrx,timed_endpoints,64323
cssrx,wire_length_um,7.05287e+06
