# ==============================================================================
# hold_net_report.tcl : zconv hold nets and clock gates, routed slack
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
if {[info exists ::env(CHECK_FUNC_SDC)] && $::env(CHECK_FUNC_SDC) ne ""} {
    set modes [list func $::env(CHECK_FUNC_SDC) shift $::env(CHECK_SHIFT_SDC)]
}

# Setup is judged at SS and hold at FF, in every mode.
set checks {setup max SS hold min FF}

# Budgets of the specification (section 10): path, start, end group,
# distance (um), budget (ps) as written, and the limit (ps) that the data
# delay of the worst path must keep. A range is held to its lower end.
set budgets {
    "sout_ready pin to the hold copies"       port:sout_ready copies        160  325          325
    "sin_valid pin to the hold copies"        port:sin_valid  copies        130  410          410
    "hold copy to the farthest clock gate"    copies          region_gates  230  {590 to 620} 590
    "hold copy to a bank's clock-gate enable" copies          macro_gates   185  620          620
}

# A faster speed grade shortens every budget by the period it gives up
# (specification, section 16).
if {[info exists ::env(CHECK_PERIOD)] && $::env(CHECK_PERIOD) ne ""} {
    set shortened [expr {813.8 - $::env(CHECK_PERIOD)}]
    set budgets [concat {*}[lmap {path start end distance written limit} $budgets {
        list $path $start $end $distance [lmap value $written {
            expr {[string is double $value] ? $value - $shortened : $value}
        }] [expr {$limit - $shortened}]
    }]]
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
# Register, macro and gate clock pins that a clock net reaches through
# buffers and inverters, and through gates where asked: {registers macros gates}
proc tree_sinks {net through_gates} {
    set nets [list $net]
    set found {registers {} macros {} gates {}}
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin "[$inst getName]/[[$iterm getMTerm] getName]"
                set buffer [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
                set gate [string match ICG* [$master getName]]
                if {$gate && !$through_gates} {
                    dict lappend found gates $pin
                } elseif {$buffer || $gate} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                } elseif {[$master isBlock]} {
                    dict lappend found macros $pin
                } elseif {[$master isSequential]} {
                    dict lappend found registers $pin
                }
            }
        }
        set nets $next
    }
    list [dict get $found registers] [dict get $found macros] [dict get $found gates]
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
                set net [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
                lassign [tree_sinks $net 1] registers macros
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

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------
# The gate or clock port that drives a clock pin through buffers and
# inverters: {gate INST}, {port NAME}, or {cell INST} for any other driver
proc clock_driver {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} {
            set bterms [$net getBTerms]
            if {[llength $bterms]} { return [list port [[lindex $bterms 0] getName]] }
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return [list gate $inst] }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return [list cell $inst] }
        set net NULL
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { set net [$input getNet] }
        }
    }
    return {none {}}
}

# Name of a gate without its cell, as the timer writes it (the database
# escapes brackets)
proc gate_name {inst} {
    regsub {\.u_cell$} [string map {\\ {}} [$inst getName]] {}
}

# A gate that clocks a macro is a macro gate. A gate on the clock root whose
# enable the hold copies reach is a region gate. Every other gate is a load
# gate, and belongs to the region gate or clock port at the top of its tree.
set copy_fanout [get_fanout -from [outputs $copies] -flat -endpoints_only]
set hold_enables [lmap pin $copy_fanout { get_full_name $pin }]
set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set name [gate_name $inst]
    lassign [clock_driver [$inst findITerm CLK]] kind driver
    if {$kind eq "gate"} {
        set driver [gate_name $driver]
    } elseif {$kind ne "port"} {
        item FAIL "gate $name" "clock not traced to a gate or a clock port ($kind [expr {$driver eq {} ? {} : [$driver getName]}])"
        continue
    }
    set enable [get_full_name [get_pins "[$inst getName]/ENA"]]
    lassign [tree_sinks [[$inst findITerm GCLK] getNet] 0] registers macros behind
    if {[llength $macros]} {
        set class macro
    } elseif {$kind eq "port" && $enable in $hold_enables} {
        set class region
    } else {
        set class load
    }
    dict set gates $name [dict create inst $inst enable $enable class $class driver $driver \
        registers $registers macros $macros behind $behind]
}
if {![llength [dict keys $gates]]} {
    item FAIL gates "no clock gate found"
    finish
}

