# ------------------------------------------------------------------------------
# dse_lp.toml
# Sign-off configuration of the SRAM clock gating ECO
# ------------------------------------------------------------------------------

# The gated design's description names the gated copy's files (make
# lp-source). Its frozen table is generated (make lp-frozen-update).
name    = "dse_lp"
include = ["signoff/dse_lp.limits.toml", "signoff/dse_modes.toml", "signoff/dse_block.toml", "signoff/dse_lp_frozen.toml"]
design  = "build/lp/design.json"

[vars]
layout = "build/lp/flow/6_final.def"

# files.synth is the synthesized netlist of the gated copy, which the ECO took
# its gates from.
[files]
synth = "build/lp/synth/dse.v"
def   = "$layout"
gds   = "build/lp/flow/6_final.gds"

# ------------------------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------------------------

# Every cell of the delivered layout keeps its master and place, apart from
# the replaced buffers that the frozen table lists.
[[goal]]
figure = "cells_moved"
max    = 0

# Regression bounds on this ECO, at twice the figures of its first routed
# sign-off check (no cell resized, 22 added, 11 removed, 57 nets rerouted).
# They catch a flow change that spreads the ECO, and are not limits of the
# specification.
[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_added"
max    = 44

[[goal]]
figure = "cells_removed"
max    = 22

[[goal]]
figure = "nets_rerouted"
max    = 114

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The timing models and the mode constraints of the gated design are its own,
# because their port budgets name the register nearest its own mean clock
# arrival. Its abstract must equal the delivered design's, which is kept.
[[rebuilt]]
committed = "views/lp/dse_slow.lib"
built     = "build/lp/flow/views/dse_slow.lib"

[[rebuilt]]
committed = "views/lp/dse_fast.lib"
built     = "build/lp/flow/views/dse_fast.lib"

[[rebuilt]]
committed = "views/lp/dse_shift.sdc"
built     = "build/lp/flow/views/dse_shift.sdc"

[[rebuilt]]
committed = "views/dse.lef"
built     = "build/lp/flow/views/dse.lef"

[[rebuilt]]
committed = "views/lp/dse_func.sdc"
built     = "build/lp/flow/views/dse_func.sdc"

[[rebuilt]]
committed = "signoff/dse_lp_frozen.toml"
built     = "build/lp/flow/dse_lp_frozen.toml"
