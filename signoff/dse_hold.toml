# ------------------------------------------------------------------------------
# dse_hold.toml
# Sign-off configuration of the selection-hold ECO
# ------------------------------------------------------------------------------

# The ECO's design description names the patched copy's files (make
# eco-source). Its frozen table is generated (make frozen-update).
name    = "dse_hold"
include = ["signoff/dse.limits.toml", "signoff/dse_modes.toml", "signoff/dse_block.toml", "signoff/dse_hold_frozen.toml"]
design  = "build/eco/design.json"

[vars]
layout = "build/eco/flow/6_final.def"

# files.synth is the synthesized netlist of the patched copy, which the ECO
# copied its cones from.
[files]
synth = "build/eco/synth/dse.v"
def   = "$layout"
gds   = "build/eco/flow/6_final.gds"

# ------------------------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------------------------

# Every cell of the frozen layout keeps its master and place, apart from the
# removed cone cells that the frozen table lists.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Regression bounds on this ECO, at twice the figures of its first routed run
# with the loader mend (736 cells added, 1,781 nets rerouted). They catch a
# flow change that spreads the ECO, and are not limits of the specification.
[[goal]]
figure = "cells_added"
max    = 1472

[[goal]]
figure = "nets_rerouted"
max    = 3562

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The committed views are the ECO's, as make eco-views builds them.
[[rebuilt]]
committed = "views/dse.lef"
built     = "build/eco/flow/views/dse.lef"

[[rebuilt]]
committed = "views/dse_slow.lib"
built     = "build/eco/flow/views/dse_slow.lib"

[[rebuilt]]
committed = "views/dse_fast.lib"
built     = "build/eco/flow/views/dse_fast.lib"

[[rebuilt]]
committed = "views/dse_func.sdc"
built     = "build/eco/flow/views/dse_func.sdc"

[[rebuilt]]
committed = "views/dse_shift.sdc"
built     = "build/eco/flow/views/dse_shift.sdc"

[[rebuilt]]
committed = "signoff/dse_hold_frozen.toml"
built     = "build/eco/flow/dse_hold_frozen.toml"
