# ==============================================================================
# timing_classes.tcl : zconv setup and hold slack by path class and unit
# ==============================================================================
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow/zconv"}]
set flow_lib [expr {[info exists ::env(FLOW_LIB)] ? $::env(FLOW_LIB) : "flow/lib"}]

set failures 0
proc item {status name text} {
    global failures
    puts [format "%-5s %-26s %s" $status $name $text]
    if {$status eq "FAIL"} { incr failures }
}

proc finish {} {
    global failures
    if {$failures} {
        puts "TIMING CLASSES FAIL: $failures items failed"
        exit 1
    }
    puts "TIMING CLASSES PASS"
    exit 0
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

set corners {SS FF}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
# One mode a session. A second reading of the function constraints after the
# shift mode exists would leave the function mode on ideal clocks.
if {[catch {
    source $flow_dir/setup.tcl
    source $flow_lib/flow.tcl
    set mode [setting CHECK_MODE]
    set def_file [setting CHECK_DEF]
    set spef(SS) [setting CHECK_SPEF_SS]
    set spef(FF) [setting CHECK_SPEF_FF]
    set sdc_files [setting CHECK_SDC]
    foreach file [concat $def_file $spef(SS) $spef(FF) $sdc_files] {
        if {![file readable $file]} { error "missing input $file" }
    }

    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
    foreach corner $corners {
        foreach file [library_files $corner] { read_liberty $file }
    }
    read_def $def_file
    if {[llength [[ord::get_db_block] getInsts]] == 0} { error "no instances in $def_file" }

    # A test case edits the layout here.
    if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
        source $::env(CHECK_EDIT)
    }

    # Parasitics of each corner, each file read once
    foreach corner $corners {
        set parasitics($corner) [expr {$spef($corner) eq $spef(SS) ? "SS" : $corner}]
        if {$parasitics($corner) eq $corner} { read_spef -name $corner $spef($corner) }
    }

    # The clock tree counts as built, so the port budgets count from the mean
    # register arrival on the extracted wires.
    set ::clock_tree_built 1
    set_mode $mode
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [library_files $corner] -spef $parasitics($corner)
    }
    foreach sdc $sdc_files { read_sdc -mode $mode $sdc }
} message]} {
    item FAIL inputs $message
    finish
}
item INFO inputs "$mode mode, [file tail $def_file], SPEF $spef(SS) at SS and $spef(FF) at FF"
item INFO constraints [join $sdc_files ", "]

