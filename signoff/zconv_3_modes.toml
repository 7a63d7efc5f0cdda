# ==============================================================================
# zconv_3_modes.toml : modes of release 3.0 at 1.35168 GHz
# ==============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/zconv_3_func.sdc", "constraints/zconv_3_common.sdc"]

# Shift runs at 5 ns as before, so the shift file is that of 2.0.
[[mode]]
name = "shift"
sdc  = ["constraints/zconv_shift.sdc", "constraints/zconv_3_common.sdc"]
