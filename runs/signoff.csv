name,figure,value
fct_slice,bench_done_latency_cycles,15
fct_slice,bench_idle_end_ns,10008.6
fct_slice,bench_idle_start_ns,8676.6
fct_slice,bench_short_rate_mps,140.09
fct_slice,bench_short_total_rate_mps,562.16
fct_slice,bench_slice_rate_mps,563.06
fct_slice,bench_workload_end_ns,8598.5
fct_slice,bench_workload_start_ns,5405.3
fct_slice,cell_area_um2,2172.48
fct_slice,core_area_um2,11073.6
fct_slice,die_area_um2,11548.4
fct_slice,excepted_endpoints,0
fct_slice,exceptions,2
fct_slice,hold_slack_ns,0.004866
fct_slice,period_ns,0.888
fct_slice,power_mw,15.3755
fct_slice,setup_slack_ns,0.051599
fct_slice,synth_cells,11997
fct_slice,timed_endpoints,13296
fct_slice,wire_length_um,152437
fct_top,bench_done_latency_cycles,15
fct_top,bench_idle_end_ns,10008.6
fct_top,bench_idle_start_ns,8676.6
fct_top,bench_short_rate_mps,140.09
fct_top,bench_short_total_rate_mps,562.16
fct_top,bench_slice_rate_mps,563.06
fct_top,bench_workload_end_ns,8598.5
fct_top,bench_workload_start_ns,5405.3
fct_top,cell_area_um2,3610.42
fct_top,core_area_um2,68738
fct_top,die_area_um2,70053.6
fct_top,excepted_endpoints,1180
fct_top,exceptions,10
fct_top,hold_slack_ns,0.012293
fct_top,max_delays_ns,10.888
fct_top,period_ns,0.888
fct_top,power_mw,70.814
fct_top,setup_slack_ns,0.051434
fct_top,synth_cells,19542
fct_top,timed_endpoints,23808
fct_top,wire_length_um,260553
