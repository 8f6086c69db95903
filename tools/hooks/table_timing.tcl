# ------------------------------------------------------------------------------
# table_timing.tcl
# Gate inputs timed one at a time
# ------------------------------------------------------------------------------

# Sourced by the grade's steps after the constraints and parasitics. laypnr
# times the inputs of a gate as switching together by default, which read the
# start of the 1597.44 MHz grade 20 ps slower than the sign-off timer's tables
# (-44.0 against -24.5 ps). With this the two agreed within 0.1 ps on the
# sign-off parasitics.
set_joint_inputs 0
