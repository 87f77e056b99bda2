name,figure,value
vlsu-a0,bench_cycles,4647
vlsu-a0,bench_ld1_cycles_per_op,1
vlsu-a0,bench_ld4_cycles_per_op,2
vlsu-a0,bench_long_latency_ops_in_flight,32
vlsu-a0,bench_miss_ops_in_flight,14
vlsu-a0,bench_miss_recovery_cycles,27
vlsu-a0,bench_regs_per_pass,4
vlsu-a0,bench_return_to_write_cycles,6
vlsu-a0,bench_workload_end_ns,4240
vlsu-a0,bench_workload_start_ns,195
vlsu-a0,cell_area_um2,9803.77
vlsu-a0,core_area_um2,28234.3
vlsu-a0,die_area_um2,31293.1
vlsu-a0,excepted_endpoints,297
vlsu-a0,exceptions,17
vlsu-a0,hold_slack_ns,0.004653
vlsu-a0,ld4_cycles_times_regs_per_pass,8
vlsu-a0,max_delays_ns,11.176
vlsu-a0,period_ns,1.176
vlsu-a0,power_mw,110.851
vlsu-a0,setup_slack_ns,0.030761
vlsu-a0,synth_cells,66826
vlsu-a0,timed_endpoints,44878
vlsu-a0,wire_length_um,670005
vlsu-b0,bench_cycles,4647
vlsu-b0,bench_ld1_cycles_per_op,1
vlsu-b0,bench_ld4_cycles_per_op,2
vlsu-b0,bench_long_latency_ops_in_flight,32
vlsu-b0,bench_miss_ops_in_flight,14
vlsu-b0,bench_miss_recovery_cycles,27
vlsu-b0,bench_quad_ld1_cycles_per_op,1
vlsu-b0,bench_quad_ld4_cycles_per_op,2
vlsu-b0,bench_quad_return_to_write_cycles,6
vlsu-b0,bench_regs_per_pass,4
vlsu-b0,bench_replicate_cycles_per_op,1
vlsu-b0,bench_return_to_write_cycles,6
vlsu-b0,bench_workload_end_ns,4240
vlsu-b0,bench_workload_start_ns,195
vlsu-b0,cell_area_um2,10079.1
vlsu-b0,core_area_um2,28234.3
vlsu-b0,die_area_um2,31293.1
vlsu-b0,excepted_endpoints,297
vlsu-b0,exceptions,17
vlsu-b0,hold_slack_ns,0.003967
vlsu-b0,ld4_cycles_times_regs_per_pass,8
vlsu-b0,max_delays_ns,11.176
vlsu-b0,period_ns,1.176
vlsu-b0,power_mw,111.163
vlsu-b0,setup_slack_ns,0.010003
vlsu-b0,synth_cells,69687
vlsu-b0,timed_endpoints,44890
vlsu-b0,wire_length_um,699622
