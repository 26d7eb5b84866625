include = "signoff/precoder_base.toml"

# power and IR drop over the solve group's MBIST turn, with the requirements' figure for each
# macro under test on top of the Liberty power
[power]
mode = "mbist"
workload = "test=mbist"
from_ns = "mbist_solve_from_ns"
to_ns = "mbist_solve_to_ns"
macro_mw.fakeregfile_64x64 = 1.5
