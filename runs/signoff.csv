name,figure,value
coral_cc,bench_cycles,111943
coral_cc,bench_hit_cycles_per_pass,1
coral_cc,bench_hit_latency_cycles,8
coral_cc,cell_area_um2,8355.2
coral_cc,core_area_um2,34774.8
coral_cc,die_area_um2,36447.9
coral_cc,excepted_endpoints,16
coral_cc,exceptions,9
coral_cc,hold_slack_ns,0.008613
coral_cc,max_delays_ns,0.909
coral_cc,period_ns,0.909
coral_cc,power_mw,74.3778
coral_cc,setup_slack_ns,0.006189
coral_cc,synth_cells,52513
coral_cc,timed_endpoints,44171
coral_cc,wire_length_um,701871
coral_cc_eco1,bench_cycles,112235
coral_cc_eco1,bench_hit_cycles_per_pass,1
coral_cc_eco1,bench_hit_latency_cycles,8
coral_cc_eco1,cell_area_um2,8356.95
coral_cc_eco1,core_area_um2,34774.8
coral_cc_eco1,die_area_um2,36447.9
coral_cc_eco1,excepted_endpoints,16
coral_cc_eco1,exceptions,9
coral_cc_eco1,hold_slack_ns,0.005061
coral_cc_eco1,max_delays_ns,0.909
coral_cc_eco1,period_ns,0.909
coral_cc_eco1,power_mw,74.4128
coral_cc_eco1,setup_slack_ns,0.000709
coral_cc_eco1,synth_cells,52113
coral_cc_eco1,timed_endpoints,44171
coral_cc_eco1,wire_length_um,702354
