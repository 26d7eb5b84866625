include = ["signoff/precoder.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[vars]
layout = "build/precoder/final.def"

[files]
synth = "build/precoder/synth.v"
def = "$layout"
gds = "build/precoder/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# release 2.0's size, below the locked ceiling: what one whole sign-off run fits on the machine
[[goal]]
figure = "synth_cells"
max = 110000.0

# release 2.0's outline, derived at its RTL freeze, within the locked 52,751 um2:
# die 269.460 x 169.290 um
[[goal]]
figure = "die_area_um2"
max = 45617.0

# scan chains are stitched in the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and their chains stitched by location after the floorplan"

# the chip's reset, synchronized for assertion and release; test_mode bypasses it in shift
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.meta"]
modes = ["func", "mbist"]
reason = "asynchronous reset input, synchronized for both edges by reset_sync before any other register sees it"

# the supply bumps, generated from the final layout
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/precoder/reports/power_sources.toml"
