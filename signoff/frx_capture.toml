# ----------------------------------------------------------------------------
# frx_capture.toml : power and IR drop of frx in scan capture
# ----------------------------------------------------------------------------

include = ["signoff/frx.toml"]

# ---------------------------------------------------------------- power
# Traffic on the test clock with scan_en low, the whole run
[power]
mode     = "capture"
workload = "test=testmode"
