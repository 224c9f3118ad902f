name,figure,value
lamoni,bench_busy8_token_period,31.783
lamoni,bench_busy8_token_period_from_ns,168223
lamoni,bench_busy8_token_period_to_ns,199923
lamoni,bench_header_latency,22
lamoni,bench_idle_from_ns,57252
lamoni,bench_idle_to_ns,77252
lamoni,bench_token_period,31.783
lamoni,bench_token_period_from_ns,294913
lamoni,bench_token_period_to_ns,324838
lamoni,cell_area_um2,3.00095e+06
lamoni,core_area_um2,6.78316e+06
lamoni,die_area_um2,1.10556e+07
lamoni,excepted_endpoints,44419
lamoni,exceptions,36
lamoni,hold_slack_ns,0.094342
lamoni,max_delays_ns,8.333
lamoni,period_ns,8.333
lamoni,power_mw,212.694
lamoni,setup_slack_ns,0.186976
lamoni,synth_cells,152653
lamoni,timed_endpoints,187570
lamoni,wire_length_um,1.96084e+07
