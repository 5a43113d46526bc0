name,figure,value
egq,bench_egress_cells_per_kcycle,1000
egq,bench_empty_queue_latency_cycles,8
egq,bench_express_latency_cycles,10
egq,bench_ingress_cells_per_kcycle,1000
egq,bench_late_copy_latency_cycles,24
egq,bench_window_end_ns,8273.1
egq,bench_window_start_ns,3617.1
egq,cell_area_um2,6512.16
egq,core_area_um2,39017.5
egq,die_area_um2,39916.8
egq,excepted_endpoints,0
egq,exceptions,4
egq,hold_slack_ns,0.008481
egq,period_ns,1.16364
egq,power_mw,95.1251
egq,setup_slack_ns,0.020684
egq,synth_cells,28680
egq,timed_endpoints,26594
egq,wire_length_um,602190
oqs,bench_egress_cells_per_kcycle,1000
oqs,bench_empty_queue_latency_cycles,8
oqs,bench_express_latency_cycles,10
oqs,bench_ingress_cells_per_kcycle,1000
oqs,bench_late_copy_latency_cycles,24
oqs,bench_window_end_ns,8273.1
oqs,bench_window_start_ns,3617.1
oqs,cell_area_um2,6361.92
oqs,core_area_um2,280322
oqs,die_area_um2,283434
oqs,excepted_endpoints,356
oqs,exceptions,16
oqs,hold_slack_ns,0.011416
oqs,max_delays_ns,11.1636
oqs,period_ns,1.16364
oqs,power_mw,425.525
oqs,setup_slack_ns,-0.010055
oqs,synth_cells,20451
oqs,timed_endpoints,21356
oqs,wire_length_um,1.36964e+06
