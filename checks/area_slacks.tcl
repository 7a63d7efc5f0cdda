# ==============================================================================
# area_slacks.tcl : worst setup slack at SS of every cell output
# ==============================================================================
if {[catch {
    source $::env(FLOW_DIR)/setup.tcl
    source $::env(FLOW_LIB)/flow.tcl
    foreach file [concat $::env(AREA_DEF) $::env(AREA_SPEF) $::env(AREA_SDC)] {
        if {![file readable $file]} { error "missing input $file" }
    }
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
    read_libraries
    read_def $::env(AREA_DEF)
    read_spef $::env(AREA_SPEF)
    set ::clock_tree_built 1
    foreach sdc $::env(AREA_SDC) { read_sdc $sdc }
    set_propagated_clock [all_clocks]
    set out [open $::env(AREA_SLACKS) w]
} message]} {
    puts "FAIL  slacks: $message"
    exit 1
}

# Function mode at SS only, one scene
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set worst ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "" || $pin eq "NULL"} continue
        set slack [get_property $pin slack_max]
        if {$slack eq "" || ![string is double $slack]} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} continue
    puts $out "[$inst getName] $worst"
    incr count
}
close $out
puts "slacks: $count cells"
report_worst_slack -max
