set core_period 689.7
source constraints/core_clk.sdc
source constraints/ports.sdc

# The test controls and the reset bypass only switch at the 5 ns shift clock or stay static for a session,
# so they get seven periods (4.83 ns) here. Left at one period, the repair would build a 1.45 GHz tree to every
# scan and reset pin that no mode uses. The sign-off modes hold them constant or shift at 5 ns, and the
# testbench checks that each change holds for seven clocks.
set slow_controls [get_ports {scan_en test_mode mbist_mode rst_n}]
set_multicycle_path 7 -setup -from $slow_controls
# their hold stays at the launch edge
set_multicycle_path 6 -hold -from $slow_controls
