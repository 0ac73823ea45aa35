name,figure,value
voghera_mshr,bench_fill_latency_cycles,4
voghera_mshr,bench_fill_lines_per_kcycle,500
voghera_mshr,bench_req_per_kcycle,1000
voghera_mshr,bench_shared_l2_data_answers_per_kcycle,156.3
voghera_mshr,bench_shared_snoop_per_kcycle,1000
voghera_mshr,bench_shared_victim_buffer_answers_per_kcycle,71.7
voghera_mshr,bench_shared_victim_path_lines_per_kcycle,500
voghera_mshr,bench_shared_writeback_lines_per_kcycle,272
voghera_mshr,bench_snoop_latency_cycles,5
voghera_mshr,bench_snoop_per_kcycle,1000
voghera_mshr,bench_snoop_rate_make_invalid_lane1_snpresp_per_kcycle,916
voghera_mshr,bench_snoop_rate_make_invalid_snoop_per_kcycle,1000
voghera_mshr,bench_snoop_rate_unique_lane1_snpresp_per_kcycle,833
voghera_mshr,bench_snoop_rate_unique_snoop_per_kcycle,1000
voghera_mshr,bench_stress_fill_lines_per_kcycle,499
voghera_mshr,bench_stress_req_per_kcycle,951.6
voghera_mshr,bench_stress_snoop_per_kcycle,1000
voghera_mshr,bench_stress_victim_path_lines_per_kcycle,500
voghera_mshr,bench_stress_writeback_lines_per_kcycle,409.8
voghera_mshr,bench_victim_lines_per_kcycle,500
voghera_mshr,cell_area_um2,12873.7
voghera_mshr,core_area_um2,34518
voghera_mshr,die_area_um2,36186.4
voghera_mshr,excepted_endpoints,232
voghera_mshr,exceptions,18
voghera_mshr,hold_slack_ns,0.010016
voghera_mshr,max_delays_ns,11.25
voghera_mshr,period_ns,1.25
voghera_mshr,power_mw,140.147
voghera_mshr,setup_slack_ns,0.012613
voghera_mshr,synth_cells,63395
voghera_mshr,timed_endpoints,75740
voghera_mshr,wire_length_um,1.26853e+06
