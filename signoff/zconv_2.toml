# ==============================================================================
# zconv_2.toml : sign-off configuration of release 2.0
# ==============================================================================
include = ["signoff/zconv.limits.toml", "signoff/zconv_power.toml", "signoff/zconv_block.toml"]
design  = "design_2.json"

[files]
synth = "build/r2/synth/zconv.v"
def   = "build/r2/final.def"
gds   = "build/r2/final.gds"
