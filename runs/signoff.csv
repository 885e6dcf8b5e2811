name,figure,value
bisque_agg,bench_credit_cycles,3
bisque_agg,bench_cycles,8906
bisque_agg,bench_discard_credit_cycles,8
bisque_agg,bench_discard_free_credit_cycles,3
bisque_agg,bench_full_end_ns,42724.5
bisque_agg,bench_full_start_ns,22726
bisque_agg,bench_idle_end_ns,75790.8
bisque_agg,bench_idle_start_ns,65790.8
bisque_agg,bench_latency_cycles,11
bisque_agg,bench_port_gbps,7.521
bisque_agg,cell_area_um2,1.55249e+06
bisque_agg,core_area_um2,4.58285e+06
bisque_agg,die_area_um2,4.67808e+06
bisque_agg,excepted_endpoints,46220
bisque_agg,exceptions,9
bisque_agg,hold_slack_ns,0.032746
bisque_agg,max_delays_ns,8.5
bisque_agg,period_ns,8.51
bisque_agg,power_mw,167.157
bisque_agg,setup_slack_ns,0.293849
bisque_agg,synth_cells,147347
bisque_agg,timed_endpoints,81793
bisque_agg,wire_length_um,6.70657e+06
bisque_agg_eco1,bench_credit_cycles,3
bisque_agg_eco1,bench_cycles,8906
bisque_agg_eco1,bench_discard_credit_cycles,8
bisque_agg_eco1,bench_discard_free_credit_cycles,3
bisque_agg_eco1,bench_full_end_ns,42724.5
bisque_agg_eco1,bench_full_start_ns,22726
bisque_agg_eco1,bench_idle_end_ns,75790.8
bisque_agg_eco1,bench_idle_start_ns,65790.8
bisque_agg_eco1,bench_latency_cycles,11
bisque_agg_eco1,bench_port_gbps,7.521
bisque_agg_eco1,cell_area_um2,1.50058e+06
bisque_agg_eco1,core_area_um2,4.58285e+06
bisque_agg_eco1,die_area_um2,4.67808e+06
bisque_agg_eco1,excepted_endpoints,22606
bisque_agg_eco1,exceptions,10
bisque_agg_eco1,hold_slack_ns,0.05134
bisque_agg_eco1,max_delays_ns,8.5
bisque_agg_eco1,period_ns,8.51
bisque_agg_eco1,power_mw,160.985
bisque_agg_eco1,setup_slack_ns,0.231236
bisque_agg_eco1,synth_cells,143091
bisque_agg_eco1,timed_endpoints,68275
bisque_agg_eco1,wire_length_um,6.67056e+06
