include = "signoff/precoder_base.toml"

# power and IR drop over the channel group's MBIST turn, with the requirements' figure for each
# macro under test on top of the Liberty power
[power]
mode = "mbist"
workload = "test=mbist"
from_ns = "mbist_channel_from_ns"
to_ns = "mbist_channel_to_ns"
macro_mw.fakeram7_128x64 = 3.0
