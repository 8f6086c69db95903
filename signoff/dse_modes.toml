# ------------------------------------------------------------------------------
# dse_modes.toml
# Modes of the 1474.56 MHz standard grade
# ------------------------------------------------------------------------------
# Included by the configurations of the frozen design and of the ECO.

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
