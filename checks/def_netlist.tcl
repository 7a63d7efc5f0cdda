# ==============================================================================
# def_netlist.tcl : Verilog netlist of a zconv layout
# ==============================================================================
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow/zconv"}]

if {[catch {
    source $flow_dir/setup.tcl
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
    read_def $::env(CHECK_DEF)
    if {[llength [[ord::get_db_block] getInsts]] == 0} { error "no instances" }

    # A test case edits the layout here, before the netlist is written.
    if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
        source $::env(CHECK_EDIT)
    }

    write_verilog $::env(CHECK_NETLIST)
} message]} {
    puts "NETLIST FAIL: $message"
    exit 1
}
puts "netlist: $::env(CHECK_NETLIST)"