# ------------------------------------------------------------------------------
# Propagated clocks
# ------------------------------------------------------------------------------
# Every clock must be propagated, and the worst setup path of each scene
# captured by a clock that carries its tree's delay.
foreach corner $corners {
    set scene ${mode}_$corner
    foreach clock [sta::get_scene_clocks [sta::find_scenes $scene]] {
        if {[$clock is_virtual]} continue
        set flag [expr {[$clock is_propagated] ? "propagated" : "ideal"}]
        item [expr {$flag eq "propagated" ? "PASS" : "FAIL"}] "clocks $scene" \
            [format "%s %s, period %.1f ps" [get_name $clock] $flag [sta::time_sta_ui [$clock period]]]
    }
    set path_end [lindex [find_timing_paths -path_delay max -scenes $scene -group_path_count 1] 0]
    if {$path_end eq ""} {
        item FAIL "clocks $scene" "no setup path"
        continue
    }
    set latency [sta::time_sta_ui [$path_end target_clk_delay]]
    item [expr {$latency > 1.0 ? "PASS" : "FAIL"}] "clocks $scene" \
        [format "capture insertion %.1f ps at %s" $latency [get_full_name [$path_end pin]]]
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------
# name, mode, and one or more start and end pairs, whose paths are merged by
# endpoint. A start or end is empty (any), or a list of kind:pattern words:
# cell, pin, port, input (the input pins of matching cells), or -pin and
# -cell for pins to leave out.
set macros {u_hist_*.u_ram u_taps_*.u_regfile}
set region_gates {u_icg_*.u_cell}
set macro_gates {u_hist_*.u_icg.u_cell u_taps_*.u_icg.u_cell u_taps_*.u_gate_write.u_cell}
set classes [list \
    mix_multiply      func [list {} {pin:u_chan.k1*/D pin:u_chan.k2*/D pin:u_chan.k3*/D}] \
    lane_multiply     func [list {} {pin:u_lane*.prod_*/D}] \
    halfband_multiply func [list {} {pin:u_chan.u_ha*.product_*/D pin:u_chan.u_hb*.product[*/D
                                     pin:u_synth.u_ha*.product*/D pin:u_synth.u_hb*.product[*/D}] \
    remix_multiply    func [list {} {pin:u_synth.u_mix.common*/D pin:u_synth.u_mix.imag_part*/D
                                     pin:u_synth.u_mix.real_part*/D}] \
    add_accumulate    func [list {} {pin:*.acc*/D pin:*.sum*/D pin:*_sum*/D pin:u_chan.*base*/D
                                     pin:u_chan.mixed*/D pin:u_lane*.y*/D}] \
    sine_lookup       func [list {} {pin:u_chan.u_sine_rom.*/D pin:u_synth.u_mix.u_sine.*/D}] \
    pins_to_hold      func [list {port:sin_valid port:sout_ready port:tap_valid} {pin:u_hold.hold_q*/D}] \
    hold_to_enables   func [list {cell:u_hold.hold_q*} {pin:*.u_cell/ENA}] \
    region_enables    func [list {} [lmap gate $region_gates { string cat pin: $gate /ENA }]] \
    macro_enables     func [list {} [lmap gate $macro_gates { string cat pin: $gate /ENA }]] \
    load_enables      func [list {} {pin:*.u_gate_*.u_cell/ENA -pin:u_taps_*.u_gate_write.u_cell/ENA}] \
    macro_in          func [list {} [lmap macro $macros { string cat input: $macro }]] \
    macro_out         func [list [lmap macro $macros { string cat cell: $macro }] {}] \
    port_sin          func [list {port:sin_valid port:sin_data*} {} {} {port:sin_ready}] \
    port_sout         func [list {port:sout_ready} {} {} {port:sout_valid port:sout_data*}] \
    port_tap          func [list {port:tap_valid port:tap_data*} {} {} {port:tap_ready}] \
    port_reg          func [list {port:reg_req port:reg_we port:reg_addr* port:reg_wdata*} {} \
                                 {} {port:reg_ack port:reg_rdata*}] \
    port_scan         func [list {port:scan_in*} {} {} {port:scan_out*}] \
    scan_enable       shift [list {port:scan_en} {}] \
    shift_links       shift [list {} {pin:*/SI} {} {port:scan_out*}] \
]

proc slack_text {value} {
    if {$value eq ""} { return - }
    format %+.1f $value
}

# Objects of one start or end: {objects unmatched-patterns}
proc objects {spec} {
    set found {}
    set excluded {}
    set unmatched {}
    foreach word $spec {
        regexp {^(-?)(\w+):(.*)$} $word -> minus kind pattern
        switch $kind {
            cell  { set matched [get_cells -quiet $pattern] }
            pin   { set matched [get_pins -quiet $pattern] }
            port  { set matched [get_ports -quiet $pattern] }
            input { set matched [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction == input"] }
        }
        if {![llength $matched]} { lappend unmatched $word }
        if {$minus eq "-"} {
            lappend excluded {*}[lmap object $matched { get_full_name $object }]
        } else {
            lappend found {*}$matched
        }
    }
    if {[llength $excluded]} {
        set found [lmap object $found { expr {[get_full_name $object] in $excluded ? [continue] : $object} }]
    }
    list $found $unmatched
}

# Worst slack (ps) of each endpoint of a class in one scene, with the start
# of that path's pair: {endpoint {slack from}}. The timer frees the path
# ends of a query at the next one, so only numbers and names are kept.
proc class_ends {pairs scene side} {
    global class_objects
    set ends {}
    foreach {from to} $pairs {
        set arguments [list -path_delay $side -scenes $scene -group_path_count 1000000 -endpoint_path_count 1]
        if {$from ne ""} { lappend arguments -from [lindex $class_objects($from) 0] }
        if {$to ne ""} { lappend arguments -to [lindex $class_objects($to) 0] }
        # An empty start or end would time every path.
        if {[lsearch -exact $arguments {}] >= 0} continue
        foreach path_end [find_timing_paths {*}$arguments] {
            set name [get_full_name [$path_end pin]]
            set slack [sta::time_sta_ui [$path_end slack]]
            if {[dict exists $ends $name] && [lindex [dict get $ends $name] 0] <= $slack} continue
            dict set ends $name [list $slack $from]
        }
    }
    return $ends
}

# endpoints, failing, WNS and TNS (ps), and the worst endpoint of {endpoint {slack from}}
proc figures {ends} {
    set failing 0
    set total 0.0
    set worst ""
    set worst_name ""
    dict for {name end} $ends {
        set slack [lindex $end 0]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_name $name
        }
        if {$slack < 0} {
            incr failing
            set total [expr {$total + $slack}]
        }
    }
    list [dict size $ends] $failing $worst $total $worst_name
}

# Top-level unit of an endpoint: the instance name up to its first dot, or
# the interface of a port (port_sin, port_scan)
proc unit {name} {
    if {[string first / $name] < 0} { return port_[lindex [split $name _] 0] }
    set instance [lindex [split $name /] 0]
    lindex [split $instance .] 0
}

# ------------------------------------------------------------------------------
# Slack by class
# ------------------------------------------------------------------------------
set rows {}
set timed_classes {}
set claimed {}
set worst_ends {}
foreach {name class_mode pairs} $classes {
    if {$class_mode ne $mode} continue
    foreach spec $pairs {
        if {$spec eq "" || [info exists class_objects($spec)]} continue
        set class_objects($spec) [objects $spec]
        foreach word [lindex $class_objects($spec) 1] { item FAIL "class $name" "$word matches nothing" }
    }
    set setup [class_ends $pairs ${mode}_SS max]
    set hold [class_ends $pairs ${mode}_FF min]
    if {![dict size $setup]} {
        item FAIL "class $name" "no timed endpoint"
        continue
    }
    lassign [figures $setup] count failing worst total
    lassign [figures $hold] hold_count hold_failing hold_worst
    lappend rows [list $name $count $failing $worst $total $hold_failing $hold_worst]
    lappend timed_classes $name
    foreach endpoint [dict keys $setup] { dict set claimed $endpoint $name }
    set worst_name [lindex [figures $setup] 4]
    dict set worst_ends $name [list $worst_name [lindex [dict get $setup $worst_name] 1] $worst]
    item INFO "class $name" [format "%d endpoints, %d failing, WNS %s, TNS %.1f ps, hold %s ps" \
        $count $failing [slack_text $worst] $total [slack_text $hold_worst]]
}

# Every endpoint of the mode, for the units and the rest
set all_setup [class_ends {{} {}} ${mode}_SS max]
set all_hold [class_ends {{} {}} ${mode}_FF min]
set rest [dict filter $all_setup script {endpoint end} { expr {![dict exists $claimed $endpoint]} }]
set rest_hold [dict filter $all_hold script {endpoint end} { expr {![dict exists $claimed $endpoint]} }]
lassign [figures $rest] count failing worst total
lassign [figures $rest_hold] hold_count hold_failing hold_worst
lappend rows [list rest $count $failing $worst $total $hold_failing $hold_worst]
lassign [figures $all_setup] count failing worst total
lassign [figures $all_hold] hold_count hold_failing hold_worst
lappend rows [list all $count $failing $worst $total $hold_failing $hold_worst]
item INFO "mode $mode" [format "%d endpoints, %d failing, WNS %s, TNS %.1f ps at SS, hold WNS %s ps, %d failing at FF" \
    $count $failing [slack_text $worst] $total [slack_text $hold_worst] $hold_failing]

# ------------------------------------------------------------------------------
# Slack by unit
# ------------------------------------------------------------------------------
set by_unit {}
dict for {endpoint end} $all_setup { dict set by_unit [unit $endpoint] setup $endpoint $end }
dict for {endpoint end} $all_hold { dict set by_unit [unit $endpoint] hold $endpoint $end }
set unit_rows {}
foreach name [lsort [dict keys $by_unit]] {
    set setup [expr {[dict exists $by_unit $name setup] ? [dict get $by_unit $name setup] : {}}]
    set hold [expr {[dict exists $by_unit $name hold] ? [dict get $by_unit $name hold] : {}}]
    if {![dict size $setup]} continue
    lassign [figures $setup] count failing worst total
    lassign [figures $hold] hold_count hold_failing hold_worst
    lappend unit_rows [list $name $count $failing $worst $total $hold_failing $hold_worst]
}


# ------------------------------------------------------------------------------
# Worst path of each class
# ------------------------------------------------------------------------------
package require json

proc flavour {cell} {
    if {[regexp {_75t_(L|R|SL)$} $cell -> flavour]} { return $flavour }
    return other
}

# Figures of a path from its report: data delay from the clock pin, the
# clock-to-output, cell and wire delay after it, cell count by Vt, and the
# largest load (ps, fF)
proc path_figures {path_end} {
    sta::set_report_path_format json
    tee -variable text -quiet [list sta::report_path_end $path_end]
    sta::set_report_path_format full
    set report [json::json2dict $text]
    set points [dict get $report source_path]
    set clock_path [expr {[dict exists $report source_clock_path] ? [dict get $report source_clock_path] : {}}]
    set first [dict get [lindex $points 0] arrival]
    set launch [expr {[llength $clock_path] ? [dict get [lindex $clock_path end] arrival] : $first}]
    set cell_delay 0.0
    set wire_delay 0.0
    set depth 0
    set counts {L 0 R 0 SL 0 other 0}
    set delays {L 0.0 R 0.0 SL 0.0 other 0.0}
    set load 0.0
    set previous_point [lindex $points 0]
    foreach point [lrange $points 1 end] {
        set delay [expr {([dict get $point arrival] - [dict get $previous_point arrival]) * 1e12}]
        if {[dict get $point instance] eq [dict get $previous_point instance] && [dict get $point instance] ne ""} {
            set cell_delay [expr {$cell_delay + $delay}]
            incr depth
            dict incr counts [flavour [dict get $point cell]]
            dict set delays [flavour [dict get $point cell]] \
                [expr {[dict get $delays [flavour [dict get $point cell]]] + $delay}]
            if {[dict exists $point capacitance]} { set load [expr {max($load, [dict get $point capacitance] * 1e15)}] }
        } else {
            set wire_delay [expr {$wire_delay + $delay}]
        }
        set previous_point $point
    }
    dict create start [dict get $report startpoint] end [dict get $report endpoint] \
        slack [sta::time_sta_ui [$path_end slack]] data [expr {([dict get [lindex $points end] arrival] - $launch) * 1e12}] \
        output [expr {($first - $launch) * 1e12}] cells $cell_delay wires $wire_delay depth $depth counts $counts \
        delays $delays load $load
}
# Each failing class's worst path is found again and read at once, and its
# full report goes to CHECK_PATHS.
if {[info exists ::env(CHECK_PATHS)] && $::env(CHECK_PATHS) ne ""} { close [open $::env(CHECK_PATHS) w] }
set path_rows {}
dict for {name worst} $worst_ends {
    lassign $worst endpoint from slack
    if {$slack >= 0} continue
    set target [expr {[string first / $endpoint] < 0 ? [get_ports $endpoint] : [get_pins $endpoint]}]
    set arguments [list -path_delay max -scenes ${mode}_SS -group_path_count 1 -to $target]
    if {$from ne ""} { lappend arguments -from [lindex $class_objects($from) 0] }
    set path_end [lindex [find_timing_paths {*}$arguments] 0]
    set start [[[$path_end path] start_path] pin]
    lappend path_rows [list $name [path_figures $path_end]]
    if {[info exists ::env(CHECK_PATHS)] && $::env(CHECK_PATHS) ne ""} {
        tee -file $::env(CHECK_PATHS) -append -quiet [list puts "Class $name"]
        tee -file $::env(CHECK_PATHS) -append -quiet [list report_checks -path_delay max -scenes ${mode}_SS \
            -from $start -to $target -fields {fanout cap slew} -digits 1]
    }
}

# ------------------------------------------------------------------------------
# SLVT trial
# ------------------------------------------------------------------------------
# The LVT and RVT logic cells on the eight worst paths of every failing
# endpoint are swapped to SLVT, in rounds until no such cell is left, and
# every class is timed again. Flops, clock gates and clock buffers keep
# their Vt. Nothing is written back.
proc logic_cells {path_end} {
    set start [[[$path_end path] start_path] pin]
    set launch [expr {[$start is_top_level_port] ? "" : [get_full_name [$start instance]]}]
    set found {}
    foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port]} break
        set instance [$pin instance]
        if {[get_full_name $instance] eq $launch} break
        set cell [get_name [get_property $instance liberty_cell]]
        if {[regexp {^(.*)_75t_(L|R)$} $cell -> base] && ![regexp {^(S?DFF|SDF|ICG|DHL|DLL)} $cell]} {
            dict set found [get_full_name $instance] $base
        }
    }
    return $found
}

proc vt_share {} {
    set counts {L 0 R 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {TAPCELL|FILLER|DECAP} $master]} continue
        if {[regexp {_75t_(L|R|SL)$} $master -> flavour]} { dict incr counts $flavour }
    }
    set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
    list [dict get $counts SL] $total [expr {100.0 * [dict get $counts SL] / $total}]
}

