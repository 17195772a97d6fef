# ----------------------------------------------------------------------------
# frx_eco.toml : sign-off configuration of release 1.3.1
# ----------------------------------------------------------------------------

include = ["signoff/frx.limits.toml", "signoff/frx_power.toml", "signoff/frx_common.toml"]
design  = "eco/design.json"

[vars]
layout = "build/eco/flow/final/frx.def"

[files]
synth = "build/eco/flow/frx_synth.v"
def   = "$layout"
gds   = "build/eco/flow/final/frx.gds"

# ---------------------------------------------------------------- frozen
# Release 1.3's final DEF is the base. Its digest is checked before the
# change (eco/base.sha256), so this start is release 1.3 to the byte. The
# change is routed on M1 to M4 (M1 for pin access only), so V4 and every
# layer above stay as they were.
[frozen]
start  = "build/flow/final/frx.def"
keep   = ["pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.3.1 changes metal only: spare cells placed in release 1.3 are wired in on the lower layers, and every cell, pin, clock net and upper layer stays as it was"

# ---------------------------------------------------------------- goals
# No cell of release 1.3 is added, removed, resized or moved.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
