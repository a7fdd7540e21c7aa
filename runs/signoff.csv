name,figure,value
bci_slice,bench_derivative_cycles_per_request,6
bci_slice,bench_four_request_derivative_cycles_per_request,6
bci_slice,bench_four_request_pixel_components_per_cycle,8
bci_slice,bench_pixel_components_per_cycle,8
bci_slice,bench_request_latency_cycles,14
bci_slice,bench_status_quad_bit_clear_between_value_and_half,48
bci_slice,bench_status_reads_between_value_and_half,48
bci_slice,bench_workload_window_end_ns,3590.9
bci_slice,bench_workload_window_start_ns,1659.7
bci_slice,cell_area_um2,7079.13
bci_slice,core_area_um2,14448.9
bci_slice,die_area_um2,14579.1
bci_slice,excepted_endpoints,0
bci_slice,exceptions,1
bci_slice,hold_slack_ns,0.010942
bci_slice,period_ns,0.943
bci_slice,power_mw,23.1324
bci_slice,setup_slack_ns,0.029192
bci_slice,standard_cell_power_mw,10.1183
bci_slice,synth_cells,39444
bci_slice,timed_endpoints,42966
bci_slice,wire_length_um,277592
goldeye_bci,bench_derivative_cycles_per_request,6
goldeye_bci,bench_four_request_derivative_cycles_per_request,6
goldeye_bci,bench_four_request_pixel_components_per_cycle,8
goldeye_bci,bench_pixel_components_per_cycle,8
goldeye_bci,bench_request_latency_cycles,14
goldeye_bci,bench_status_quad_bit_clear_between_value_and_half,48
goldeye_bci,bench_status_reads_between_value_and_half,48
goldeye_bci,bench_workload_window_end_ns,3590.9
goldeye_bci,bench_workload_window_start_ns,1659.7
goldeye_bci,cell_area_um2,3468.22
goldeye_bci,core_area_um2,152882
goldeye_bci,die_area_um2,152882
goldeye_bci,excepted_endpoints,3472
goldeye_bci,exceptions,5
goldeye_bci,hold_slack_ns,0.011199
goldeye_bci,max_delays_ns,10.943
goldeye_bci,period_ns,0.943
goldeye_bci,power_mw,198.34
goldeye_bci,setup_slack_ns,0.027577
goldeye_bci,synth_cells,14009
goldeye_bci,timed_endpoints,20366
goldeye_bci,wire_length_um,502906
