# ==============================================================================
# zconv_3.toml : sign-off configuration of release 3.0
# ==============================================================================
include = ["signoff/zconv.limits.toml", "signoff/zconv_power.toml", "signoff/zconv_block.toml",
           "signoff/zconv_3_modes.toml", "signoff/zconv_2_verify.toml", "signoff/zconv_3_verify.toml"]
design  = "design_3.json"

[files]
synth = "build/r3/synth/zconv.v"
def   = "build/r3/final.def"
gds   = "build/r3/final.gds"

# ------------------------------------------------------------------------------
# Frozen
# ------------------------------------------------------------------------------
# A new layout of the 2.0 RTL at the faster clock, in the boundary of 1.3.
[frozen]
start  = "flow/zconv/zconv_1.3_pins.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.0 is a new layout of the release 2.0 RTL closed at 1.35168 GHz; its ports, pins, pin order and outline must be those of release 1.3"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# The 2.0 bound of 82.0 mW less the fixed macro allowance (14.0 mW) and
# leakage (0.90 mW) leaves 67.1 mW of switching. Scaled with the clock by 1.1
# and with those two added back, the energy per beat stays that of 2.0.
[[goal]]
figure = "power_mw"
max    = 88.7
