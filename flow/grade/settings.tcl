# ------------------------------------------------------------------------------
# settings.tcl
# Settings of the 1597.44 MHz grade's ECO
# ------------------------------------------------------------------------------
# Margins and slacks in ps.

# ------------------------------------------------------------------------------
# Start
# ------------------------------------------------------------------------------

# The grade starts from the routed database of the delivered design and times
# it on that design's extracted parasitics. A threshold-voltage swap moves no
# wire, so they stay valid through the first attempt.
set grade_start_odb        build/eco/flow/6_final.odb
set grade_start_spef       build/eco/flow/6_final.spef

# Slack histogram of the start, in bins of this width from the low edge up
set histogram_low          -30
set histogram_width        5
set histogram_bins         14

# ------------------------------------------------------------------------------
# Threshold-voltage swap
# ------------------------------------------------------------------------------

# Setup is closed to the margin at the slow corner. Hold keeps the ECO's 2 ps
# margin at both corners and in both modes after every batch.
set swap_setup_margin      0
set swap_hold_margin       2

# Cells of the failing paths are taken by score, at most this many a batch.
# The batches stop when no path fails, or when a batch finds no cell left.
set swap_batch_cells       400
set swap_batch_limit       40

# Paths looked at for each failing endpoint, and for each hold endpoint below
# the margin
set swap_setup_paths       1
set swap_hold_paths        10

# Cells that never change flavour: clock gates, the clock tree, the reset
# synchronizers and every cell without an SLVT twin
set swap_kept_masters      {^(ICG|TAP|FILLER|DECAP|fakeram)}
set swap_kept_cells        {^(clkbuf_|clkload|u_core_reset\.|u_ring_reset\.)}
set swap_from_suffix       _ASAP7_75t_L
set swap_to_suffix         _ASAP7_75t_SL

# A swapped cell goes back to LVT when the slack through it, less this much,
# still meets the setup margin, and stays back if it then does.
set recover_slack          8

# The specification's limit on SLVT cells, in percent of the standard cells
set slvt_share_limit       32.0

# Fill and decap cells beside a swapped cell take its flavour.
set fill_masters           {^(FILLER|DECAP)}

# ------------------------------------------------------------------------------
# Sizing
# ------------------------------------------------------------------------------

# Cells of the paths that still fail may change size. A larger cell that does
# not fit where it stands moves to free sites at most this far (um), and the
# nets on every changed cell are routed again.
set size_setup_margin      0
set size_paths             3
set size_max_move          5
