# ------------------------------------------------------------------------------
# settings.tcl
# Settings of the delivered design's ECO
# ------------------------------------------------------------------------------

# Start registers beside which the new registers are placed, and whose clock
# and scan enable nets they join. The previous entry shares the pair
# registers' clock gates, the valid and hold bits and the new loader registers
# the free clock.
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
    u_loader.ahead_issued[0]$_DFFE_PP_    u_loader.outstanding[0]$_DFF_P_
    u_loader.ahead_issued[1]$_DFFE_PP_    u_loader.outstanding[1]$_DFF_P_
    u_loader.ahead_issued[2]$_DFFE_PP_    u_loader.outstanding[2]$_DFF_P_
    u_loader.fifo_ahead[0]$_DFF_P_        u_loader.fifo_count[0]$_DFF_P_
    u_loader.fifo_ahead[1]$_DFF_P_        u_loader.fifo_count[1]$_DFF_P_
    u_loader.fifo_ahead[2]$_DFF_P_        u_loader.fifo_count[2]$_DFF_P_
    u_loader.last_taken$_SDFF_PP0_        u_loader.kern_last$_DFF_P_
    u_loader.beat_held$_DFF_P_            u_loader.popped$_SDFF_PP0_
    u_loader.macro_ahead$_DFF_P_          u_loader.macro_valid$_DFF_P_
    u_loader.pin_ahead$_DFF_P_            u_loader.pin_valid$_DFF_P_
    u_loader.read_ahead_beat$_DFF_P_      u_loader.read_valid$_DFF_P_
    u_loader.read_active$_DFFE_PP_        u_loader.busy$_DFFE_PP_
    u_loader.read_ahead$_DFF_P_           u_loader.time_phase$_DFFE_PP_
}

# Hold margin in ps for the new logic on placement estimates. Routing took
# about 2 ps of the margin of the new scan links in the first ECO run.
set eco_new_hold_margin    10

# Cells that the sweep of dead gates never removes
set eco_kept_masters       {^(DFF|SDF|DLL|ICG|TAP|FILLER|DECAP|fakeram)}
