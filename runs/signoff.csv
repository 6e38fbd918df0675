name,figure,value
lane,bench_cycles,28084
lane,bench_cycles_per_lead,159
lane,bench_first_result_cycles,2477
lane,cell_area_um2,529398
lane,core_area_um2,1.57106e+06
lane,die_area_um2,1.59272e+06
lane,excepted_endpoints,574
lane,exceptions,6
lane,hold_slack_ns,0.098821
lane,max_delays_ns,8.4
lane,period_ns,8.474
lane,power_mw,23.7613
lane,setup_slack_ns,0.008303
lane,synth_cells,27354
lane,timed_endpoints,13147
lane,wire_length_um,1.51936e+06
