name,figure,value
kurrajong_rss,bench_hash_width_bits,96
kurrajong_rss,bench_idle_end_ns,9931
kurrajong_rss,bench_idle_start_ns,3535
kurrajong_rss,bench_ipv4_cycles_per_kdesc,1000
kurrajong_rss,bench_ipv4_latency_cycles,8
kurrajong_rss,bench_ipv6_cycles_per_kdesc,3000
kurrajong_rss,bench_ipv6_latency_cycles,10
kurrajong_rss,bench_workload_end_ns,13742
kurrajong_rss,bench_workload_start_ns,7753
kurrajong_rss,cell_area_um2,9693.59
kurrajong_rss,core_area_um2,25436.6
kurrajong_rss,die_area_um2,26845.2
kurrajong_rss,excepted_endpoints,2272
kurrajong_rss,exceptions,12
kurrajong_rss,hold_slack_ns,0.012049
kurrajong_rss,ipv6_cycles_to_plan,1000
kurrajong_rss,max_delays_ns,13
kurrajong_rss,period_ns,1
kurrajong_rss,power_mw,80.5036
kurrajong_rss,setup_slack_ns,0.022418
kurrajong_rss,synth_cells,54531
kurrajong_rss,timed_endpoints,75211
kurrajong_rss,wire_length_um,382176
kurrajong_rss_1100mhz,bench_hash_width_bits,96
kurrajong_rss_1100mhz,bench_idle_end_ns,9112
kurrajong_rss_1100mhz,bench_idle_start_ns,3291
kurrajong_rss_1100mhz,bench_ipv4_cycles_per_kdesc,1000
kurrajong_rss_1100mhz,bench_ipv4_latency_cycles,8
kurrajong_rss_1100mhz,bench_ipv6_cycles_per_kdesc,3000
kurrajong_rss_1100mhz,bench_ipv6_latency_cycles,10
kurrajong_rss_1100mhz,bench_workload_end_ns,12596
kurrajong_rss_1100mhz,bench_workload_start_ns,7124
kurrajong_rss_1100mhz,cell_area_um2,9718.58
kurrajong_rss_1100mhz,core_area_um2,25436.6
kurrajong_rss_1100mhz,die_area_um2,26845.2
kurrajong_rss_1100mhz,excepted_endpoints,2272
kurrajong_rss_1100mhz,exceptions,12
kurrajong_rss_1100mhz,hold_slack_ns,0.014783
kurrajong_rss_1100mhz,ipv6_cycles_to_plan,1000
kurrajong_rss_1100mhz,max_delays_ns,14.727
kurrajong_rss_1100mhz,period_ns,0.909
kurrajong_rss_1100mhz,power_mw,88.5329
kurrajong_rss_1100mhz,setup_slack_ns,0.001556
kurrajong_rss_1100mhz,synth_cells,54173
kurrajong_rss_1100mhz,timed_endpoints,75187
kurrajong_rss_1100mhz,wire_length_um,381142
kurrajong_rss_margin,bench_hash_width_bits,96
kurrajong_rss_margin,bench_idle_end_ns,9931
kurrajong_rss_margin,bench_idle_start_ns,3535
kurrajong_rss_margin,bench_ipv4_cycles_per_kdesc,1000
kurrajong_rss_margin,bench_ipv4_latency_cycles,8
kurrajong_rss_margin,bench_ipv6_cycles_per_kdesc,3000
kurrajong_rss_margin,bench_ipv6_latency_cycles,10
kurrajong_rss_margin,bench_workload_end_ns,13742
kurrajong_rss_margin,bench_workload_start_ns,7753
kurrajong_rss_margin,cell_area_um2,9253.91
kurrajong_rss_margin,core_area_um2,25436.6
kurrajong_rss_margin,die_area_um2,26845.2
kurrajong_rss_margin,excepted_endpoints,2272
kurrajong_rss_margin,exceptions,12
kurrajong_rss_margin,hold_slack_ns,0.010237
kurrajong_rss_margin,ipv6_cycles_to_plan,1000
kurrajong_rss_margin,max_delays_ns,13
kurrajong_rss_margin,period_ns,1
kurrajong_rss_margin,power_mw,80.5246
kurrajong_rss_margin,setup_slack_ns,0.016609
kurrajong_rss_margin,synth_cells,54030
kurrajong_rss_margin,timed_endpoints,75177
kurrajong_rss_margin,wire_length_um,373014
