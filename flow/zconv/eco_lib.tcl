# ==============================================================================
# eco_lib.tcl : procedures of the ECO stages on a routed database
# ==============================================================================

# ASAP7 has one set of extraction rules, and a SPEF read without a corner
# serves every scene.
proc extract_routed {{name eco}} {
    global platform_dir results_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $results_dir/$name.spef
    read_spef $results_dir/$name.spef
}

proc limit_violations {} {
    list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]
}

# Master, location and orientation of every cell but the fillers
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        dict set places [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# Pins of every signal net
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
        foreach bterm [$net getBTerms] { lappend names [$bterm getName] }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Cells inserted, resized, moved or removed between two snapshots
proc cell_changes {before after} {
    set changes [dict create]
    dict for {name place} $after {
        if {![dict exists $before $name]} {
            dict set changes $name [list inserted [lindex $place 0]]
            continue
        }
        set old [dict get $before $name]
        if {[lindex $old 0] ne [lindex $place 0]} {
            dict set changes $name [list resized "[lindex $old 0] -> [lindex $place 0]"]
        } elseif {$old ne $place} {
            dict set changes $name [list moved [lindex $place 0]]
        }
    }
    dict for {name place} $before {
        if {![dict exists $after $name]} { dict set changes $name [list removed [lindex $place 0]] }
    }
    return $changes
}

proc signal_iterm {inst output} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { return $iterm }
    }
    return NULL
}

# Cause of a change, as the net of a limit repair or the worst endpoint
# through the cell of a timing repair. An inserted cell goes by its input
# net, which keeps the old name.
proc change_cause {step name kind} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { return "" }
    set iterm [signal_iterm $inst [expr {$kind ne "inserted"}]]
    if {$iterm eq "NULL"} { return "" }
    set cause "net [[$iterm getNet] getName]"
    set output [signal_iterm $inst 1]
    if {$step eq "design" || $output eq "NULL"} { return $cause }
    set pin [get_pins "$name/[[$output getMTerm] getName]"]
    set side [expr {$step eq "hold" ? "min" : "max"}]
    set ends [find_timing_paths -through $pin -path_delay $side -sort_by_slack -group_path_count 1 \
        -scenes [lmap scene [sta::scenes] { $scene name }]]
    if {![llength $ends]} { return $cause }
    set end [lindex $ends 0]
    format "endpoint %s (%.1f ps)" [get_full_name [get_property $end endpoint]] [expr {1e12 * [$end slack]}]
}

proc destroy_wires {names} {
    set destroyed 0
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
    return $destroyed
}

# Hold padding may use only the listed buffers, so every other buffer is
# barred for this call and the usual list applies again after it. The
# router's own hold repair options come from the make include, if any.
proc repair_hold_padding {} {
    global eco_hold_buffers eco_hold_margin eco_setup_margin eco_hold_options layout_dont_use
    if {![info exists eco_hold_options]} { set eco_hold_options {} }
    set barred_buffers {}
    foreach cell [get_lib_cells *] {
        if {[$cell is_buffer] && [get_name $cell] ni $eco_hold_buffers} { lappend barred_buffers $cell }
    }
    set_dont_use $barred_buffers
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin {*}$eco_hold_options
    unset_dont_use $barred_buffers
    set_dont_use $layout_dont_use
}

# Nets whose pins changed, or whose cells changed or moved
proc touched_nets {original_places original_pins} {
    set touched [dict create]
    dict for {name pins} [net_pins] {
        if {![dict exists $original_pins $name] || [dict get $original_pins $name] ne $pins} { dict set touched $name 1 }
    }
    dict for {name change} [cell_changes $original_places [cell_places]] {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
        }
    }
    return [dict keys $touched]
}

# On a routed block the router can stop with DRT-1231, a pin without access
# point, on a net that the change left alone. That net loses its wires too,
# and the route runs again.
proc route_touched {route_report} {
    for {set attempt 1} {1} {incr attempt} {
        set messages ""
        if {![catch {tee -variable messages [list detailed_route -output_drc $route_report -verbose 1]} error]} break
        set blocked {}
        foreach {match pin} [regexp -all -inline {No access point for (\S+?)\.(?:\s|$)} $messages] {
            set iterm [[ord::get_db_block] findITerm [string map {\\ {}} $pin]]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend blocked [[$iterm getNet] getName] }
        }
        set blocked [lsort -unique $blocked]
        if {![regexp {DRT-1231} $error] || ![llength $blocked] || $attempt > 3} {
            flow_fail "detailed route: $error"
        }
        puts "eco: route again without the wires of [join $blocked {, }]"
        destroy_wires $blocked
    }
}
