# ==============================================================================
# unmatched_pin.sdc : a crossing bound on a synchronizer that does not exist
# ==============================================================================
# Unrelated clocks: no hold check into the synchronizer.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_pins {u_regs.u_sync_missing.stage1_q*/D}]
