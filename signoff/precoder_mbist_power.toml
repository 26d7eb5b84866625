include = "signoff/precoder.toml"
name = "precoder_mbist_power-$window"

# the whole session by default, one group's turn with -D window=factor
# -D window_from=mbist_factor_from_ns -D window_to=mbist_factor_to_ns, and so on
[vars]
window = "session"
window_from = "mbist_from_ns"
window_to = "mbist_to_ns"

[power]
mode = "mbist"
workload = "test=mbist"
from_ns = "$window_from"
to_ns = "$window_to"
