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
# The ports and the order of the pins along each edge are those of 1.3. The
# pin places come from the committed 4.0 pin plan, as in 4.0.
[frozen]
start  = "flow/zconv/zconv_1.3_pins.def"
keep   = ["ports", "pin_order"]
reason = "release 4.1 is a new layout of the release 4.0 RTL with the register file repaired, in the outline and pin plan of release 4.0; it keeps the ports and the pin order of release 1.3"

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
