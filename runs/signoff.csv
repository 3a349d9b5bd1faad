name,figure,value
dpx_slice,bench_cycles,65751
dpx_slice,bench_egress_lowest_bits_per_cycle,174.47
dpx_slice,bench_egress_mean_bits_per_cycle,176.08
dpx_slice,bench_idle_deq_latency_cycles,14
dpx_slice,bench_ingress_lowest_bits_per_cycle,175.73
dpx_slice,bench_ingress_mean_bits_per_cycle,176.15
dpx_slice,bench_line_bits_per_cycle,176.08
dpx_slice,bench_power_end_ns,6244
dpx_slice,bench_power_start_ns,4362
dpx_slice,bench_window_end_ns,60953.7
dpx_slice,bench_window_start_ns,4362
dpx_slice,cell_area_um2,12282.1
dpx_slice,core_area_um2,35279.4
dpx_slice,die_area_um2,36120.1
dpx_slice,excepted_endpoints,0
dpx_slice,exceptions,2
dpx_slice,hold_slack_ns,-0.025185
dpx_slice,period_ns,0.941
dpx_slice,power_mw,88.3849
dpx_slice,setup_slack_ns,-0.030769
dpx_slice,synth_cells,59624
dpx_slice,timed_endpoints,54178
dpx_slice,wire_length_um,1.07421e+06
