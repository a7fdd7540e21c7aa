name,figure,value
bci_slice,bench_derivative_cycles_per_request,6
bci_slice,bench_pixel_components_per_cycle,8
bci_slice,bench_request_latency_cycles,14
bci_slice,bench_status_quad_bit_clear_between_value_and_half,48
bci_slice,bench_status_reads_between_value_and_half,48
bci_slice,bench_workload_window_end_ns,3592.8
bci_slice,bench_workload_window_start_ns,1661.6
bci_slice,cell_area_um2,6563.26
bci_slice,core_area_um2,13800.8
bci_slice,die_area_um2,13927.7
bci_slice,excepted_endpoints,0
bci_slice,exceptions,1
bci_slice,hold_slack_ns,0.010606
bci_slice,period_ns,0.943
bci_slice,power_mw,21.2192
bci_slice,setup_slack_ns,0.032268
bci_slice,standard_cell_power_mw,8.53245
bci_slice,synth_cells,38128
bci_slice,timed_endpoints,38490
bci_slice,wire_length_um,250138
goldeye_bci,bench_derivative_cycles_per_request,6
goldeye_bci,bench_pixel_components_per_cycle,8
goldeye_bci,bench_request_latency_cycles,14
goldeye_bci,bench_status_quad_bit_clear_between_value_and_half,48
goldeye_bci,bench_status_reads_between_value_and_half,48
goldeye_bci,bench_workload_window_end_ns,3592.8
goldeye_bci,bench_workload_window_start_ns,1661.6
goldeye_bci,cell_area_um2,3382.12
goldeye_bci,core_area_um2,147555
goldeye_bci,die_area_um2,147555
goldeye_bci,excepted_endpoints,6520
goldeye_bci,exceptions,7
goldeye_bci,hold_slack_ns,0.001133
goldeye_bci,max_delays_ns,10.943
goldeye_bci,period_ns,0.943
goldeye_bci,power_mw,182.812
goldeye_bci,setup_slack_ns,0.023897
goldeye_bci,synth_cells,13785
goldeye_bci,timed_endpoints,19358
goldeye_bci,wire_length_um,497911
