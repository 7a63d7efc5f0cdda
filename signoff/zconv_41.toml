# ==============================================================================
# zconv_41.toml : sign-off configuration of release 4.1
# ==============================================================================
include = ["signoff/zconv.limits.toml", "signoff/zconv_4_power.toml", "signoff/zconv_block.toml",
           "signoff/zconv_modes.toml", "signoff/zconv_41_verify.toml"]
design  = "design_41.json"

# The layout folder, which a case run can point at a copy (-D layout=...)
[vars]
layout = "build/r41"

[files]
synth = "$layout/synth/zconv.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ------------------------------------------------------------------------------
# Frozen
# ------------------------------------------------------------------------------
# Release 4.1 is a drop-in for 4.0, so its boundary is held to the 4.0 pin
# plan, which keeps the ports and pin order of 1.3.
[frozen]
start  = "flow/zconv/zconv_4.0_pins.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 4.1 is a new layout of the release 4.0 RTL with the register file repaired; its ports, pins, pin order and outline must be those of release 4.0"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------
# The goals of 4.0: its box, and the power of 2.0 at the workload plus 1%
[[goal]]
figure = "die_area_um2"
max    = 47000.0

[[goal]]
figure = "power_mw"
max    = 76.4
