# Registers whose next state changes in release 1.1
u_selector.pair_time[*
u_selector.pair_freq[*
u_selector.previous_entry[*
u_selector.previous_valid*
u_config.cfg_hold*
