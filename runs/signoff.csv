name,figure,value
rx_core,bench_combined_msps,17.002
rx_core,bench_cycles,21807
rx_core,bench_latency_cycles,8
rx_core,cell_area_um2,204699
rx_core,core_area_um2,5.43188e+06
rx_core,die_area_um2,5.50448e+06
rx_core,excepted_endpoints,4230
rx_core,exceptions,20
rx_core,hold_slack_ns,0.078051
rx_core,max_delays_ns,57.352
rx_core,period_ns,7.352
rx_core,power_mw,83.2167
rx_core,setup_slack_ns,0.945005
rx_core,synth_cells,5524
rx_core,timed_endpoints,12680
rx_core,wire_length_um,1.28875e+06
rx_core_160,bench_combined_msps,20
rx_core_160,bench_cycles,21893
rx_core_160,bench_latency_cycles,8
rx_core_160,cell_area_um2,204699
rx_core_160,core_area_um2,5.43188e+06
rx_core_160,die_area_um2,5.50448e+06
rx_core_160,excepted_endpoints,4230
rx_core_160,exceptions,20
rx_core_160,hold_slack_ns,0.078051
rx_core_160,max_delays_ns,56.25
rx_core_160,period_ns,6.25
rx_core_160,power_mw,98.0713
rx_core_160,setup_slack_ns,0.412088
rx_core_160,synth_cells,5524
rx_core_160,timed_endpoints,12680
rx_core_160,wire_length_um,1.28875e+06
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
subarray,cell_area_um2,502846
subarray,core_area_um2,1.1973e+06
subarray,die_area_um2,1.23181e+06
subarray,excepted_endpoints,0
subarray,exceptions,4
subarray,hold_slack_ns,0.091599
subarray,period_ns,7.352
subarray,power_mw,19.2974
subarray,setup_slack_ns,0.163324
subarray,synth_cells,20070
subarray,timed_endpoints,27406
subarray,wire_length_um,1.45334e+06
subarray_160,bench_cycles,271415
subarray_160,bench_full_window_from_ns,1.63868e+06
subarray_160,bench_full_window_to_ns,1.68988e+06
subarray_160,cell_area_um2,502846
subarray_160,core_area_um2,1.1973e+06
subarray_160,die_area_um2,1.23181e+06
subarray_160,excepted_endpoints,0
subarray_160,exceptions,4
subarray_160,hold_slack_ns,0.091599
subarray_160,period_ns,6.25
subarray_160,power_mw,22.7572
subarray_160,setup_slack_ns,0.163325
subarray_160,synth_cells,20070
subarray_160,timed_endpoints,27406
subarray_160,wire_length_um,1.45334e+06
