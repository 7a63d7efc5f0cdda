# ==============================================================================
# hold_net_report.tcl : zconv hold and coefficient nets, routed slack
# ==============================================================================
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow/zconv"}]
set flow_lib [expr {[info exists ::env(FLOW_LIB)] ? $::env(FLOW_LIB) : "flow/lib"}]

set failures 0
proc item {status name text} {
    global failures
    puts [format "%-5s %-30s %s" $status $name $text]
    if {$status eq "FAIL"} { incr failures }
}

proc finish {} {
    global failures
    if {$failures} {
        puts "HOLD NET REPORT FAIL: $failures items failed"
        exit 1
    }
    puts "HOLD NET REPORT PASS"
    exit 0
}

set corners {SS FF}
set modes   {func {constraints/zconv_func.sdc constraints/zconv_common.sdc}
             shift {constraints/zconv_shift.sdc constraints/zconv_common.sdc}}

# Setup is judged at SS and hold at FF, in every mode.
set checks {setup max SS hold min FF}

# Budgets of the specification (section 10): path, start, end group,
# distance (um) and budget (ps), as expected values. The hold copies are
# the start of the last two.
set budgets {
    "sout_ready pin to the hold copies"       port:sout_ready copies        160  325
    "sin_valid pin to the hold copies"        port:sin_valid  copies        130  410
    "hold copy to the farthest clock gate"    copies          region_gates  230  {590 to 620}
    "hold copy to a bank's clock-gate enable" copies          bank_gates    185  620
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
if {[catch {
    source $flow_dir/setup.tcl
    source $flow_lib/flow.tcl
    if {![info exists ::env(CHECK_SPEF)] || ![file exists $::env(CHECK_SPEF)]} {
        error "no extracted parasitics (CHECK_SPEF)"
    }
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
    foreach corner $corners {
        foreach file [library_files $corner] { read_liberty $file }
    }
    read_def $::env(CHECK_DEF)
    if {[llength [[ord::get_db_block] getInsts]] == 0} { error "no instances" }

    # A test case edits the layout here.
    if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
        source $::env(CHECK_EDIT)
    }

    # Each mode takes its scenes and constraints at once, since set_mode
    # does not return to a mode made earlier. The constraints are read again
    # after the parasitics, so that the port budgets count from the mean
    # register arrival on the extracted wires.
    foreach {mode files} $modes {
        set_mode $mode
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty [library_files $corner]
        }
        foreach sdc $files { read_sdc -mode $mode $sdc }
    }
    read_spef $::env(CHECK_SPEF)
    set ::clock_tree_built 1
    foreach {mode files} $modes {
        foreach sdc $files { read_sdc -mode $mode $sdc }
    }
} message]} {
    item FAIL inputs "cannot read the layout, its parasitics or constraints: $message"
    finish
}
item INFO inputs "[file tail $::env(CHECK_DEF)], [file tail $::env(CHECK_SPEF)], modes func and shift"

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set copies [get_cells {u_hold.hold_q*}]
set coefficients [get_cells {u_seq.coef[*]*}]
if {[llength $copies] != 8 || [llength $coefficients] != 24} {
    item FAIL endpoints "expected 8 hold copies and 24 coefficient registers, found [llength $copies] and [llength $coefficients]"
    finish
}

proc outputs {cells} {
    get_pins -of_objects $cells -filter "direction == output"
}

# endpoint pin name -> group
set groups {}
foreach pin [get_fanout -from [outputs $copies] -flat -endpoints_only] {
    set name [get_full_name $pin]
    set cell [get_full_name [$pin instance]]
    set port [get_name [$pin port]]
    if {[string match ICG* [get_property [$pin instance] ref_name]]} {
        if {$port ne "ENA"} continue
        set group [expr {[regexp {^u_(hist|taps)_} $cell] ? "bank_gates" : "region_gates"}]
    } elseif {$port eq "SI"} {
        set group scan_links
    } else {
        set group register_enables
    }
    dict set groups $name $group
}
foreach pin [get_fanout -from [outputs $coefficients] -flat -endpoints_only] {
    if {[get_name [$pin port]] eq "SI"} continue
    dict set groups [get_full_name $pin] coefficients
}
foreach pin [get_pins -of_objects $copies -filter "direction == input"] {
    if {[get_name [$pin port]] eq "D"} { dict set groups [get_full_name $pin] copies }
}

