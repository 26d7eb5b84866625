include = "signoff/precoder_base.toml"
name = "precoder_mbist_factor-$part"

# power and IR drop over one of the Gram and factor group's four MBIST sub-turns, chosen with
# -D part=N -D part_from=mbist_factor_N_from_ns -D part_to=mbist_factor_N_to_ns. The figure for an
# active register file is added to all 16, since it is given per macro kind, so the three
# register files at rest in each quarter count as active as well.
[vars]
part = "0"
part_from = "mbist_factor_0_from_ns"
part_to = "mbist_factor_0_to_ns"

[power]
mode = "mbist"
workload = "test=mbist"
from_ns = "$part_from"
to_ns = "$part_to"
macro_mw.fakeregfile_32x46 = 1.5
