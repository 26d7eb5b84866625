name,figure,value
precoder,bench_lanes,4
precoder,bench_matrix_cycles,8790
precoder,bench_mbist_cycles,4834
precoder,cell_area_um2,25638.5
precoder,core_area_um2,51736.4
precoder,die_area_um2,52750.9
precoder,excepted_endpoints,8
precoder,exceptions,9
precoder,hold_slack_ns,0.005589
precoder,matrix_cycles_over_budget,-610
precoder,max_delays_ns,1.3794
precoder,period_ns,0.6897
precoder,power_mw,127.676
precoder,setup_slack_ns,0.014012
precoder,synth_cells,158504
precoder,timed_endpoints,189020
precoder,wire_length_um,1.38223e+06
