name,figure,value
voghera_mshr,bench_fill_latency_cycles,4
voghera_mshr,bench_fill_lines_per_kcycle,427.4
voghera_mshr,bench_req_per_kcycle,812.1
voghera_mshr,bench_snoop_latency_cycles,5
voghera_mshr,bench_snoop_per_kcycle,1000
voghera_mshr,bench_victim_lines_per_kcycle,484.1
voghera_mshr,cell_area_um2,13602.1
voghera_mshr,core_area_um2,32640.7
voghera_mshr,die_area_um2,34263.6
voghera_mshr,excepted_endpoints,232
voghera_mshr,exceptions,18
voghera_mshr,hold_slack_ns,-0.039405
voghera_mshr,max_delays_ns,11.25
voghera_mshr,period_ns,1.25
voghera_mshr,power_mw,145.229
voghera_mshr,setup_slack_ns,-0.267219
voghera_mshr,synth_cells,59820
voghera_mshr,timed_endpoints,67860
voghera_mshr,wire_length_um,1.29233e+06
