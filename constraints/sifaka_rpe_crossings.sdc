# ============================================================================
# sifaka_rpe_crossings.sdc : asynchronous inputs and clock domain crossings
# ============================================================================

# Bound of every crossing and asynchronous input: one core clock period, less
# than the two-flop synchronizer delay of the handshake that qualifies the
# held data in either direction.
set crossing_bound 7.14

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and apb_presetn are asynchronous and enter the first stage of their
# reset synchronizer (in test mode, every flop of the domain directly). Each
# counts from its pin, and the bound below takes the place of a port budget.
set_input_delay 0.0 -clock clk      [get_ports rst_n]
set_input_delay 0.0 -clock apb_pclk [get_ports apb_presetn]

# Asynchronous resets: bounded from the pin instead of timed to a clock
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
# Asynchronous resets: no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# ----------------------------------------------------------------------------
# Handshake crossings
# ----------------------------------------------------------------------------

# Receiving registers: the first stage of every two-flop synchronizer, and the
# held data that a synchronized request or acknowledge qualifies. Into the
# core these are the settings set, the list acknowledge with its clear mask,
# and the status word whose multiplexer the APB-side address selects. Into
# the APB domain they are the read data and error registers, which sample the
# status word and its valid flag once the status acknowledge is synchronized.
# Only their data pins are named, so that the reset and scan paths of the
# same registers stay timed in their own clock.
set sync_first_stages [get_pins u_cdc.u_*_sync.stage1_q*/D]
set core_held_data    [get_pins {u_cdc.set_pending_q*/D u_cdc.lists_acked_q*/D u_cdc.flag_q*/D u_cdc.st_data_q*/D}]
set apb_held_data     [get_pins {u_apb_regs.prdata_q*/D u_apb_regs.pslverr_q*/D}]

# APB clock to core clock: asynchronous handshake, bounded instead of timed
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_clocks apb_pclk] -to [concat $sync_first_stages $core_held_data]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks apb_pclk] -to [concat $sync_first_stages $core_held_data]

# Core clock to APB clock: asynchronous handshake, bounded instead of timed
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_clocks clk] -to [concat $sync_first_stages $apb_held_data]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [concat $sync_first_stages $apb_held_data]
