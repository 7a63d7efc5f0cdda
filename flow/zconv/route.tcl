# ==============================================================================
# route.tcl : zconv detailed routing and fill
# ==============================================================================
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_LIB)/flow.tcl

set ::clock_tree_built 1
load_timed_stage groute
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
set_thread_count $route_threads
detailed_route -output_drc $results_dir/reports/route_drc.rpt -verbose 1

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Checks and save
# ------------------------------------------------------------------------------
check_supply_pins
check_antennas
set markers [route_markers $results_dir/reports/route_drc.rpt]
puts "router markers: $markers"
save_stage route
if {$markers} { flow_fail "$markers router markers remain" }
