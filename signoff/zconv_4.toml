# ==============================================================================
# zconv_4.toml : sign-off configuration of release 4.0
# ==============================================================================
include = ["signoff/zconv.limits.toml", "signoff/zconv_4_power.toml", "signoff/zconv_block.toml",
           "signoff/zconv_modes.toml", "signoff/zconv_2_verify.toml", "signoff/zconv_3_verify.toml"]
design  = "design_2.json"

# The layout folder, which a case run can point at a copy (-D layout=...)
[vars]
layout = "build/r4"

[files]
synth = "$layout/synth/zconv.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ------------------------------------------------------------------------------
# Frozen
# ------------------------------------------------------------------------------
# The ports and the order of the pins along each edge are those of 1.3, but
# the outline and the pin shapes' places are new.
[frozen]
start  = "flow/zconv/zconv_1.3_pins.def"
keep   = ["ports", "pin_order"]
reason = "release 4.0 is a new layout of the release 2.0 RTL in a smaller L around the unchanged notch; it keeps the ports and the pin order of release 1.3, while its outline and pin places are new, each pin moved with its edge"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------
# Eight copies stand on the chip, so the box is cut by 11% from the 52,998
# um2 of 2.0 with the notch of 1.0 to 3.0 kept.
[[goal]]
figure = "die_area_um2"
max    = 47000.0

# The power of 2.0 at the workload (75.69 mW, run r31) plus 1%
[[goal]]
figure = "power_mw"
max    = 76.4
