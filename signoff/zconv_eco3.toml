# ==============================================================================
# zconv_eco3.toml : sign-off configuration of release 1.3
# ==============================================================================
include = ["signoff/zconv.limits.toml", "signoff/zconv_power.toml", "signoff/zconv_block.toml"]
design  = "eco/zconv_eco3.json"

# The equivalence reference is the synthesis of the 1.3 RTL. The layout is
# that of 1.2 with spare cells rewired in the metal layers.
[files]
synth = "build/eco3/synth/zconv.v"
def   = "build/eco3/final.def"
gds   = "build/eco3/final.gds"
