# ==============================================================================
# global_route.tcl : zconv global routing and repair on its wires
# ==============================================================================
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_LIB)/flow.tcl

set ::clock_tree_built 1
load_timed_stage clock
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose \
    -congestion_report_file $results_dir/reports/congestion.rpt
estimate_parasitics -global_routing
report_scene_slacks

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------
global_route -start_incremental
check_repair_clocks groute propagated
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $max_displacement
global_route -end_incremental
check_placement -verbose

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The ASAP7 technology LEF has no antenna rules, so there is nothing to
# repair. The check stays to show that.
check_antennas

# ------------------------------------------------------------------------------
# Checks and save
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
check_supply_pins
report_clock_skew
report_scene_slacks
report_design_area

set overflow [congestion_overflow $results_dir/reports/congestion.rpt]
save_stage groute
if {$overflow > 0} { flow_fail "global route overflows by $overflow" }
foreach scene [sta::scenes] {
    set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    set hold  [expr {1e12 * [sta::worst_slack_scene $scene min]}]
    if {$setup < $route_setup_floor || $hold < $route_hold_floor} {
        flow_fail [format "[$scene name] misses by too much to route in detail: setup %.1f ps, hold %.1f ps" $setup $hold]
    }
}
