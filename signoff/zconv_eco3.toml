# ==============================================================================
# zconv_eco3.toml : sign-off configuration of release 1.3
# ==============================================================================
include = ["signoff/zconv.limits.toml", "signoff/zconv_power.toml", "signoff/zconv_block.toml", "signoff/zconv_modes.toml"]
design  = "eco/zconv_eco3.json"

# The equivalence reference is the synthesis of the 1.3 RTL. The layout is
# that of 1.2 with spare cells rewired in the metal layers.
[files]
synth = "build/eco3/synth/zconv.v"
def   = "build/eco3/final.def"
gds   = "build/eco3/final.gds"

# The mutant draw misses the saturation flags of 1.3, so two faults in them
# must fail the run that holds the rounding cases
[[fault]]
patch = "tests/cases/clip_exact_high.patch"
build = "make eco3-src"
fails = "bench:run/test=flag_events,seed=1"

[[fault]]
patch = "tests/cases/clip_word_lost.patch"
build = "make eco3-src"
fails = "bench:run/test=flag_events,seed=1"

# ------------------------------------------------------------------------------
# Frozen
# ------------------------------------------------------------------------------
# A metal-only change: the base layers and every cell place are those of
# 1.2, and the layers that the change does not route on keep their wires and
# vias. The change is routed on M2 to M4 with vias V1 to V3. Each V1 via
# draws its pad on M1, so M1 changes too, and M5 to M9 with V4 to V8 stay.
[frozen]
start  = "build/eco2/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "placement"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
except = ["spare_c21_flop_0", "spare_c21_flop_1", "spare_c22_flop_0", "spare_c22_flop_1"]
reason = "the four spare flip-flops that become the out_sat registers take the names that the 1.3 synthesis gives them, so that the equivalence proof pairs them; each keeps its master, place and orientation, which the 1.3 layout stage compares and fails on otherwise. The netlist, logic and clock tree change by the rewiring of the change itself"
