kind = "block"
kit = "asap7"

# a ceiling of twice the planned 85,000 cells
cells = 170000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core_clk, 200 MHz in scan shift
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.021]

# core_clk, 1.45 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
period_ns = 0.6897
uncertainty_ns = [0.010, 0.021]

# test control from the chip's test controller
[[timing.port]]
name = ["scan_*", "test_mode", "mbist_*"]
modes = ["func", "mbist", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# stream in on the west, stream out on the east, and the rest
[[timing.port]]
name = ["*"]
modes = ["func", "mbist", "shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# throughput: 5,000 cycles a matrix at 8 lanes, the column-serial 600 not divided by lanes
[[goal]]
figure = "matrix_cycles_over_budget"
value = "bench_matrix_cycles - (600 + 35200 / bench_lanes)"
max = 0.0

[[goal]]
figure = "bench_lanes"
min = 4.0
max = 8.0

# full MBIST simulation
[[goal]]
figure = "bench_mbist_cycles"
max = 19999.0

# outline fixed at RTL freeze: 1.6 : 1 at 62% for the frozen netlist at 4 lanes,
# core 287.712 x 179.820 um inside a die of 289.872 x 181.980 um
[[goal]]
figure = "die_area_um2"
max = 52751.0
