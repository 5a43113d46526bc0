name,figure,value
egq,bench_egress_cells_per_kcycle,1000
egq,bench_empty_queue_latency_cycles,8
egq,bench_express_latency_cycles,8
egq,bench_ingress_cells_per_kcycle,1000
egq,bench_window_end_ns,7818
egq,bench_window_start_ns,3162
egq,cell_area_um2,6432.64
egq,core_area_um2,35624.7
egq,die_area_um2,36495.4
egq,excepted_endpoints,0
egq,exceptions,4
egq,hold_slack_ns,-0.112544
egq,period_ns,1.16364
egq,power_mw,94.5378
egq,setup_slack_ns,-0.81773
egq,synth_cells,28050
egq,timed_endpoints,26350
egq,wire_length_um,685166
