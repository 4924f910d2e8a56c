name,figure,value
subarray,bench_cycles,17461
subarray,cell_area_um2,484555
subarray,core_area_um2,1.1973e+06
subarray,die_area_um2,1.23216e+06
subarray,excepted_endpoints,0
subarray,exceptions,4
subarray,hold_slack_ns,0.098299
subarray,period_ns,7.352
subarray,power_mw,13.0438
subarray,setup_slack_ns,0.037682
subarray,synth_cells,19694
subarray,timed_endpoints,26776
subarray,wire_length_um,1.3965e+06
