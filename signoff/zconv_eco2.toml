# ==============================================================================
# zconv_eco2.toml : sign-off configuration of release 1.2
# ==============================================================================
include = ["signoff/zconv.limits.toml", "signoff/zconv_power.toml", "signoff/zconv_block.toml", "signoff/zconv_modes.toml"]
design  = "eco/zconv_eco2.json"

# The spare cells carry no function, so the equivalence reference stays the
# synthesis of the 1.1 RTL. The layout is that of 1.1 with the spares added.
[files]
synth = "build/eco1/synth/zconv.v"
def   = "build/eco2/final.def"
gds   = "build/eco2/final.gds"

# ------------------------------------------------------------------------------
# Frozen
# ------------------------------------------------------------------------------
# The netlist and the base layers gain the spare and tie cells and the tie
# nets. The logic check accepts gates that drive nothing, and the clock-tree
# check a tree without new sinks, but both count each spare flip-flop as an
# added register, so the spares are excepted. The flip-flops' clocks are
# tied, and the tree keeps its cells, places and sinks.
[frozen]
start  = "build/eco1/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
except = ["spare_*"]
reason = "spare cells added to the 1.1 layout: the netlist and the base layers gain the spare and tie cells and the tie nets, and the logic and clock-tree checks count the spare flip-flops, whose inputs and clocks are tied and whose outputs are open, as added registers"
