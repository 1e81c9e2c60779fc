name,figure,value
hrf_quad,bench_cycles,3575
hrf_quad,bench_ipc_milli,989
hrf_quad,bench_workload_end_ns,2908
hrf_quad,bench_workload_start_ns,1242
hrf_quad,cell_area_um2,13017.7
hrf_quad,core_area_um2,51060.3
hrf_quad,die_area_um2,51060.3
hrf_quad,excepted_endpoints,0
hrf_quad,exceptions,3
hrf_quad,hold_slack_ns,0.005929
hrf_quad,period_ns,0.833
hrf_quad,power_mw,126.142
hrf_quad,setup_slack_ns,0.033609
hrf_quad,synth_cells,71668
hrf_quad,timed_endpoints,126584
hrf_quad,wire_length_um,1.39114e+06
