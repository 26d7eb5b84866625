set core_period 689.7
source constraints/core_clk.sdc

# functional mode holds the scan and memory test controls inactive
set_case_analysis 0 [get_ports {scan_en test_mode mbist_mode}]

source constraints/ports.sdc

# rst_n is asynchronous and, with test_mode low, reaches only the first stage of reset_sync. Its input
# budget counts from the mean clock arrival, which leaves no time for the wire inside one period, so the
# bound is two periods. The two-flop synchronizer takes the edge whenever it arrives.
set_max_delay -ignore_clock_latency [expr {2 * $core_period}] -from $reset_input
# the synchronizer resolves rst_n whenever it changes, so no hold is checked on it
set_false_path -hold -from $reset_input
