# ==============================================================================
# zconv_3_verify.toml : register write bench and its fault of release 3.0
# ==============================================================================
# Included by the sign-off configuration of release 3.0 beside that of 2.0,
# whose RTL 3.0 uses. The patch applies to rtl2/, so the build only makes the
# locked 1.3 bench sources.

# ------------------------------------------------------------------------------
# Faults from the second mutant draw
# ------------------------------------------------------------------------------
# Mutant 104 of --seed 2. The resend index follows every transfer, so a host
# write in the middle of the resend moves it past the settings still to come
# and the core runs with their reset values.
[[fault]]
patch   = "tests/cases/mut2_resend_step.patch"
build   = "make eco3-src"
command = "make mutant-bench-2.0"
says    = "after writes of TAPS over the resend"

# ------------------------------------------------------------------------------
# Register write bench
# ------------------------------------------------------------------------------
# Writes of TAPS at power-up, and flag clears after a core reset in traffic,
# go on back to back while the core clears memory and takes its settings.
[[extra_bench]]
top       = "zconv_mutant_tb"
files     = ["build/eco3/src/model/zconv_model_pkg.sv", "tests/zconv_mutant_tb.sv"]
timescale = "1ns/1ps"
plusargs  = [
    "+test=resend_taps +seed=1",
    "+test=resend_taps +seed=2",
    "+test=resend_clear +seed=1",
    "+test=resend_clear +seed=2",
]