# Region and clock root of each gate, up its chain of gates
dict for {name gate} $gates {
    set region ""
    set top $name
    set seen {}
    while {[dict exists $gates $top] && $top ni $seen} {
        lappend seen $top
        if {$region eq "" && [dict get $gates $top class] eq "region"} { set region $top }
        set top [dict get $gates $top driver]
    }
    if {[dict exists $gates $top]} {
        item FAIL "gate $name" "its clock runs in a loop of gates"
        set top ""
    }
    if {$region eq ""} { set region $top }
    dict set gates $name region $region
    dict set gates $name root $top
    dict set gates $name unit [expr {[string first . $name] < 0 ? "top" : [lindex [split $name .] 0]}]
}
set counts {}
dict for {name gate} $gates { dict incr counts [dict get $gate class] }
item INFO gates [join [lmap class {region macro load} {
    format "%d %s" [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}] $class
}] ", "]
if {![dict exists $counts region]} { item FAIL gates "no region gate found" }

# ------------------------------------------------------------------------------
# Endpoints by group
# ------------------------------------------------------------------------------
# endpoint pin name -> group
set groups {}
dict for {name gate} $gates {
    dict set groups [dict get $gate enable] "[dict get $gate class]_gates"
}
foreach pin $copy_fanout {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    dict set groups [get_full_name $pin] [expr {[get_name [$pin port]] eq "SI" ? "scan_links" : "register_enables"}]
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
foreach group {copies region_gates macro_gates load_gates register_enables scan_links coefficients} {
    set members [lmap {name member} $groups { expr {$member eq $group ? $name : [continue]} }]
    if {![llength $members]} {
        if {$group ni {scan_links load_gates}} { item FAIL $group "no endpoint found" }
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
foreach {title start end_group distance budget limit} $budgets {
    set from [expr {[string match port:* $start] ? [get_ports [string range $start 5 end]] : $copies}]
    set to [get_pins [lmap {name group} $groups { expr {$group eq $end_group ? $name : [continue]} }]]
    set path_end [lindex [find_timing_paths -from $from -to $to -path_delay max -scenes func_SS] 0]
    if {$path_end eq ""} {
        item FAIL budget "$title: no path found"
        continue
    }
    lassign [path_figures $path_end] delay length margin
    item [expr {$delay <= $limit ? "PASS" : "FAIL"}] budget \
        [format "%s: %.0f ps over %.0f um (budget %s ps over %s um), slack %+.1f" \
            $title $delay $length $budget $distance $margin]
}

# ------------------------------------------------------------------------------
# Clock gates: enables and leads
# ------------------------------------------------------------------------------
# Worst setup slack at SS from the hold copies to each gate enable that
# they reach, in func mode
set enables [get_pins [lmap {name gate} $gates { dict get $gate enable }]]
foreach path_end [find_timing_paths -from $copies -to $enables -path_delay max -scenes func_SS \
                      -group_path_count [llength $enables] -endpoint_path_count 1] {
    set name [get_full_name [$path_end pin]]
    set value [sta::time_sta_ui [$path_end slack]]
    if {[info exists from_copies($name)] && $from_copies($name) <= $value} continue
    set from_copies($name) $value
}

# Clock of each port, in func mode
set port_clocks {}
foreach clock [sta::get_scene_clocks [sta::find_scenes func_SS]] {
    foreach source [$clock sources] { dict set port_clocks [get_full_name $source] [get_name $clock] }
}

# A gate's lead is the mean clock arrival at SS of the registers and macro
# pins that it drives, less the arrival at its own clock pin. A gate that
# drives only other gates has none.
dict for {name gate} $gates {
    set root [dict get $gate root]
    set lead ""
    if {[dict exists $port_clocks $root]} {
        set clock [dict get $port_clocks $root]
        set own [clock_arrival func_SS $clock [get_pins "[[dict get $gate inst] getName]/CLK"]]
        set times {}
        foreach pin [concat [dict get $gate registers] [dict get $gate macros]] {
            set time [clock_arrival func_SS $clock [get_pins $pin]]
            if {$time ne ""} { lappend times $time }
        }
        if {$own ne "" && [llength $times]} { set lead [expr {[mean $times] - $own}] }
    } else {
        item FAIL "gate $name" "no clock at its root $root"
    }
    dict set gates $name lead $lead
}

proc slack_text {value} {
    if {$value eq ""} { return - }
    format %+.1f $value
}

proc lead_text {values} {
    if {![llength $values]} { return - }
    set low [format %.1f [tcl::mathfunc::min {*}$values]]
    set high [format %.1f [tcl::mathfunc::max {*}$values]]
    expr {$low eq $high ? $low : "$low to $high"}
}

# Least of the known values, or empty
proc least {values} {
    set known [lsearch -all -inline -not -exact $values ""]
    expr {[llength $known] ? [tcl::mathfunc::min {*}$known] : ""}
}

# Figures of each gate, then of each group of gates by class, region and unit
set rows {}
dict for {name gate} $gates {
    set pin [dict get $gate enable]
    set copy_slack [expr {[info exists from_copies($pin)] ? $from_copies($pin) : ""}]
    set setup [expr {[info exists slack(setup,func,$pin)] ? $slack(setup,func,$pin) : ""}]
    set hold [expr {[info exists slack(hold,func,$pin)] ? $slack(hold,func,$pin) : ""}]
    dict set gates $name figures [list $copy_slack $setup $hold]
    dict lappend rows [list [dict get $gate class] [dict get $gate region] [dict get $gate unit]] $name
}

set table {}
lappend table "Clock gates by group, func mode: setup slack at SS, hold slack at FF, lead at SS (ps)"
lappend table [format "%-7s %-22s %-18s %5s %9s %13s %10s %10s %14s" \
    class region unit gates registers copies_setup setup hold lead]
set keys {}
foreach class {region macro load} {
    lappend keys {*}[lsort [lsearch -all -inline -index 0 -exact [dict keys $rows] $class]]
}
foreach key $keys {
    lassign $key class region unit
    set members [dict get $rows $key]
    set registers 0
    set copy_slacks {}
    set setups {}
    set holds {}
    set leads {}
    foreach name $members {
        incr registers [llength [dict get $gates $name registers]]
        lassign [dict get $gates $name figures] copy_slack setup hold
        lappend copy_slacks $copy_slack
        lappend setups $setup
        lappend holds $hold
        if {[dict get $gates $name lead] ne ""} { lappend leads [dict get $gates $name lead] }
    }
    lappend table [format "%-7s %-22s %-18s %5d %9d %13s %10s %10s %14s" $class $region $unit [llength $members] \
        $registers [slack_text [least $copy_slacks]] [slack_text [least $setups]] [slack_text [least $holds]] \
        [lead_text $leads]]
    item INFO "gates $class" [format "%s in %s, gates %d, registers %d, from the hold copies %s, setup %s, hold %s, lead %s" \
        $unit $region [llength $members] $registers [slack_text [least $copy_slacks]] \
        [slack_text [least $setups]] [slack_text [least $holds]] [lead_text $leads]]
}

lappend table ""
lappend table "Clock gates, func mode: setup slack at SS, hold slack at FF, lead at SS (ps)"
lappend table [format "%-44s %-7s %-22s %9s %6s %6s %13s %10s %10s %8s" \
    gate class region registers macros gates copies_setup setup hold lead]
set names {}
foreach class {region macro load} {
    lappend names {*}[lsort [lmap {name gate} $gates { expr {[dict get $gate class] eq $class ? $name : [continue]} }]]
}
foreach name $names {
    set gate [dict get $gates $name]
    lassign [dict get $gate figures] copy_slack setup hold
    lappend table [format "%-44s %-7s %-22s %9d %6d %6d %13s %10s %10s %8s" $name [dict get $gate class] \
        [dict get $gate region] [llength [dict get $gate registers]] [llength [dict get $gate macros]] \
        [llength [dict get $gate behind]] [slack_text $copy_slack] [slack_text $setup] [slack_text $hold] \
        [lead_text [dict get $gate lead]]]
}
if {[info exists ::env(CHECK_GATES)]} {
    set out [open $::env(CHECK_GATES) w]
    puts $out [join $table "\n"]
    close $out
}

finish
