name,figure,value
voghera_mshr,bench_fill_latency_cycles,4
voghera_mshr,bench_fill_lines_per_kcycle,500
voghera_mshr,bench_req_per_kcycle,1000
voghera_mshr,bench_shared_l2_data_answers_per_kcycle,155
voghera_mshr,bench_shared_snoop_per_kcycle,968.7
voghera_mshr,bench_shared_victim_buffer_answers_per_kcycle,71.3
voghera_mshr,bench_shared_victim_path_lines_per_kcycle,500
voghera_mshr,bench_shared_writeback_lines_per_kcycle,273.7
voghera_mshr,bench_snoop_latency_cycles,5
voghera_mshr,bench_snoop_per_kcycle,1000
voghera_mshr,bench_stress_fill_lines_per_kcycle,496.4
voghera_mshr,bench_stress_req_per_kcycle,952.4
voghera_mshr,bench_stress_snoop_per_kcycle,997.6
voghera_mshr,bench_stress_victim_path_lines_per_kcycle,500
voghera_mshr,bench_stress_writeback_lines_per_kcycle,413.4
voghera_mshr,bench_victim_lines_per_kcycle,500
voghera_mshr,cell_area_um2,13808.9
voghera_mshr,core_area_um2,34518
voghera_mshr,die_area_um2,36186.4
voghera_mshr,excepted_endpoints,232
voghera_mshr,exceptions,18
voghera_mshr,hold_slack_ns,0.009975
voghera_mshr,max_delays_ns,11.25
voghera_mshr,period_ns,1.25
voghera_mshr,power_mw,144.61
voghera_mshr,setup_slack_ns,-0.075775
voghera_mshr,synth_cells,63084
voghera_mshr,timed_endpoints,76730
voghera_mshr,wire_length_um,1.26528e+06
