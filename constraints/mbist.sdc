set core_period 689.7
source constraints/core_clk.sdc

# memory test mode runs the controllers at speed
set_case_analysis 1 [get_ports mbist_mode]
# scan stays inactive during the memory test
set_case_analysis 0 [get_ports {scan_en test_mode}]

source constraints/ports.sdc

# rst_n is asynchronous and, with test_mode low, reaches only the first stage of reset_sync, so its wire is bounded to a period
set_max_delay -ignore_clock_latency $core_period -from $reset_input
# the synchronizer resolves rst_n whenever it changes, so no hold is checked on it
set_false_path -hold -from $reset_input
