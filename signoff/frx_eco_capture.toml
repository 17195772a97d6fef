# ----------------------------------------------------------------------------
# frx_eco_capture.toml : power and IR drop of release 1.3.1 in scan capture
# ----------------------------------------------------------------------------

include = ["signoff/frx_eco.toml"]

# ---------------------------------------------------------------- power
# Traffic on the test clock with scan_en low, the whole run
[power]
mode     = "capture"
workload = "test=testmode"
