# ==============================================================================
# zconv_modes.toml : modes of releases 1.0 to 2.0 at 1.2288 GHz
# ==============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/zconv_func.sdc", "constraints/zconv_common.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/zconv_shift.sdc", "constraints/zconv_common.sdc"]
