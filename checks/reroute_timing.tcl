# ==============================================================================
# reroute_timing.tcl : slack through listed nets, one layout and corner
# ==============================================================================
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow/zconv"}]
set flow_lib [expr {[info exists ::env(FLOW_LIB)] ? $::env(FLOW_LIB) : "flow/lib"}]

proc fail {message} {
    puts "REROUTE TIMING FAIL: $message"
    exit 1
}

foreach name {CHECK_DEF CHECK_SPEF CHECK_CORNER CHECK_MODE CHECK_SIDE CHECK_NETS CHECK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set corner $::env(CHECK_CORNER)
set side   $::env(CHECK_SIDE)
set window [expr {[info exists ::env(CHECK_WINDOW)] ? $::env(CHECK_WINDOW) : 10.0}]
if {$side ni {max min}} { fail "CHECK_SIDE is $side, not max or min" }
set mode   $::env(CHECK_MODE)
set mode_files {func {constraints/zconv_func.sdc constraints/zconv_common.sdc}
                shift {constraints/zconv_shift.sdc constraints/zconv_common.sdc}}
if {![dict exists $mode_files $mode]} { fail "CHECK_MODE is $mode, not func or shift" }

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
# The order and settings are those of the sign-off's timing check, with one
# mode and one corner in the session, since the port budgets count from the
# register nearest the mean clock arrival of the corners that are loaded.
if {[catch {
    source $flow_dir/setup.tcl
    source $flow_lib/flow.tcl
    foreach file [list $::env(CHECK_DEF) $::env(CHECK_SPEF) $::env(CHECK_NETS)] {
        if {![file readable $file]} { error "cannot read $file" }
    }
    suppress_message STA 1212
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
    foreach file [library_files $corner] { read_liberty $file }
    read_def $::env(CHECK_DEF)
    if {[llength [[ord::get_db_block] getInsts]] == 0} { error "no instances in $::env(CHECK_DEF)" }

    # The parasitics are read again after the constraints, because an arrival
    # asked for while they are read fixes each net's reduced model.
    set spef_messages ""
    tee -variable spef_messages -quiet [list read_spef $::env(CHECK_SPEF)]
    if {[regexp -nocase {error} $spef_messages]} { error "parasitics: [string trim $spef_messages]" }
    set ::clock_tree_built 1
    foreach sdc [dict get $mode_files $mode] { read_sdc $sdc }
    tee -variable spef_messages -quiet [list read_spef $::env(CHECK_SPEF)]
    foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1

    set file [open $::env(CHECK_NETS)]
    set net_names [lsearch -all -inline -not [split [string trim [read $file]] "\n"] ""]
    close $file
    set nets {}
    foreach name $net_names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} { error "no net $name in $::env(CHECK_DEF)" }
        set found [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
        if {![llength $found]} { error "no net $name in the timing network" }
        lappend nets $name $found
    }
} message]} {
    fail "cannot read the layout, its parasitics or constraints: $message"
}

