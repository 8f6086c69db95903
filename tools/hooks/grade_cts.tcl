# ------------------------------------------------------------------------------
# grade_cts.tcl
# The grade's clock trees, built again with gate inputs timed one at a time
# ------------------------------------------------------------------------------

# Sourced by the frozen clock tree stage of the grade's layout right after its
# clock_tree_synthesis, which ran under laypnr's default timing of gate inputs
# as switching together. The hook sets the timing that sign-off uses
# (table_timing.tcl) and builds the trees again with the stage's own options;
# clock_tree_synthesis replaces the trees that stand. Everything after the hook
# (SRAM clocks, the shift clock balance and timing repair) then works on the
# new trees.
source $::env(PNR_HOOK_TIMING)
clock_tree_synthesis -max_skew $clock_max_skew
