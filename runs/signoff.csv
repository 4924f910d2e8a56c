name,figure,value
rx_core,bench_combined_msps,17.002
rx_core,bench_cycles,21807
rx_core,bench_latency_cycles,8
rx_core,cell_area_um2,189084
rx_core,core_area_um2,5.43188e+06
rx_core,die_area_um2,5.50448e+06
rx_core,excepted_endpoints,4102
rx_core,exceptions,20
rx_core,hold_slack_ns,0.06369
rx_core,max_delays_ns,57.352
rx_core,period_ns,7.352
rx_core,power_mw,78.0734
rx_core,setup_slack_ns,0.35272
rx_core,synth_cells,5399
rx_core,timed_endpoints,12424
rx_core,wire_length_um,1.19345e+06
rx_core_eco,bench_combined_msps,17.002
rx_core_eco,bench_cycles,21807
rx_core_eco,bench_latency_cycles,8
rx_core_eco,cell_area_um2,190035
rx_core_eco,core_area_um2,5.43188e+06
rx_core_eco,die_area_um2,5.50448e+06
rx_core_eco,excepted_endpoints,4080
rx_core_eco,exceptions,20
rx_core_eco,hold_slack_ns,0.071601
rx_core_eco,max_delays_ns,57.352
rx_core_eco,period_ns,7.352
rx_core_eco,power_mw,98.7949
rx_core_eco,setup_slack_ns,0.136216
rx_core_eco,synth_cells,5362
rx_core_eco,timed_endpoints,12278
rx_core_eco,wire_length_um,1.23605e+06
subarray,bench_cycles,271413
subarray,bench_full_window_from_ns,1.92759e+06
subarray,bench_full_window_to_ns,1.98782e+06
subarray,cell_area_um2,480063
subarray,core_area_um2,1.1973e+06
subarray,die_area_um2,1.23181e+06
subarray,excepted_endpoints,0
subarray,exceptions,4
subarray,hold_slack_ns,0.086912
subarray,period_ns,7.352
subarray,power_mw,18.1371
subarray,setup_slack_ns,0.293327
subarray,synth_cells,19947
subarray,timed_endpoints,26792
subarray,wire_length_um,1.25225e+06
