# ------------------------------------------------------------------------------
# dse.toml
# Sign-off configuration of the frozen estimator block
# ------------------------------------------------------------------------------

# The frozen design is release 1.0, built from the checkout. The delivered
# design, with the selection-hold ECO, is signed off by dse_hold.toml.
include = ["signoff/dse.limits.toml", "signoff/dse_modes.toml", "signoff/dse_block.toml"]
design  = "design.json"

[vars]
layout = "build/flow/6_final.def"

[files]
synth = "build/synth/dse.v"
def   = "$layout"
gds   = "build/flow/6_final.gds"