# Output lines, tab-separated: session, reference (port budget register),
# worst, endpoint (every constrained one), net (worst path through it),
# cone (endpoints it reaches), path, stage and launch (detailed paths), end.
set out [open $::env(CHECK_OUT).new w]
proc emit {args} { puts $::out [join [lmap word $args { string map {\t { } \n { }} $word }] \t] }
proc ps {seconds} { format %.4f [expr {$seconds * 1e12}] }
emit session $::env(CHECK_DEF) $::env(CHECK_SPEF) $corner $mode $side
if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock pin
        emit reference $mode $clock $pin
    }
}

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------
set path_id 0
set launch_pins {}
proc detail {end mode} {
    global path_id
    incr path_id
    set points [get_property $end points]
    set start [get_full_name [get_property $end startpoint]]
    set required [$end data_required_time]
    # An arrival asked for here would free the path ends still to be read, so
    # the launch clock pins wait for the end.
    set first [get_property [lindex $points 0] pin]
    if {![$first is_top_level_port]} {
        foreach pin [get_pins -of_objects [$first instance] -filter "direction == input"] {
            if {[sta::is_clock $pin]} { lappend ::launch_pins $path_id $pin }
        }
    }
    set capture [$end target_clk_delay]
    set check [$end margin]
    emit path $path_id $mode $::side [ps [$end slack]] $start [get_full_name [$end pin]] \
        [ps $capture] [ps $check] [ps [$end data_arrival_time]] [ps $required]
    foreach point $points {
        set pin [get_property $point pin]
        set edge [$point edge]
        set slew [get_property $pin [expr {$edge eq "^" ? "slew_${::side}_rise" : "slew_${::side}_fall"}]]
        set net [$pin net]
        set instance [$pin instance]
        set cell [expr {[$pin is_top_level_port] ? "port" : [get_property $instance ref_name]}]
        emit stage $path_id [get_full_name $pin] $edge [format %.4f [get_property $point arrival]] \
            [format %.4f [expr {$slew}]] [expr {$net eq "NULL" ? "-" : [get_full_name $net]}] $cell
    }
    return $path_id
}

if {[catch {
    set ends [find_timing_paths -path_delay $side -group_path_count 10000000]
    set worst {}
    foreach end $ends {
        set pin [get_full_name [$end pin]]
        set slack [$end slack]
        if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
            dict set worst $pin [list $slack $end]
        }
    }
    if {![dict size $worst]} { error "no constrained endpoint in mode $mode" }
    set ranked [lsort -real -index 1 [lmap {pin entry} $worst { list $pin [lindex $entry 0] [lindex $entry 1] }]]
    set least [lindex $ranked 0 1]
    emit worst $mode $side [ps $least]
    foreach entry $ranked {
        lassign $entry pin slack end
        emit endpoint $mode $side [ps $slack] $pin
    }
    set detailed 0
    foreach entry $ranked {
        lassign $entry pin slack end
        if {$slack > $least + $window * 1e-12 || $detailed >= 60} break
        detail $end $mode
        incr detailed
    }
    foreach {name net} $nets {
        set through [find_timing_paths -path_delay $side -through $net -group_path_count 1]
        set end {}
        foreach candidate $through {
            if {$end eq "" || [$candidate slack] < [$end slack]} { set end $candidate }
        }
        if {$end eq ""} {
            emit net $name $mode $side none - -
            continue
        }
        emit net $name $mode $side [ps [$end slack]] [get_full_name [get_property $end startpoint]] \
            [get_full_name [$end pin]] [detail $end $mode]
    }

    # A clock net reaches the data pins of its registers and their fan-out.
    foreach {name net} $nets {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $drivers]} continue
        set reached {}
        foreach pin [get_fanout -from $drivers -flat -endpoints_only] { dict set reached [get_full_name $pin] 1 }
        if {[sta::is_clock [lindex $drivers 0]] || [string match clknet* $name]} {
            foreach pin [get_fanout -from $drivers -flat -levels 1] {
                if {[$pin is_top_level_port] || [get_name [$pin port]] ne "CLK"} continue
                set register [$pin instance]
                foreach data [get_pins -of_objects $register -filter "direction == input"] {
                    if {[get_name [$data port]] ni {CLK}} { dict set reached [get_full_name $data] 1 }
                }
                set outputs [get_pins -of_objects $register -filter "direction == output"]
                foreach pin [get_fanout -from $outputs -flat -endpoints_only] { dict set reached [get_full_name $pin] 1 }
            }
        }
        foreach pin [dict keys $reached] { emit cone $name $pin }
    }

    foreach {id pin} $launch_pins {
        emit launch $id [format %.4f [get_property $pin arrival_${side}_rise]]
    }
} message]} {
    close $out
    fail "timing: $message"
}
emit end
close $out
file rename -force $::env(CHECK_OUT).new $::env(CHECK_OUT)
puts "REROUTE TIMING DONE: $::env(CHECK_OUT)"
