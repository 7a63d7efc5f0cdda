# ==============================================================================
# final.tcl : zconv final database, parasitics and hand-off views
# ==============================================================================
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_LIB)/flow.tcl

set ::clock_tree_built 1
load_timed_stage eco
source $platform_dir/setRC.tcl

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------
# Written before extraction, which drops the router's patches.
save_stage final

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# ASAP7 has one set of extraction rules, so both corners take the same
# parasitics.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef

# ------------------------------------------------------------------------------
# Views without a corner
# ------------------------------------------------------------------------------
set views_dir $results_dir/views
file mkdir $views_dir
write_verilog -remove_cells $fill_cells $views_dir/$top.v
write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
if {[catch {exec python3 $::env(FLOW_LIB)/abstract_l.py $views_dir/$top.lef \
                 --box $box_width $box_height --notch $notch_left $notch_bottom} message]} {
    flow_fail "abstract: $message"
}
puts $message
write_sdc -mode func  $views_dir/${top}_func.sdc
write_sdc -mode shift $views_dir/${top}_shift.sdc
foreach corner $timing_corners {
    file copy -force $results_dir/final.spef $views_dir/${top}_$corner.spef
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_clock_skew
report_scene_slacks
report_design_area
foreach scene [sta::scenes] {
    report_checks -scenes [$scene name] -path_delay min_max -group_path_count 5 \
        > $results_dir/reports/final_[$scene name].rpt
}
report_cell_usage > $results_dir/reports/final_cells.rpt
