name,figure,value
precoder,bench_lanes,4
precoder,bench_matrix_cycles,9270
precoder,bench_mbist_beam_from_ns,2259.41
precoder,bench_mbist_beam_to_ns,4031.32
precoder,bench_mbist_channel_from_ns,18.285
precoder,bench_mbist_channel_to_ns,907.005
precoder,bench_mbist_cycles,5818
precoder,bench_mbist_factor_0_from_ns,907.005
precoder,bench_mbist_factor_0_to_ns,1133.33
precoder,bench_mbist_factor_1_from_ns,1133.33
precoder,bench_mbist_factor_1_to_ns,1359.64
precoder,bench_mbist_factor_2_from_ns,1359.64
precoder,bench_mbist_factor_2_to_ns,1585.96
precoder,bench_mbist_factor_3_from_ns,1585.96
precoder,bench_mbist_factor_3_to_ns,1812.29
precoder,bench_mbist_from_ns,17.595
precoder,bench_mbist_solve_from_ns,1812.29
precoder,bench_mbist_solve_to_ns,2259.41
precoder,bench_mbist_to_ns,4032.01
precoder,cell_area_um2,21508.9
precoder,core_area_um2,44673.8
precoder,die_area_um2,45616.9
precoder,excepted_endpoints,8
precoder,exceptions,9
precoder,hold_slack_ns,0.005219
precoder,matrix_cycles_over_budget,-130
precoder,max_delays_ns,1.3794
precoder,period_ns,0.6897
precoder,power_mw,155.284
precoder,setup_slack_ns,0.010953
precoder,synth_cells,119448
precoder,timed_endpoints,170590
precoder,wire_length_um,1.23382e+06
