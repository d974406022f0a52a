name,figure,value
ecr_chip,bench_eviction_to_write_cycles,8
ecr_chip,bench_idle_end_ns,27498
ecr_chip,bench_idle_start_ns,19498
ecr_chip,bench_ingress_mrecords_per_s,50
ecr_chip,bench_records_lost,0
ecr_chip,bench_records_per_run,3.5504
ecr_chip,bench_workload_end_ns,49168
ecr_chip,bench_workload_start_ns,528
ecr_chip,cell_area_um2,860721
ecr_chip,core_area_um2,3.99956e+06
ecr_chip,die_area_um2,1.41376e+07
ecr_chip,excepted_endpoints,66641
ecr_chip,exceptions,28
ecr_chip,hold_slack_ns,-0.741817
ecr_chip,max_delays_ns,49.392
ecr_chip,multicycles,4
ecr_chip,period_ns,8.696
ecr_chip,power_mw,68.2164
ecr_chip,setup_slack_ns,-4.04191
ecr_chip,synth_cells,31313
ecr_chip,timed_endpoints,80324
ecr_chip,wire_length_um,6.20378e+06
