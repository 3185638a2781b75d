name,figure,value
bullfinch,bench_cycles,628
bullfinch,bench_eval_latency_cycles,23
bullfinch,bench_vertices_per_kcycle,669
bullfinch,cell_area_um2,10747.1
bullfinch,core_area_um2,30434.8
bullfinch,die_area_um2,32371.3
bullfinch,excepted_endpoints,4
bullfinch,exceptions,6
bullfinch,hold_slack_ns,0.002895
bullfinch,max_delays_ns,0.15
bullfinch,period_ns,0.703
bullfinch,power_mw,70.5134
bullfinch,setup_slack_ns,0.02223
bullfinch,synth_cells,63306
bullfinch,timed_endpoints,44594
bullfinch,wire_length_um,438486
bullfinch-eco1,bench_cycles,628
bullfinch-eco1,bench_eval_latency_cycles,23
bullfinch-eco1,bench_vertices_per_kcycle,669
bullfinch-eco1,cell_area_um2,10754.9
bullfinch-eco1,core_area_um2,30434.8
bullfinch-eco1,die_area_um2,32371.3
bullfinch-eco1,excepted_endpoints,4
bullfinch-eco1,exceptions,6
bullfinch-eco1,hold_slack_ns,0.002929
bullfinch-eco1,max_delays_ns,0.15
bullfinch-eco1,period_ns,0.703
bullfinch-eco1,power_mw,70.5249
bullfinch-eco1,setup_slack_ns,0.022217
bullfinch-eco1,synth_cells,63409
bullfinch-eco1,timed_endpoints,44658
bullfinch-eco1,wire_length_um,439840
bullfinch-eco2,bench_cycles,628
bullfinch-eco2,bench_eval_latency_cycles,23
bullfinch-eco2,bench_vertices_per_kcycle,669
bullfinch-eco2,cell_area_um2,10500.2
bullfinch-eco2,core_area_um2,30434.8
bullfinch-eco2,die_area_um2,32371.3
bullfinch-eco2,excepted_endpoints,4
bullfinch-eco2,exceptions,6
bullfinch-eco2,hold_slack_ns,0.003605
bullfinch-eco2,logic_power_mw,30.8427
bullfinch-eco2,max_delays_ns,0.15
bullfinch-eco2,period_ns,0.703
bullfinch-eco2,power_mw,68.2873
bullfinch-eco2,setup_slack_ns,0.003701
bullfinch-eco2,synth_cells,63409
bullfinch-eco2,timed_endpoints,44658
bullfinch-eco2,wire_length_um,440153
bullfinch_1600,bench_cycles,628
bullfinch_1600,bench_eval_latency_cycles,23
bullfinch_1600,bench_vertices_per_kcycle,669
bullfinch_1600,cell_area_um2,11044.8
bullfinch_1600,core_area_um2,30434.8
bullfinch_1600,die_area_um2,32371.3
bullfinch_1600,excepted_endpoints,4
bullfinch_1600,exceptions,6
bullfinch_1600,hold_slack_ns,0.002803
bullfinch_1600,max_delays_ns,0.15
bullfinch_1600,period_ns,0.625
bullfinch_1600,power_mw,80.5841
bullfinch_1600,setup_slack_ns,0.027712
bullfinch_1600,synth_cells,65217
bullfinch_1600,timed_endpoints,44658
bullfinch_1600,wire_length_um,440735
bullfinch_compact,bench_cycles,628
bullfinch_compact,bench_eval_latency_cycles,23
bullfinch_compact,bench_vertices_per_kcycle,669
bullfinch_compact,cell_area_um2,10981.7
bullfinch_compact,core_area_um2,27210.8
bullfinch_compact,die_area_um2,29043.5
bullfinch_compact,excepted_endpoints,4
bullfinch_compact,exceptions,6
bullfinch_compact,hold_slack_ns,0.001427
bullfinch_compact,max_delays_ns,0.15
bullfinch_compact,period_ns,0.703
bullfinch_compact,power_mw,70.6895
bullfinch_compact,setup_slack_ns,0.026502
bullfinch_compact,synth_cells,63247
bullfinch_compact,timed_endpoints,44656
bullfinch_compact,wire_length_um,429802
bullfinch_compact-eco1,bench_cycles,628
bullfinch_compact-eco1,bench_eval_latency_cycles,23
bullfinch_compact-eco1,bench_vertices_per_kcycle,669
bullfinch_compact-eco1,cell_area_um2,10908.7
bullfinch_compact-eco1,core_area_um2,27210.8
bullfinch_compact-eco1,die_area_um2,29043.5
bullfinch_compact-eco1,excepted_endpoints,4
bullfinch_compact-eco1,exceptions,6
bullfinch_compact-eco1,hold_slack_ns,0.003191
bullfinch_compact-eco1,max_delays_ns,0.15
bullfinch_compact-eco1,period_ns,0.703
bullfinch_compact-eco1,power_mw,69.9673
bullfinch_compact-eco1,setup_slack_ns,0.023146
bullfinch_compact-eco1,synth_cells,63710
bullfinch_compact-eco1,timed_endpoints,44658
bullfinch_compact-eco1,wire_length_um,425022
