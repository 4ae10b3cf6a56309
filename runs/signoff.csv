name,figure,value
fcip,bench_decap_cycles_per_frame,766
fcip,bench_rx_frame_cycles,272
fcip,bench_tx_frame_cycles,272
fcip,cell_area_um2,457621
fcip,core_area_um2,5.91411e+06
fcip,die_area_um2,6.06427e+06
fcip,excepted_endpoints,596
fcip,exceptions,11
fcip,hold_slack_ns,0.020794
fcip,max_delays_ns,13.3
fcip,period_ns,13.333
fcip,power_mw,102.125
fcip,setup_slack_ns,0.184775
fcip,synth_cells,44774
fcip,timed_endpoints,28131
fcip,wire_length_um,3.32458e+06
