name,figure,value
tbs_base,bench_cycles,2839
tbs_base,bench_fill_gbps,140.8
tbs_base,bench_idle_cycles,3000
tbs_base,bench_idle_end_ns,2847.5
tbs_base,bench_idle_start_ns,120.5
tbs_base,bench_read_gbps,140.8
tbs_base,bench_read_latency_cycles,5
tbs_base,bench_workload_cycles,2839
tbs_base,bench_workload_end_ns,2690.3
tbs_base,bench_workload_start_ns,103.6
tbs_base,cell_area_um2,12963
tbs_base,core_area_um2,55209.8
tbs_base,die_area_um2,57317
tbs_base,excepted_endpoints,1124
tbs_base,exceptions,12
tbs_base,hold_slack_ns,0.006064
tbs_base,max_delays_ns,14.3939
tbs_base,period_ns,0.90909
tbs_base,power_mw,174.148
tbs_base,setup_slack_ns,0.045995
tbs_base,synth_cells,46034
tbs_base,timed_endpoints,102364
tbs_base,wire_length_um,1.07498e+06
tbs_final,bench_cycles,2839
tbs_final,bench_fill_gbps,140.8
tbs_final,bench_idle_cycles,3000
tbs_final,bench_idle_end_ns,2847.5
tbs_final,bench_idle_start_ns,120.5
tbs_final,bench_read_gbps,140.8
tbs_final,bench_read_latency_cycles,5
tbs_final,bench_workload_cycles,2839
tbs_final,bench_workload_end_ns,2690.3
tbs_final,bench_workload_start_ns,103.6
tbs_final,cell_area_um2,14640.1
tbs_final,core_area_um2,55209.8
tbs_final,die_area_um2,57317
tbs_final,excepted_endpoints,1124
tbs_final,exceptions,12
tbs_final,hold_slack_ns,0.005445
tbs_final,max_delays_ns,14.3939
tbs_final,period_ns,0.90909
tbs_final,power_mw,177.033
tbs_final,setup_slack_ns,0.027679
tbs_final,synth_cells,52566
tbs_final,timed_endpoints,112748
tbs_final,wire_length_um,1.17475e+06
tbs_final_eco1,bench_cycles,2839
tbs_final_eco1,bench_fill_gbps,140.8
tbs_final_eco1,bench_idle_cycles,3000
tbs_final_eco1,bench_idle_end_ns,2847.5
tbs_final_eco1,bench_idle_start_ns,120.5
tbs_final_eco1,bench_read_gbps,140.8
tbs_final_eco1,bench_read_latency_cycles,5
tbs_final_eco1,bench_workload_cycles,2839
tbs_final_eco1,bench_workload_end_ns,2690.3
tbs_final_eco1,bench_workload_start_ns,103.6
tbs_final_eco1,cell_area_um2,14698.6
tbs_final_eco1,core_area_um2,55209.8
tbs_final_eco1,die_area_um2,57317
tbs_final_eco1,excepted_endpoints,1386
tbs_final_eco1,exceptions,12
tbs_final_eco1,hold_slack_ns,0.006121
tbs_final_eco1,max_delays_ns,14.3939
tbs_final_eco1,period_ns,0.90909
tbs_final_eco1,power_mw,177.055
tbs_final_eco1,setup_slack_ns,0.028721
tbs_final_eco1,synth_cells,52835
tbs_final_eco1,timed_endpoints,113143
tbs_final_eco1,wire_length_um,1.17916e+06
tbs_final_eco2,bench_cycles,2839
tbs_final_eco2,bench_fill_gbps,140.8
tbs_final_eco2,bench_idle_cycles,3000
tbs_final_eco2,bench_idle_end_ns,2847.5
tbs_final_eco2,bench_idle_start_ns,120.5
tbs_final_eco2,bench_read_gbps,140.8
tbs_final_eco2,bench_read_latency_cycles,5
tbs_final_eco2,bench_workload_cycles,2839
tbs_final_eco2,bench_workload_end_ns,2690.3
tbs_final_eco2,bench_workload_start_ns,103.6
tbs_final_eco2,cell_area_um2,14698.6
tbs_final_eco2,core_area_um2,55209.8
tbs_final_eco2,die_area_um2,57317
tbs_final_eco2,excepted_endpoints,1386
tbs_final_eco2,exceptions,12
tbs_final_eco2,hold_slack_ns,0.006121
tbs_final_eco2,max_delays_ns,14.3939
tbs_final_eco2,period_ns,0.90909
tbs_final_eco2,power_mw,177.061
tbs_final_eco2,setup_slack_ns,0.029015
tbs_final_eco2,synth_cells,52853
tbs_final_eco2,timed_endpoints,113147
tbs_final_eco2,wire_length_um,1.18115e+06
