# ==============================================================================
# clock.tcl : zconv clock trees and repair after them
# ==============================================================================
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_LIB)/flow.tcl

load_stage place
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use
set_wire_rc -clock -layer $clock_wire_layer

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Port budgets and repair
# ------------------------------------------------------------------------------
# The budgets now count from the mean arrival at the port registers, so the
# constraints are read again once the tree stands.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $max_displacement
check_placement -verbose

# ------------------------------------------------------------------------------
# Checks and save
# ------------------------------------------------------------------------------
check_supply_pins
check_constrained $results_dir/reports/clock_unconstrained.rpt
report_clock_skew
report_worst_slack -max
report_worst_slack -min

save_stage clock
