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

    # Each mode is made and its constraints read once, in turn, on the
    # extracted parasitics. Read again once the shift mode exists, the
    # function mode constraints land in the shift mode and leave the function
    # mode with ideal clocks. The clock tree counts as built, so the port
    # budgets count from the mean register arrival on the extracted wires.
    read_spef -name extracted $::env(CHECK_SPEF)
    set ::clock_tree_built 1
    foreach {mode files} $modes {
        set_mode $mode
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty [library_files $corner] -spef extracted
        }
        foreach sdc $files { read_sdc -mode $mode $sdc }

        # The constraints helper keeps one record of the ports whose input
        # delay has a reference pin for the whole session, and refuses a
        # second such delay on a port. Each mode sets its own delays, so the
        # record is cleared for the next mode.
        set ::clock_arrival::referenced {}
    }
} message]} {
    item FAIL inputs "cannot read the layout, its parasitics or constraints: $message"
    finish
}
item INFO inputs "[file tail $::env(CHECK_DEF)], [file tail $::env(CHECK_SPEF)], modes func and shift"

# ------------------------------------------------------------------------------
# Propagated clocks
# ------------------------------------------------------------------------------
# Register and macro clock pins behind a clock port, through the buffers and
# gates of its tree
proc clock_sinks {port} {
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set registers {}
    set macros {}
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin "[$inst getName]/[[$iterm getMTerm] getName]"
                if {[$master isBlock]} {
                    lappend macros $pin
                } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                } elseif {[$master isSequential]} {
                    lappend registers $pin
                }
            }
        }
        set nets $next
    }
    list $registers $macros
}

# Every n-th of a list, for about count members
proc spread {items count} {
    set step [expr {max(1, [llength $items] / $count)}]
    set picked {}
    for {set index 0} {$index < [llength $items]} {incr index $step} { lappend picked [lindex $items $index] }
    return $picked
}

# Arrival of the rising edge at a clock pin in the paths of each scene and
# clock, and whether the clock was propagated there: {scene {clock {kind ps}}}
proc clock_pin_paths {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> scene clock kind]} continue
        dict set found $scene $clock [list $kind [sta::time_sta_ui [$path arrival]]]
    }
    $paths finish
    return $found
}

# A clock is timed as propagated where its flag is set and its paths at a
# sample of its register and macro clock pins are tagged so and carry the
# tree's delay. The paths of an ideal clock carry that delay too, but are
# tagged ideal, and its checks take the edge.
set sample_size 16
set least_insertion 1.0
sta::worst_slack_cmd max
foreach {mode files} $modes {
    foreach corner $corners {
        set scene ${mode}_$corner
        set clocks [sta::get_scene_clocks [sta::find_scenes $scene]]
        if {![llength $clocks]} {
            item FAIL "clocks $mode $corner" "no clock in the scene"
            continue
        }
        foreach clock $clocks {
            if {[$clock is_virtual]} continue
            set name [get_name $clock]
            set edge [sta::time_sta_ui [$clock time rise]]
            set flag [expr {[$clock is_propagated] ? "propagated" : "ideal"}]
            set pins {}
            foreach source [$clock sources] {
                lassign [clock_sinks [get_full_name $source]] registers macros
                lappend pins {*}[spread $registers $sample_size] {*}$macros
            }
            set kinds {}
            set offsets {}
            foreach pin $pins {
                set found [clock_pin_paths [get_pins $pin]]
                if {![dict exists $found $scene $name]} continue
                lassign [dict get $found $scene $name] kind arrival
                lappend kinds $kind
                lappend offsets [expr {$arrival - $edge}]
            }
            if {![llength $offsets]} {
                item FAIL "clocks $mode $corner" "$name $flag, no path at its [llength $pins] sample clock pins"
                continue
            }
            set ideal [llength [lsearch -all -exact $kinds ideal]]
            set low [tcl::mathfunc::min {*}$offsets]
            set high [tcl::mathfunc::max {*}$offsets]
            if {$ideal} {
                set timing "$ideal of them timed at the edge"
            } else {
                set timing [format "tree delay %.1f to %.1f ps" $low $high]
            }
            set status [expr {$flag eq "propagated" && !$ideal && $low >= $least_insertion ? "PASS" : "FAIL"}]
            item $status "clocks $mode $corner" [format "%s %s, period %.1f ps, %d sample clock pins, %s" \
                $name $flag [sta::time_sta_ui [$clock period]] [llength $offsets] $timing]
        }
    }
}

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
