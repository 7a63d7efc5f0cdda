# ==============================================================================
# zconv_2.toml : sign-off configuration of release 2.0
# ==============================================================================
include = ["signoff/zconv.limits.toml", "signoff/zconv_power.toml", "signoff/zconv_block.toml", "signoff/zconv_modes.toml",
           "signoff/zconv_2_verify.toml"]
design  = "design_2.json"

[files]
synth = "build/r2/synth/zconv.v"
def   = "build/r2/final.def"
gds   = "build/r2/final.gds"

# ------------------------------------------------------------------------------
# Frozen
# ------------------------------------------------------------------------------
# A new layout of the whole block, so only its boundary is held. The start
# is the outline, rows, macros and pins of the 1.3 final DEF, committed with
# its generator, so no 1.3 layout needs to be built beside 2.0.
[frozen]
start  = "flow/zconv/zconv_1.3_pins.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 is a new layout of the clock-gated RTL, with new synthesis, placement, clock tree and routing on every mask; its ports, pins, pin order and outline must be those of release 1.3"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# Release 2.0 is made to cut the power at the workload by a fifth, from the
# 102.71 mW of release 1.3 (run r26), over the same run and window.
[[goal]]
figure = "power_mw"
max    = 82.0

