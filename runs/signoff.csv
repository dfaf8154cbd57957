name,figure,value
coral_cc,bench_cycles,98538
coral_cc,bench_hit_cycles_per_pass,1
coral_cc,bench_hit_latency_cycles,8
coral_cc,cell_area_um2,8255.91
coral_cc,core_area_um2,34774.8
coral_cc,die_area_um2,36447.9
coral_cc,excepted_endpoints,16
coral_cc,exceptions,10
coral_cc,hold_slack_ns,0.007186
coral_cc,max_delays_ns,0.909
coral_cc,period_ns,0.909
coral_cc,power_mw,74.8349
coral_cc,setup_slack_ns,0.007057
coral_cc,synth_cells,52754
coral_cc,timed_endpoints,36096
coral_cc,wire_length_um,688766
coral_cc_eco1,bench_cycles,98259
coral_cc_eco1,bench_hit_cycles_per_pass,1
coral_cc_eco1,bench_hit_latency_cycles,8
coral_cc_eco1,cell_area_um2,8257.72
coral_cc_eco1,core_area_um2,34774.8
coral_cc_eco1,die_area_um2,36447.9
coral_cc_eco1,excepted_endpoints,16
coral_cc_eco1,exceptions,10
coral_cc_eco1,hold_slack_ns,0.006935
coral_cc_eco1,max_delays_ns,0.909
coral_cc_eco1,period_ns,0.909
coral_cc_eco1,power_mw,74.8893
coral_cc_eco1,setup_slack_ns,0.007452
coral_cc_eco1,synth_cells,52577
coral_cc_eco1,timed_endpoints,36096
coral_cc_eco1,wire_length_um,689695
