# ------------------------------------------------------------------------------
# settings.tcl
# Settings of the selection-hold ECO
# ------------------------------------------------------------------------------

# Start registers beside which the new registers are placed, and whose clock
# and scan enable nets they join. The previous entry shares the pair
# registers' clock gates, the valid and hold bits the free clock.
set eco_anchors {
    u_selector.previous_entry[0]$_DFF_P_  u_selector.pair_time[0]$_DFFE_PP_
    u_selector.previous_entry[1]$_DFF_P_  u_selector.pair_time[1]$_DFFE_PP_
    u_selector.previous_entry[2]$_DFF_P_  u_selector.pair_time[2]$_DFFE_PP_
    u_selector.previous_entry[3]$_DFF_P_  u_selector.pair_time[3]$_DFFE_PP_
    u_selector.previous_entry[4]$_DFF_P_  u_selector.pair_freq[0]$_DFFE_PP_
    u_selector.previous_entry[5]$_DFF_P_  u_selector.pair_freq[1]$_DFFE_PP_
    u_selector.previous_entry[6]$_DFF_P_  u_selector.pair_freq[2]$_DFFE_PP_
    u_selector.previous_entry[7]$_DFF_P_  u_selector.pair_freq[3]$_DFFE_PP_
    u_selector.previous_valid$_DFFE_PP_   u_selector.pair_valid$_DFF_P_
    u_config.cfg_hold$_DFFE_PP_           u_config.cfg_enable$_DFFE_PP_
}

# Hold margin in ps for the new logic on placement estimates. Routing took
# about 2 ps of the margin of the new scan links in the first ECO run.
set eco_new_hold_margin    10

# Cells that the sweep of dead gates never removes
set eco_kept_masters       {^(DFF|SDF|DLL|ICG|TAP|FILLER|DECAP|fakeram)}
