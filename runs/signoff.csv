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
