# ==============================================================================
# zconv_eco1.toml : sign-off configuration of release 1.1
# ==============================================================================
include = ["signoff/zconv.limits.toml", "signoff/zconv_power.toml", "signoff/zconv_block.toml", "signoff/zconv_modes.toml"]
design  = "eco/zconv_eco1.json"

# The equivalence reference is a new synthesis of the patched RTL. The layout
# is the released one with the change made in place.
[files]
synth = "build/eco1/synth/zconv.v"
def   = "build/eco1/final.def"
gds   = "build/eco1/final.gds"

# ------------------------------------------------------------------------------
# Frozen
# ------------------------------------------------------------------------------
# The netlist and the logic change by the new flags, status bits and
# register port terms. The clock tree gains the six new registers as sinks
# on existing leaf nets, and the scan chains take them in.
[frozen]
start  = "build/zconv/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "an ECO on the released layout: the netlist and logic change by the new flags and their read and clear paths, and the clock tree gains the new registers as sinks on existing leaf nets; ports, pins, outline and every released cell's place stay"
