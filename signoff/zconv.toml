# ==============================================================================
# zconv.toml : sign-off configuration of the zconv block
# ==============================================================================
include = ["signoff/zconv.limits.toml", "signoff/zconv_power.toml", "signoff/zconv_block.toml", "signoff/zconv_modes.toml"]
design  = "design.json"

[files]
synth = "build/zconv/synth/zconv.v"
def   = "build/zconv/final.def"
gds   = "build/zconv/final.gds"
