name,figure,value
voghera_mshr,bench_fill_latency_cycles,4
voghera_mshr,bench_fill_lines_per_kcycle,500
voghera_mshr,bench_req_per_kcycle,1000
voghera_mshr,bench_shared_l2_data_answers_per_kcycle,159
voghera_mshr,bench_shared_snoop_per_kcycle,1000
voghera_mshr,bench_shared_victim_buffer_answers_per_kcycle,84.3
voghera_mshr,bench_shared_victim_path_lines_per_kcycle,500
voghera_mshr,bench_shared_writeback_lines_per_kcycle,256.7
voghera_mshr,bench_snoop_latency_cycles,5
voghera_mshr,bench_snoop_per_kcycle,1000
voghera_mshr,bench_stress_fill_lines_per_kcycle,496.2
voghera_mshr,bench_stress_req_per_kcycle,967.4
voghera_mshr,bench_stress_snoop_per_kcycle,1000
voghera_mshr,bench_stress_victim_path_lines_per_kcycle,500
voghera_mshr,bench_stress_writeback_lines_per_kcycle,402.8
voghera_mshr,bench_victim_lines_per_kcycle,500
voghera_mshr,cell_area_um2,13961.3
voghera_mshr,core_area_um2,34518
voghera_mshr,die_area_um2,36186.4
voghera_mshr,excepted_endpoints,232
voghera_mshr,exceptions,18
voghera_mshr,hold_slack_ns,0.007024
voghera_mshr,max_delays_ns,11.25
voghera_mshr,period_ns,1.25
voghera_mshr,power_mw,144.806
voghera_mshr,setup_slack_ns,0.031538
voghera_mshr,synth_cells,63889
voghera_mshr,timed_endpoints,78096
voghera_mshr,wire_length_um,1.27116e+06
