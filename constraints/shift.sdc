set core_period 5000
source constraints/core_clk.sdc

# scan shift at 200 MHz with the reset bypass on
set_case_analysis 1 [get_ports {scan_en test_mode}]
# the memory test stays off while the chains shift
set_case_analysis 0 [get_ports mbist_mode]

source constraints/ports.sdc
