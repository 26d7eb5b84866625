include = "signoff/precoder.toml"

# the whole session by default, one group's turn with -D window_from=mbist_factor_from_ns and so on
[vars]
window_from = "mbist_from_ns"
window_to = "mbist_to_ns"

[power]
mode = "mbist"
workload = "test=mbist"
from_ns = "$window_from"
to_ns = "$window_to"
