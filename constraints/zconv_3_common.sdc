# ==============================================================================
# zconv_3_common.sdc : release 3.0 derates, resets and crossings
# ==============================================================================
# Read after the mode file, which creates the clocks. Every signal that
# crosses between clk and cfg_clk is a level that stays put for many cycles of
# the receiving clock: a reset state, a handshake request or acknowledge, or
# data held until the acknowledge returns. One core period, counted without
# clock latency, keeps each such wire short in both modes. It is the period of
# clk in zconv_3_func.sdc, also in shift mode, where clk runs at 5 ns.
set core_period 739.8

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical Liberty view only, so they carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# rst_n is asynchronous at the pin and enters a two-stage synchronizer on clk.
# The bound keeps the pin near its first stage.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock at the pin, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n is asynchronous at the pin and enters a two-stage synchronizer on
# cfg_clk. The bound keeps the pin near its first stage.
set_max_delay $core_period -ignore_clock_latency -from [get_ports cfg_rst_n]
# cfg_rst_n has no clock at the pin, so it has no hold check.
set_false_path -hold -from [get_ports cfg_rst_n]

# ------------------------------------------------------------------------------
# Reset state, cfg_clk to clk and back
# ------------------------------------------------------------------------------
set cfg_down_sync   [get_pins {u_regs.u_sync_cfg_down.stage1_q*/D}]
set core_down_sync  [get_pins {u_regs.u_sync_core_down.stage1_q*/D u_regs.u_sync_configured.stage1_q*/D}]

# The register file's reset level enters a two-stage synchronizer on clk.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to $cfg_down_sync
# Unrelated clocks: no hold check into the synchronizer.
set_false_path -hold -from [get_clocks cfg_clk] -to $cfg_down_sync

# The core's down and configured levels enter two-stage synchronizers on cfg_clk.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $core_down_sync
# Unrelated clocks: no hold check into the synchronizers.
set_false_path -hold -from [get_clocks clk] -to $core_down_sync

# ------------------------------------------------------------------------------
# Register write handshake, cfg_clk to clk and back
# ------------------------------------------------------------------------------
set write_request_sync [get_pins {u_regs.u_sync_wr_req.stage1_q*/D}]
set write_ack_sync     [get_pins {u_regs.u_sync_wr_ack.stage1_q*/D}]
set write_data_copy    [get_pins {u_regs.freq_index_q*/D u_regs.freq_value_q*/D}]

# The request level from cfg_clk enters a two-stage synchronizer on clk.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to $write_request_sync
# Unrelated clocks: no hold check into the synchronizer.
set_false_path -hold -from [get_clocks cfg_clk] -to $write_request_sync

# The acknowledge level from clk enters a two-stage synchronizer on cfg_clk.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $write_ack_sync
# Unrelated clocks: no hold check into the synchronizer.
set_false_path -hold -from [get_clocks clk] -to $write_ack_sync

# The index and value held on cfg_clk are copied on clk only after the
# synchronized request has risen, and stay unchanged until the acknowledge
# returns.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to $write_data_copy
# Held data: the copy is enabled only while its source is stable.
set_false_path -hold -from [get_clocks cfg_clk] -to $write_data_copy

# ------------------------------------------------------------------------------
# Status handshake, clk to cfg_clk and back
# ------------------------------------------------------------------------------
set status_request_sync [get_pins {u_regs.u_sync_st_req.stage1_q*/D}]
set status_ack_sync     [get_pins {u_regs.u_sync_st_ack.stage1_q*/D}]
set status_data_copy    [get_pins {u_regs.st_copy_q*/D}]

# The request level from clk enters a two-stage synchronizer on cfg_clk.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $status_request_sync
# Unrelated clocks: no hold check into the synchronizer.
set_false_path -hold -from [get_clocks clk] -to $status_request_sync

# The acknowledge level from cfg_clk enters a two-stage synchronizer on clk.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to $status_ack_sync
# Unrelated clocks: no hold check into the synchronizer.
set_false_path -hold -from [get_clocks cfg_clk] -to $status_ack_sync

# The status word held on clk is copied on cfg_clk only after the
# synchronized request has risen, and stays unchanged until the acknowledge
# returns.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $status_data_copy
# Held data: the copy is enabled only while its source is stable.
set_false_path -hold -from [get_clocks clk] -to $status_data_copy
