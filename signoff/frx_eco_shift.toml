# ----------------------------------------------------------------------------
# frx_eco_shift.toml : power and IR drop of release 1.3.1 in scan shift
# ----------------------------------------------------------------------------

include = ["signoff/frx_eco.toml"]

# ---------------------------------------------------------------- power
# Random data is shifted into all eight chains. The window is the second
# load of the longest chain, so that every flop shifts random data in it.
[power]
mode     = "shift"
workload = "+test=shift"
from_ns  = "shift_window_from_ns"
to_ns    = "shift_window_to_ns"
