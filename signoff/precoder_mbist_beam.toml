include = "signoff/precoder_base.toml"

# power and IR drop over the beam group's MBIST turn, with the requirements' figure for each
# macro under test on top of the Liberty power
[power]
mode = "mbist"
workload = "test=mbist"
from_ns = "mbist_beam_from_ns"
to_ns = "mbist_beam_to_ns"
macro_mw.fakeram_256x64 = 3.0
