name,figure,value
hailstone_rf,bench_cycles,3587
hailstone_rf,bench_ipc_milli,999
hailstone_rf,bench_latency_cycles,5
hailstone_rf,bench_workload_end_ns,2908
hailstone_rf,bench_workload_start_ns,1242
hailstone_rf,cell_area_um2,6487.76
hailstone_rf,core_area_um2,292343
hailstone_rf,die_area_um2,292343
hailstone_rf,excepted_endpoints,340
hailstone_rf,exceptions,18
hailstone_rf,hold_slack_ns,0.012601
hailstone_rf,max_delays_ns,0.833
hailstone_rf,period_ns,0.833
hailstone_rf,power_mw,595.506
hailstone_rf,setup_slack_ns,0.00184
hailstone_rf,synth_cells,16999
hailstone_rf,timed_endpoints,96440
hailstone_rf,wire_length_um,989435
hrf_quad,bench_cycles,3587
hrf_quad,bench_ipc_milli,999
hrf_quad,bench_latency_cycles,5
hrf_quad,bench_workload_end_ns,2908
hrf_quad,bench_workload_start_ns,1242
hrf_quad,cell_area_um2,13260.2
hrf_quad,core_area_um2,51060.3
hrf_quad,die_area_um2,51060.3
hrf_quad,excepted_endpoints,0
hrf_quad,exceptions,3
hrf_quad,hold_slack_ns,0.008874
hrf_quad,period_ns,0.833
hrf_quad,power_mw,127.407
hrf_quad,setup_slack_ns,0.011196
hrf_quad,synth_cells,71756
hrf_quad,timed_endpoints,126696
hrf_quad,wire_length_um,1.38616e+06
