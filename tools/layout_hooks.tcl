# ==============================================================================
# layout_hooks.tcl : router options and messages in the zconv flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The tree builder spends skew on timing unless -max_skew bounds it.
set clock_tree_options [list -max_skew $clock_max_skew]

# ------------------------------------------------------------------------------
# Constraint messages
# ------------------------------------------------------------------------------
# Warnings that a reading of the constraints may print without stopping the
# stage. STA-1556 notes that a mode is timed at several corners, and STA-1122
# that the kit's FF RVT view lacks some XOR and XNOR arcs of its SS view.
set passed_sdc_messages {*STA-1556* *STA-1122*}

# On a second reading of the shift constraints, STA-9738 tells that scan_en's
# clk delay replaces both delays of the first reading. The next line of the
# file adds the cfg_clk delay back.
set passed_second_sdc_messages {{*STA-9738*first at scan_en.}}

# ------------------------------------------------------------------------------
# ECO hold repair
# ------------------------------------------------------------------------------
# Without -hold_missed_only the router pads every endpoint within about 2 ps
# of the margin as well: 1,511 buffers on the routed layout, against 52 for
# the 51 endpoints below it.
set eco_hold_options {-hold_missed_only}
