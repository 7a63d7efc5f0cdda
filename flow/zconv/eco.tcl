# ==============================================================================
# eco.tcl : zconv timing repair on the routed database
# ==============================================================================
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_LIB)/flow.tcl

source $::env(FLOW_DIR)/eco_lib.tcl

# ------------------------------------------------------------------------------
# Slacks before
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
load_timed_stage route
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use
set_thread_count $route_threads
file mkdir $results_dir/reports

extract_routed
puts "slacks before repair, extracted"
report_scene_slacks
set limits_before [limit_violations]
puts "limit violations before repair: $limits_before"

set misses {}
foreach scene [sta::scenes] {
    set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    set hold  [expr {1e12 * [sta::worst_slack_scene $scene min]}]
    if {$setup < $eco_setup_margin} { lappend misses [format "[$scene name] setup %.1f ps" $setup] }
    if {$hold < $eco_hold_margin}   { lappend misses [format "[$scene name] hold %.1f ps" $hold] }
}
dict for {limit count} $limits_before {
    if {$count} { lappend misses "$count $limit violations" }
}

if {![llength $misses]} {
    puts "eco: every scene keeps the setup margin of $eco_setup_margin ps and the hold margin of\
        $eco_hold_margin ps, and no limit is broken, so nothing is changed"
    save_stage eco
    exit
}
puts "eco: repair for [join $misses {, }]"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Fillers go first, since the new cells need their room.
remove_fillers
set original_places [cell_places]
set original_pins   [net_pins]

foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set changes {}
set places $original_places
check_repair_clocks eco propagated
repair_design
set next [cell_places]
lappend changes design [cell_changes $places $next]
set places $next

repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning
set next [cell_places]
lappend changes setup [cell_changes $places $next]
set places $next

repair_hold_padding
set next [cell_places]
lappend changes hold [cell_changes $places $next]

# ------------------------------------------------------------------------------
# Change list
# ------------------------------------------------------------------------------
set changed_cells [cell_changes $original_places $next]
puts [format "%-6s %-9s %-44s %-40s %s" step change instance cell "called for by"]
foreach {step step_changes} $changes {
    dict for {name change} $step_changes {
        lassign $change kind cell
        puts [format "%-6s %-9s %-44s %-40s %s" $step $kind $name $cell [change_cause $step $name $kind]]
    }
}
set kinds [dict create]
dict for {name change} $changed_cells { dict incr kinds [lindex $change 0] }
puts "eco: [dict size $changed_cells] cells changed ([join [lmap {kind count} $kinds { string cat "$count $kind" }] {, }])"

if {![dict size $changed_cells]} {
    puts "eco: the repair changed no cell, so the routed layout stands as it was"
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    save_stage eco
    exit
}

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
# Only the changed cells may move. The others are locked for this call, so
# the wires around them stay valid.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $changed_cells [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement -max_displacement $max_displacement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_route -end_incremental

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
# Nets whose pins changed or moved are routed anew.
set touched [touched_nets $original_places $original_pins]
puts "eco: [llength $touched] nets touched, [destroy_wires $touched] of them still had wires"

set route_report $results_dir/reports/eco_drc.rpt
route_touched $route_report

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
set markers [route_markers $route_report]
puts "router markers: $markers"
save_stage eco

extract_routed
puts "slacks after repair, extracted"
report_scene_slacks
puts "limit violations after repair: [limit_violations]"
if {$markers} { flow_fail "$markers router markers remain" }
