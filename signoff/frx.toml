# ----------------------------------------------------------------------------
# frx.toml : sign-off configuration of the frx block
# ----------------------------------------------------------------------------

include = ["signoff/frx.limits.toml", "signoff/frx_power.toml", "signoff/frx_common.toml"]
design  = "design.json"

# The ECO stage times the filled layout before it has final views.
[vars]
layout = "build/flow/final/frx.def"

[files]
synth = "build/synth/frx.v"
def   = "$layout"
gds   = "build/flow/final/frx.gds"
