# ------------------------------------------------------------------------------
# dse_1597.toml
# Sign-off configuration of the 1597.44 MHz grade
# ------------------------------------------------------------------------------

# The grade's design description is the delivered design's with clk at the
# grade's period (make grade-source). It includes the grade's limits alone,
# since the standard grade's clk row would bind first.
name    = "dse_1597"
include = ["signoff/dse_1597.limits.toml", "signoff/dse_block.toml"]
design  = "build/grade/design.json"

[vars]
layout = "build/grade/layout/6_final.def"

# files.synth is the synthesized netlist of the patched copy, as for the
# standard grade.
[files]
synth = "build/eco/synth/dse.v"
def   = "$layout"
gds   = "build/grade/layout/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func_1597.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Frozen table
# ------------------------------------------------------------------------------

# The grade is a new layout of the delivered design's netlist, made by the
# frozen flow at the grade's constraints from the same floorplan script. Two
# ECO attempts on the delivered layout, a threshold-voltage swap and then
# sizing, left kern_ready paths short, so no cell or wire of that layout is
# kept. The grade keeps its outline, pins and pin order.
[frozen]
start  = "build/eco/flow/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "The 1597.44 MHz grade is a new layout of the delivered design's netlist at the grade's constraints. A threshold-voltage swap and then sizing on the delivered layout left the kern_ready paths short, so the placement and wiring are new. Ports, pins, pin order and outline are those of the delivered design, release 1.2."

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The grade's timing models and constraints are its own. Its abstract must
# equal the delivered design's, which is the one kept.
[[rebuilt]]
committed = "views/1597/dse_slow.lib"
built     = "build/grade/layout/views/dse_slow.lib"

[[rebuilt]]
committed = "views/1597/dse_fast.lib"
built     = "build/grade/layout/views/dse_fast.lib"

[[rebuilt]]
committed = "views/1597/dse_func.sdc"
built     = "build/grade/layout/views/dse_func.sdc"

[[rebuilt]]
committed = "views/1597/dse_shift.sdc"
built     = "build/grade/layout/views/dse_shift.sdc"

[[rebuilt]]
committed = "views/dse.lef"
built     = "build/grade/layout/views/dse.lef"
