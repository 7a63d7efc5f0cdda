# ==============================================================================
# reroute_extract.tcl : parasitics of a routed DEF as the sign-off extracts them
# ==============================================================================
# The sign-off extracts the final DEF with its own cut resistances and the
# first model of the kit's rules, and its slacks differ from those on the
# flow's own extraction by several ps. One file serves every corner.
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
foreach name {CHECK_DEF CHECK_SPEF_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { puts "REROUTE EXTRACT FAIL: $name is not set"; exit 1 }
}
if {[catch {
    if {![file readable $::env(CHECK_DEF)]} { error "cannot read $::env(CHECK_DEF)" }
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL SRAM} { read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
    foreach master {fakeram_256x128 fakeregfile_64x64} { read_lef $platform_dir/lef/$master.lef }
    read_def $::env(CHECK_DEF)
    # ohms per cut, as the sign-off sets them
    dict for {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(CHECK_SPEF_OUT).new
    file rename -force $::env(CHECK_SPEF_OUT).new $::env(CHECK_SPEF_OUT)
} message]} {
    puts "REROUTE EXTRACT FAIL: $message"
    exit 1
}
puts "REROUTE EXTRACT DONE: $::env(CHECK_SPEF_OUT)"