set trial_rounds [expr {[info exists ::env(CHECK_SLVT_ROUNDS)] ? $::env(CHECK_SLVT_ROUNDS) : 15}]
set trial_rows {}
lassign [vt_share] slvt cells share
lappend trial_rows [list 0 0 $slvt $share $rows]
set swapped {}
for {set round 1} {$round <= $trial_rounds} {incr round} {
    set failing_ends [find_timing_paths -path_delay max -scenes ${mode}_SS -group_path_count 1000000 \
        -endpoint_path_count 8 -slack_max 0]
    if {![llength $failing_ends]} break
    set cells {}
    foreach path_end $failing_ends { set cells [dict merge $cells [logic_cells $path_end]] }
    set added 0
    dict for {instance base} $cells {
        if {[dict exists $swapped $instance]} continue
        replace_cell [get_cells $instance] ${base}_75t_SL
        dict set swapped $instance $base
        incr added
    }
    if {!$added} break
    set trial {}
    foreach {name class_mode pairs} $classes {
        if {$name ni $timed_classes} continue
        set setup [class_ends $pairs ${mode}_SS max]
        if {![dict size $setup]} continue
        lassign [figures $setup] count failing worst total
        lassign [figures [class_ends $pairs ${mode}_FF min]] hold_count hold_failing hold_worst
        lappend trial [list $name $count $failing $worst $total $hold_failing $hold_worst]
    }
    lassign [figures [class_ends {{} {}} ${mode}_SS max]] count failing worst total
    lassign [figures [class_ends {{} {}} ${mode}_FF min]] hold_count hold_failing hold_worst
    lappend trial [list all $count $failing $worst $total $hold_failing $hold_worst]
    lassign [vt_share] slvt cells share
    lappend trial_rows [list $round $added $slvt $share $trial]
    item INFO "slvt round $round" [format "%d cells swapped, SLVT %d of %d cells (%.1f%%), WNS %s, %d failing, hold %s" \
        $added $slvt $cells $share [slack_text $worst] $failing [slack_text $hold_worst]]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
proc table {title heading rows} {
    set lines [list $title [format "%-20s %9s %8s %9s %10s %8s %9s" {*}$heading]]
    foreach row $rows {
        lassign $row name count failing worst total hold_failing hold_worst
        lappend lines [format "%-20s %9d %8d %9s %10.1f %8d %9s" $name $count $failing [slack_text $worst] \
            $total $hold_failing [slack_text $hold_worst]]
    }
    join $lines "\n"
}

set heading {endpoints failing WNS TNS hold_fail hold_WNS}
set text [table "Classes, $mode mode: setup at SS, hold at FF (ps)" [linsert $heading 0 class] $rows]
append text "\n\n" [table "Units, $mode mode: setup at SS, hold at FF (ps)" [linsert $heading 0 unit] $unit_rows]

if {[llength $path_rows]} {
    set lines {}
    lappend lines "Worst path of each failing class at SS: data delay from the launch clock pin, clock-to-output,"
    lappend lines "cell and wire delay after it, logic depth, logic cells and their delay by Vt (ps), largest load (fF)"
    lappend lines [format "%-18s %7s %6s %6s %6s %6s %5s %9s %9s %9s %6s  %s" class slack data clk_q cells wires depth \
        L R SL load "start -> end"]
    foreach row $path_rows {
        lassign $row name path
        dict with path {
            set by_vt [lmap flavour {L R SL} { format "%d/%.0f" [dict get $counts $flavour] [dict get $delays $flavour] }]
            lappend lines [format "%-18s %+7.1f %6.1f %6.1f %6.1f %6.1f %5d %9s %9s %9s %6.1f  %s -> %s" $name $slack $data \
                $output $cells $wires $depth {*}$by_vt $load $start $end]
        }
    }
    append text "\n\n" [join $lines "\n"]
}

if {[llength $trial_rows] > 1} {
    set lines [list "SLVT trial, $mode mode: cells swapped, SLVT share, setup at SS and hold at FF after each round (ps)"]
    foreach trial $trial_rows {
        lassign $trial round added slvt share trial_classes
        lassign [lindex $trial_classes end] name count failing worst total hold_failing hold_worst
        lappend lines [format "round %2d  %5d cells  SLVT %5d cells (%4.1f%%)  WNS %7s  %4d failing  hold %s" $round \
            $added $slvt $share [slack_text $worst] $failing [slack_text $hold_worst]]
    }
    append text "\n\n" [join $lines "\n"]
    lassign [lindex $trial_rows end] round added slvt share trial_classes
    append text "\n\n" [table "SLVT trial, $mode mode, after round $round (ps)" [linsert $heading 0 class] $trial_classes]
}

if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
    set out [open $::env(CHECK_REPORT) w]
    puts $out $text
    close $out
}
puts $text
finish
