name,figure,value
ecr_chip,bench_eviction_to_write_cycles,9
ecr_chip,bench_idle_end_ns,27498
ecr_chip,bench_idle_start_ns,19498
ecr_chip,bench_ingress_mrecords_per_s,50
ecr_chip,bench_records_lost,0
ecr_chip,bench_records_per_run,3.5504
ecr_chip,bench_workload_end_ns,49168
ecr_chip,bench_workload_start_ns,528
ecr_chip,cell_area_um2,830986
ecr_chip,core_area_um2,3.99956e+06
ecr_chip,die_area_um2,1.41376e+07
ecr_chip,excepted_endpoints,56108
ecr_chip,exceptions,29
ecr_chip,hold_slack_ns,-0.239344
ecr_chip,max_delays_ns,49.392
ecr_chip,multicycles,3
ecr_chip,period_ns,8.696
ecr_chip,power_mw,63.6868
ecr_chip,setup_slack_ns,-1.90097
ecr_chip,synth_cells,32204
ecr_chip,timed_endpoints,70075
ecr_chip,wire_length_um,4.69147e+06