# ------------------------------------------------------------------------------
# Slack by endpoint
# ------------------------------------------------------------------------------
proc location {pin} {
    set term [sta::sta_to_db_pin $pin]
    if {$term ne "NULL"} {
        lassign [$term getAvgXY] found x y
        return [list [microns $x] [microns $y]]
    }
    set box [[lindex [[sta::sta_to_db_port [$pin port]] getBPins] 0] getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Data delay from the start point (clock-to-output included) and the way
# from start to end, of a path
proc path_figures {path_end} {
    set start_path [[$path_end path] start_path]
    set delay [sta::time_sta_ui [expr {[$path_end data_arrival_time] - [$start_path arrival]}]]
    lassign [location [$start_path pin]] x1 y1
    lassign [location [$path_end pin]] x2 y2
    list $delay [expr {abs($x2 - $x1) + abs($y2 - $y1)}] [sta::time_sta_ui [$path_end slack]]
}

# slack(check,mode,endpoint)
set pins [get_pins [dict keys $groups]]
foreach {check side corner} $checks {
    foreach {mode files} $modes {
        set scene ${mode}_$corner
        foreach path_end [find_timing_paths -to $pins -path_delay $side -scenes $scene \
                              -group_path_count [llength $pins] -endpoint_path_count 1] {
            set end [$path_end pin]
            set name [get_full_name $end]
            set value [sta::time_sta_ui [$path_end slack]]
            if {[info exists slack($check,$mode,$name)] && $slack($check,$mode,$name) <= $value} continue
            set slack($check,$mode,$name) $value
        }
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
if {[info exists ::env(CHECK_REPORT)]} {
    set out [open $::env(CHECK_REPORT) w]
    puts $out [format "%-60s %-17s %14s %14s %14s %14s" endpoint group \
        func_setup_SS func_hold_FF shift_setup_SS shift_hold_FF]
    foreach name [lsort [dict keys $groups]] {
        set line [format "%-60s %-17s" $name [dict get $groups $name]]
        foreach key {setup,func hold,func setup,shift hold,shift} {
            set value [expr {[info exists slack($key,$name)] ? [format %.1f $slack($key,$name)] : "-"}]
            append line [format " %14s" $value]
        }
        puts $out $line
    }
    close $out
}

# Worst slack of each group, by check and mode; an endpoint without a path
# in a mode is untimed there (case analysis) and left out.
foreach group {copies region_gates bank_gates register_enables scan_links coefficients} {
    set members [lmap {name member} $groups { expr {$member eq $group ? $name : [continue]} }]
    if {![llength $members]} {
        if {$group ne "scan_links"} { item FAIL $group "no endpoint found" }
        continue
    }
    foreach {check side corner} $checks {
        foreach {mode files} $modes {
            set worst ""
            set worst_name ""
            foreach name $members {
                if {![info exists slack($check,$mode,$name)]} continue
                if {$worst eq "" || $slack($check,$mode,$name) < $worst} {
                    set worst $slack($check,$mode,$name)
                    set worst_name $name
                }
            }
            if {$worst eq ""} continue
            item [expr {$worst >= 0 ? "PASS" : "FAIL"}] "$group $check $mode $corner" \
                [format "%d endpoints, worst %+.1f ps at %s" [llength $members] $worst $worst_name]
        }
    }
}

# Budgets: the worst routed path of each kind at SS in func mode
foreach {title start end_group distance budget} $budgets {
    set from [expr {[string match port:* $start] ? [get_ports [string range $start 5 end]] : $copies}]
    set to [get_pins [lmap {name group} $groups { expr {$group eq $end_group ? $name : [continue]} }]]
    set path_end [lindex [find_timing_paths -from $from -to $to -path_delay max -scenes func_SS] 0]
    if {$path_end eq ""} {
        item FAIL budget "$title: no path found"
        continue
    }
    lassign [path_figures $path_end] delay length margin
    item INFO budget [format "%s: %.0f ps over %.0f um (expected about %s ps over %s um), slack %+.1f" \
        $title $delay $length $budget $distance $margin]
}

finish
