# ==============================================================================
# clock.tcl : zconv clock trees and repair after them
# ==============================================================================
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_LIB)/flow.tcl

# Releases up to 2.0 read both modes here and again once the tree stands.
# Later ones time the function mode alone until then, so that each mode's
# constraints are read into it once the tree is built.
if {$shift_mode_after_tree} {
    read_db $results_dir/place.odb
    read_corners
    foreach sdc $sdc_files { read_checked_sdc $sdc -mode func }
} else {
    load_timed_stage place
}
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use
set_wire_rc -clock -layer $clock_wire_layer

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -balance_levels {*}$clock_tree_options
set_propagated_clock [all_clocks]

# The tree builder moves clock gates, so they are moved again clear of the
# spares that placement fixed.
if {$place_spares} { source $::env(FLOW_DIR)/gate_clearance.tcl }

# ------------------------------------------------------------------------------
# cfg_clk latency
# ------------------------------------------------------------------------------
# In shift mode both clocks come from the tester in step, and scan_en's
# cfg_clk budget counts from the cfg_clk registers. Their tree is short (about
# 70 ps against 330 ps on clk at SS), so hold at the SE pins of the clk
# registers would need some 260 ps of padding on every branch of scan_en.
# Buffers at the cfg_clk root bring that tree up to the clk mean instead.
estimate_parasitics -placement
set clk_mean [mean [dict values [dict get [clock_pin_arrivals func_SS clk] registers]]]
set root_net [get_name [get_nets -of_objects [get_ports $scan_cfg_clock]]]
set core [[ord::get_db_block] getCoreArea]
set port_box [[lindex [[[ord::get_db_block] findBTerm $scan_cfg_clock] getBPins] 0] getBBox]
set root_place [list [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]] \
                     [expr {[microns [$core yMax]] - 1.0}]]
set delays 0
while {1} {
    set cfg_mean [mean [dict values [dict get [clock_pin_arrivals func_SS $scan_cfg_clock] registers]]]
    if {$cfg_mean >= $clk_mean - $cfg_clock_lag} break
    if {[incr delays] > 40} { flow_fail "cfg_clk stays [format %.0f [expr {$clk_mean - $cfg_mean}]] ps ahead of clk" }
    insert_buffer -net $root_net -buffer_cell $clock_delay_buffer -location $root_place \
        -buffer_name cfg_clk_delay -net_name cfg_clk_delayed
    estimate_parasitics -placement
}
puts [format "cfg_clk root: %d buffers, register mean %.1f ps against %.1f ps on clk" $delays $cfg_mean $clk_mean]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# The budgets now count from the mean arrival at the port registers, so the
# constraints are read again once the tree stands.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# The macros' clock pins hang on the register tree: the banks and the tap
# stores' read side behind their gates, the tap stores' write side on clk.
# Each must lie near the registers' mean arrival at SS, not ahead of it.
set arrivals [clock_pin_arrivals func_SS clk]
set register_mean [mean [dict values [dict get $arrivals registers]]]
dict for {pin arrival} [dict get $arrivals macros] {
    set offset [expr {$arrival - $register_mean}]
    puts [format "macro clock %-32s %7.1f ps, %+6.1f ps from the register mean" $pin $arrival $offset]
    if {abs($offset) > $macro_clock_window} {
        flow_fail "macro clock pin $pin lies [format %.1f $offset] ps from the register mean"
    }
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Both modes are loaded, so hold repair also pads the shift paths.
check_repair_clocks clock propagated
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $max_displacement
check_placement -verbose

# ------------------------------------------------------------------------------
# Checks and save
# ------------------------------------------------------------------------------
estimate_parasitics -placement
check_supply_pins
check_constrained $results_dir/reports/clock_unconstrained.rpt
report_scan_enable_tree $scan_enable
report_clock_skew
foreach scene [sta::scenes] {
    report_clock_latency -scenes [$scene name]
}
report_scene_slacks
report_design_area

save_stage clock
