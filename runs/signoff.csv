name,figure,value
ecr_chip,bench_eviction_to_write_cycles,9
ecr_chip,bench_idle_end_ns,27898
ecr_chip,bench_idle_start_ns,19898
ecr_chip,bench_ingress_mrecords_per_s,50
ecr_chip,bench_records_lost,0
ecr_chip,bench_records_per_run,3.5504
ecr_chip,bench_workload_end_ns,49568
ecr_chip,bench_workload_start_ns,928
ecr_chip,cell_area_um2,891727
ecr_chip,core_area_um2,3.99956e+06
ecr_chip,die_area_um2,1.41376e+07
ecr_chip,excepted_endpoints,51277
ecr_chip,exceptions,31
ecr_chip,hold_slack_ns,0.050566
ecr_chip,max_delays_ns,49.392
ecr_chip,multicycles,3
ecr_chip,period_ns,8.696
ecr_chip,power_mw,55.0923
ecr_chip,setup_slack_ns,0.177808
ecr_chip,synth_cells,31417
ecr_chip,timed_endpoints,78954
ecr_chip,wire_length_um,5.38649e+06
