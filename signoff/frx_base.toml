# ----------------------------------------------------------------------------
# frx_base.toml : rebuilt release 1.3 against a reference final DEF
# ----------------------------------------------------------------------------

include = ["signoff/frx.toml"]

# The reference is release 1.3's final DEF from another build, given as
# -D reference=PATH. Only the frozen check is run with this file.
[vars]
reference = "build/flow/final/frx.def"

[frozen]
start  = "$reference"
keep   = ["placement", "base_layers"]
reason = "a metal-only change must start from release 1.3's placement and base layers"
