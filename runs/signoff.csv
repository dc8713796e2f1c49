name,figure,value
cssrx,bench_sfd_start_ns,121170
cssrx,bench_slot_cycles,160
cssrx,bench_stream_end_ns,225395
cssrx,bench_stream_start_ns,55634.6
cssrx,cell_area_um2,1.99767e+06
cssrx,core_area_um2,5.43776e+06
cssrx,die_area_um2,5.53978e+06
cssrx,die_aspect,1.30054
cssrx,excepted_endpoints,1768
cssrx,exceptions,47
cssrx,hold_slack_ns,0.125074
cssrx,max_delays_ns,93.952
cssrx,period_ns,7.692
cssrx,power_mw,118.14
cssrx,setup_slack_ns,0.232324
cssrx,synth_cells,100596
cssrx,timed_endpoints,65465
cssrx,wire_length_um,8.72834e+06
cssrx_eco,bench_sfd_start_ns,121170
cssrx_eco,bench_slot_cycles,160
cssrx_eco,bench_stream_end_ns,225395
cssrx_eco,bench_stream_start_ns,55634.6
cssrx_eco,cell_area_um2,1.90496e+06
cssrx_eco,core_area_um2,5.43776e+06
cssrx_eco,die_area_um2,5.53978e+06
cssrx_eco,die_aspect,1.30054
cssrx_eco,excepted_endpoints,1768
cssrx_eco,exceptions,47
cssrx_eco,hold_slack_ns,0.090949
cssrx_eco,max_delays_ns,93.952
cssrx_eco,period_ns,7.692
cssrx_eco,power_mw,119.244
cssrx_eco,setup_slack_ns,0.409024
cssrx_eco,synth_cells,103091
cssrx_eco,timed_endpoints,65747
cssrx_eco,wire_length_um,6.89722e+06
