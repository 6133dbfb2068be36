name,figure,value
fct_slice,bench_done_latency_cycles,15
fct_slice,bench_idle_end_ns,10537.3
fct_slice,bench_idle_start_ns,9125.8
fct_slice,bench_short_rate_mps,132.2
fct_slice,bench_short_total_rate_mps,530.5
fct_slice,bench_slice_rate_mps,531.35
fct_slice,bench_workload_end_ns,9043
fct_slice,bench_workload_start_ns,5659.2
fct_slice,cell_area_um2,1959.03
fct_slice,core_area_um2,10429.7
fct_slice,die_area_um2,10891.1
fct_slice,excepted_endpoints,0
fct_slice,exceptions,2
fct_slice,hold_slack_ns,0.010532
fct_slice,period_ns,0.941
fct_slice,power_mw,14.8756
fct_slice,setup_slack_ns,0.01805
fct_slice,synth_cells,10247
fct_slice,timed_endpoints,13160
fct_slice,wire_length_um,143745
fct_top,bench_done_latency_cycles,15
fct_top,bench_idle_end_ns,10537.3
fct_top,bench_idle_start_ns,9125.8
fct_top,bench_short_rate_mps,132.2
fct_top,bench_short_total_rate_mps,530.5
fct_top,bench_slice_rate_mps,531.35
fct_top,bench_workload_end_ns,9043
fct_top,bench_workload_start_ns,5659.2
fct_top,cell_area_um2,3556.28
fct_top,core_area_um2,65595.1
fct_top,die_area_um2,66880.4
fct_top,excepted_endpoints,1180
fct_top,exceptions,10
fct_top,hold_slack_ns,0.011312
fct_top,max_delays_ns,10.941
fct_top,period_ns,0.941
fct_top,power_mw,68.6439
fct_top,setup_slack_ns,0.013655
fct_top,synth_cells,19456
fct_top,timed_endpoints,23788
fct_top,wire_length_um,266428
