# Selection-hold registers whose next state changes in release 1.1
u_selector.pair_time[*
u_selector.pair_freq[*
u_selector.previous_entry[*
u_selector.previous_valid*
u_config.cfg_hold*

# Loader registers whose next state changes with the loader mend, and its new
# registers. Those marked gate keep their start gates with new enables.
u_loader.busy*
u_loader.current_valid*
u_loader.current_pair[*     gate
u_loader.pending_valid*
u_loader.pending_pair[*     gate
u_loader.set_overrun*
u_loader.last_taken*
u_loader.beat_held*
u_loader.read_active*
u_loader.read_ahead*
u_loader.time_phase*
u_loader.beat_index[*
u_loader.ahead_issued[*
u_loader.outstanding[*
u_loader.sram_enable[*
u_loader.sram_write[*
u_loader.sram_address[*     gate
u_loader.kernel_write_done*
u_loader.pin_valid*
u_loader.pin_ahead*
u_loader.pin_select[*       gate
u_loader.pin_first*         gate
u_loader.pin_last*          gate
u_loader.macro_valid*
u_loader.macro_ahead*
u_loader.read_valid*
u_loader.fifo_head[*
u_loader.fifo_tail[*
u_loader.fifo_count[*
u_loader.fifo_ahead[*
u_loader.kern_valid*
u_loader.kern_first*
u_loader.kern_last*
