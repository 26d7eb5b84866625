create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros come with a typical view only, so they take twice the cells' derate
set macro_cells [get_lib_cells {*/fakeram7_128x64 */fakeregfile_32x46 */fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells
