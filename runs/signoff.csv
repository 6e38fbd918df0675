name,figure,value
lane,bench_cycles,27490
lane,bench_cycles_per_lead,156
lane,bench_first_result_cycles,2477
lane,cell_area_um2,523444
lane,core_area_um2,1.57106e+06
lane,die_area_um2,1.59272e+06
lane,excepted_endpoints,584
lane,exceptions,6
lane,hold_slack_ns,0.027887
lane,max_delays_ns,8.4
lane,period_ns,8.474
lane,power_mw,21.9695
lane,setup_slack_ns,0.299266
lane,synth_cells,27701
lane,timed_endpoints,16017
lane,wire_length_um,1.57923e+06
profiler,bench_cycles,27490
profiler,bench_cycles_per_lead,156
profiler,bench_first_result_cycles,2477
profiler,cell_area_um2,1.08586e+06
profiler,core_area_um2,9.21839e+06
profiler,die_area_um2,9.28274e+06
profiler,excepted_endpoints,2358
profiler,exceptions,11
profiler,hold_slack_ns,0.054879
profiler,max_delays_ns,8.4
profiler,period_ns,8.474
profiler,power_mw,158.098
profiler,setup_slack_ns,-0.068549
profiler,synth_cells,24660
profiler,timed_endpoints,44501
profiler,wire_length_um,5.41445e+06
