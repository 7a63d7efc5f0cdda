# ==============================================================================
# flow.tcl : procedures common to the zconv layout stages
# ==============================================================================

# The router's own options and messages come from the make include.
set clock_tree_options {}
set passed_sdc_messages {}
set passed_second_sdc_messages {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}

proc flow_fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------
proc library_files {corner} {
    global platform_dir lib_flavours macro_masters
    set files {}
    foreach flavour $lib_flavours {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            lappend files [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
        }
    }
    foreach master $macro_masters {
        lappend files $platform_dir/lib/NLDM/$master.lib
    }
    return $files
}

proc read_libraries {} {
    global lib_corner
    foreach file [library_files $lib_corner] { read_liberty $file }
}

# Every warning while the constraints are read (a pattern that matches
# nothing, a command that does nothing) stops the stage, but for those that
# the make include lets pass.
proc read_checked_sdc {sdc args} {
    global passed_sdc_messages passed_second_sdc_messages
    set passed $passed_sdc_messages
    if {[info exists ::shift_scenes]} { lappend passed {*}$passed_second_sdc_messages }
    tee -variable messages -quiet [list read_sdc {*}$args $sdc]
    foreach line [split $messages "\n"] {
        if {[lsearch -exact [lmap pattern $passed { string match $pattern $line }] 1] >= 0} continue
        if {[string match -nocase "*warning*" $line] || [string match -nocase "*error*" $line]} {
            flow_fail "constraints $sdc: [string trim $line]"
        }
    }
}

proc read_constraints {} {
    global sdc_files
    foreach sdc $sdc_files { read_checked_sdc $sdc }
}

# Corners of timing_corners, each with the func scene made first. The macros
# have one view, which serves every corner.
proc read_corners {} {
    global timing_corners
    define_corners {*}[lmap corner $timing_corners { string cat func_ $corner }]
    foreach corner $timing_corners {
        foreach file [library_files $corner] { read_liberty -corner func_$corner $file }
    }
}

# Both modes, the shift mode with scenes of its own from its first reading.
proc read_modes {} {
    global sdc_files shift_sdc_files timing_corners
    foreach sdc $sdc_files { read_checked_sdc $sdc -mode func }
    if {![info exists ::shift_scenes]} {
        set_mode shift
        foreach corner $timing_corners {
            define_scene shift_$corner -mode shift -liberty [library_files $corner]
        }
        set_mode func
        set ::shift_scenes 1
    }
    foreach sdc $shift_sdc_files { read_checked_sdc $sdc -mode shift }
}

proc load_stage {name} {
    global results_dir
    read_db $results_dir/$name.odb
    read_libraries
    read_constraints
}

proc load_timed_stage {name} {
    global results_dir
    read_db $results_dir/$name.odb
    read_corners
    read_modes
}

proc save_stage {name} {
    global results_dir
    write_db $results_dir/$name.odb
    write_def $results_dir/$name.def
}

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------
proc find_macro {master suffix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match "*$suffix*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        flow_fail "expected one $master named *$suffix*, found [llength $found]"
    }
    return [lindex $found 0]
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
proc check_supply_pins {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                if {$open < 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
                incr open
            }
        }
    }
    if {$open} { flow_fail "$open supply pins unconnected" }
}

proc check_macro_places {} {
    global macro_halo
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [dbu 0.001]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { flow_fail "macro $name is not fixed" }
        set box [$inst getBBox]
        set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign $coords x1 y1 x2 y2
        if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} {
            flow_fail "macro $name lies outside the die"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} { flow_fail "macro $name is off the manufacturing grid" }
        foreach {other others} $boxes {
            lassign $others a1 b1 a2 b2
            set halo [dbu $macro_halo]
            if {$x1 < $a2 + 2 * $halo && $a1 < $x2 + 2 * $halo && $y1 < $b2 + 2 * $halo && $b1 < $y2 + 2 * $halo} {
                flow_fail "macros $name and $other overlap with their halos"
            }
        }
        lappend boxes $name $coords
    }
}

proc unread_input {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    expr {$net eq "NULL" || ![llength [$net getITerms]]}
}

# Endpoints without a check and inputs without a delay fail, except those
# that a set_max_delay bounds, as on the asynchronous reset pins, and inputs
# that nothing reads.
proc check_constrained {report} {
    check_setup -verbose -unconstrained_endpoints -no_input_delay > $report
    set file [open $report]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    set loose {}
    foreach line $lines {
        if {[string match Warning* $line]} continue
        set name [string trim $line]
        if {$name eq ""} continue
        set port [get_ports -quiet $name]
        if {[llength $port] && [get_property $port direction] eq "input"} {
            if {[unread_input $name]} continue
            tee -variable paths -quiet [list report_checks -from $port -format end]
        } else {
            set pin [get_pins -quiet $name]
            if {![llength $pin]} { set pin $port }
            tee -variable paths -quiet [list report_checks -to $pin -format end]
        }
        if {![string match "*group path delay*" $paths]} { lappend loose $name }
    }
    if {[llength $loose]} {
        flow_fail "[llength $loose] unconstrained ports or endpoints: [lrange $loose 0 9]"
    }
}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# Cuts the supply wires back to the edges of a keep-out box that touches the
# die's north-east corner. Wires running along x end at its west edge, wires
# running along y end at its south edge, and vias centred inside it go. A rail
# centred on the south edge stays, since it serves the row below, and so do
# the vias on it with their M3 fill patches, without which the via stacks
# there break the rectangle rule of M3.
proc trim_supply_wires {left bottom} {
    set block  [ord::get_db_block]
    set left   [dbu $left]
    set bottom [dbu $bottom]
    set trimmed 0
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                set x1 [$box xMin]
                set y1 [$box yMin]
                set x2 [$box xMax]
                set y2 [$box yMax]
                if {$x2 <= $left || $y2 <= $bottom} continue
                if {[$box isVia]} {
                    if {($x1 + $x2) / 2 > $left && ($y1 + $y2) / 2 > $bottom} {
                        odb::dbSBox_destroy $box
                        incr trimmed
                    }
                    continue
                }
                set shape [$box getWireShapeType]
                if {$shape eq "DRCFILL"} {
                    if {($x1 + $x2) / 2 > $left && ($y1 + $y2) / 2 > $bottom} {
                        odb::dbSBox_destroy $box
                        incr trimmed
                    }
                    continue
                }
                if {$shape eq "FOLLOWPIN" && ($y1 + $y2) / 2 <= $bottom} continue
                set layer [$box getTechLayer]
                if {$x2 - $x1 >= $y2 - $y1} {
                    set x2 $left
                } else {
                    set y2 $bottom
                }
                odb::dbSBox_destroy $box
                if {$x2 > $x1 && $y2 > $y1} {
                    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 $shape
                }
                incr trimmed
            }
        }
        foreach bterm [[$block findNet $name] getBTerms] {
            foreach bpin [$bterm getBPins] {
                set boxes {}
                set cut 0
                foreach box [$bpin getBoxes] {
                    set x1 [$box xMin]
                    set y1 [$box yMin]
                    set x2 [$box xMax]
                    set y2 [$box yMax]
                    if {$x2 > $left && $y2 > $bottom} {
                        if {$x2 - $x1 >= $y2 - $y1} { set x2 $left } else { set y2 $bottom }
                        set cut 1
                    }
                    if {$x2 > $x1 && $y2 > $y1} { lappend boxes [list [$box getTechLayer] $x1 $y1 $x2 $y2] }
                }
                if {!$cut} continue
                odb::dbBPin_destroy $bpin
                if {![llength $boxes]} continue
                set trimmed_pin [odb::dbBPin_create $bterm]
                foreach box $boxes { odb::dbBox_create $trimmed_pin {*}$box }
                $trimmed_pin setPlacementStatus FIRM
                incr trimmed
            }
        }
    }
    return $trimmed
}

# Each M1 follow-pin rail without an M1-M2 via takes the via of a rail of
# the same span.
proc join_rail_vias {} {
    set block [ord::get_db_block]
    set added 0
    foreach name {VDD VSS} {
        set rails {}
        set vias {}
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} continue
                    lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $via]
                } elseif {[$box getWireShapeType] eq "FOLLOWPIN" && [[$box getTechLayer] getName] eq "M1"} {
                    lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $swire]
                }
            }
        }
        foreach rail $rails {
            lassign $rail x1 y1 x2 y2 swire
            set joined 0
            set template NULL
            foreach via $vias {
                lassign $via vx1 vy1 vx2 vy2 master
                if {$vx2 > $x1 && $vx1 < $x2 && $vy2 > $y1 && $vy1 < $y2} { set joined 1; break }
                if {$vx1 > $x1 && $vx1 - $x1 == $x2 - $vx2 && $vx1 - $x1 < 100} { set template $master }
            }
            if {$joined} continue
            if {$template eq "NULL"} {
                flow_fail "$name rail at [microns $x1] [microns $y1] has no M1-M2 via and no rail of its span to copy"
            }
            odb::dbSBox_create $swire $template [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] FOLLOWPIN
            incr added
        }
    }
    return $added
}

# Every path between the two clocks must fall under a crossing's bound; a
# path timed in a clock's own group is a crossing that the constraints miss.
proc check_crossings {clocks} {
    set missed {}
    foreach from $clocks {
        foreach to $clocks {
            if {$from eq $to} continue
            tee -variable paths -quiet [list report_checks -from [get_clocks $from] -to [get_clocks $to] \
                -format end -group_path_count 3 -path_delay max]
            set group ""
            foreach line [split $paths "\n"] {
                if {[regexp {group (.+)$} $line -> group]} continue
                if {$group ne "path delay" && [regexp {^(\S+) .*\((MET|VIOLATED)\)} $line -> endpoint]} {
                    lappend missed "$from to $to at $endpoint"
                }
            }
        }
    }
    if {[llength $missed]} {
        flow_fail "crossings without a bound: [join $missed {; }]"
    }
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Rising clock arrival at a pin in one scene, midway between early and late
proc clock_arrival {scene clock pin} {
    tee -variable text -quiet [list report_arrival -scene $scene -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
    expr {($early + $late) / 2}
}

# Clock pin arrivals of a clock's registers and of the macros, by pin name.
# Clock gates are left out, as in the port budgets.
proc clock_pin_arrivals {scene clock} {
    set found {registers {} macros {}}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
        set arrival [clock_arrival $scene $clock $pin]
        if {$arrival ne ""} { dict set found registers [get_full_name $pin] $arrival }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {![llength $pin] || ![get_property $pin is_clock]} continue
            set arrival [clock_arrival $scene $clock $pin]
            if {$arrival ne ""} { dict set found macros [get_full_name $pin] $arrival }
        }
    }
    return $found
}

# Tracks over capacity, summed over the gcell edges of a congestion report
proc congestion_overflow {report} {
    if {![file exists $report]} { return 0 }
    set file [open $report]
    set text [read $file]
    close $file
    set overflow 0
    foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text] {
        incr overflow [expr {$usage - $capacity}]
    }
    return $overflow
}

# Markers in a detailed routing report, one per violation entry
proc route_markers {report} {
    if {![file exists $report]} { return 0 }
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

# Worst setup slack, total negative setup slack and worst hold slack of each
# scene, in ps
proc report_scene_slacks {} {
    puts [format "%-10s %10s %10s %10s" scene setup_ps tns_ps hold_ps]
    foreach scene [sta::scenes] {
        puts [format "%-10s %10.1f %10.1f %10.1f" [$scene name] \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    }
}

# How each scene times each clock at a sample of register clock pins, as the
# paths are tagged there (propagated or ideal). A stage calls it just before
# it repairs timing. Before the tree every clock must be ideal, after it
# every clock propagated in every mode and corner, or the stage stops.
proc check_repair_clocks {stage expected} {
    set pins {}
    foreach clock [all_clocks] {
        if {[$clock is_virtual]} continue
        set registers [all_registers -clock [get_name $clock] -clock_pins]
        set step [expr {max(1, [llength $registers] / 16)}]
        for {set index 0} {$index < [llength $registers]} {incr index $step} {
            lappend pins [lindex $registers $index]
        }
    }
    sta::worst_slack_cmd max
    set found {}
    foreach pin $pins {
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> scene clock kind]} {
                dict lappend found "$scene $clock" $kind
            }
        }
        $paths finish
    }
    set misses {}
    foreach scene [sta::scenes] {
        foreach clock [all_clocks] {
            if {[$clock is_virtual]} continue
            set key "[$scene name] [get_name $clock]"
            if {![dict exists $found $key]} {
                lappend misses "$key: no path at the sampled clock pins"
                continue
            }
            set kinds [lsort -unique [dict get $found $key]]
            puts [format "repair clocks %-7s %-9s %-8s %s at %d pins" $stage [$scene name] [get_name $clock] \
                [expr {$kinds eq {prop} ? "propagated" : ($kinds eq {ideal} ? "ideal" : "mixed")}] \
                [llength [dict get $found $key]]]
            if {$kinds ne [expr {$expected eq "propagated" ? "prop" : "ideal"}]} {
                lappend misses "$key: $kinds, $expected expected"
            }
        }
    }
    if {[llength $misses]} { flow_fail "repair in $stage would time [join $misses {; }]" }
}

# Buffers and inverters between a port and the pins that it reaches
proc report_scan_enable_tree {port} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $port] getNet]]
    set buffers 0
    set levels 0
    set widest 0
    set ends 0
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                incr loads
                set inst [$iterm getInst]
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    incr buffers
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                } else {
                    incr ends
                }
            }
            set widest [expr {max($widest, $loads)}]
        }
        if {[llength $next]} { incr levels }
        set nets $next
    }
    puts "$port tree: $buffers buffers and inverters in $levels levels, widest net $widest loads, $ends end pins"
}
# First region, in the order of the table, whose box holds the point
proc region_of {regions x y} {
    foreach {name box modules} $regions {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { return $name }
    }
    return other
}

# Cell area by region over the row area left to it, and the share of each
# region's own registers that landed inside it.
proc report_region_density {regions file} {
    set block [ord::get_db_block]
    set names {}
    foreach {name box modules} $regions { lappend names $name }
    lappend names other
    foreach name $names {
        set free($name) 0.0
        set used($name) 0.0
        set own($name) 0
        set home($name) 0
    }

    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set height [microns [expr {[$box yMax] - [$box yMin]}]]
        set open [list [list [microns [$box xMin]] [microns [$box xMax]]]]
        foreach {name region modules} $regions {
            lassign $region x1 y1 x2 y2
            if {$y < $y1 || $y >= $y2} continue
            set rest {}
            foreach piece $open {
                lassign $piece a b
                set low [expr {max($a, $x1)}]
                set high [expr {min($b, $x2)}]
                if {$high <= $low} { lappend rest $piece; continue }
                set free($name) [expr {$free($name) + ($high - $low) * $height}]
                if {$low > $a} { lappend rest [list $a $low] }
                if {$high < $b} { lappend rest [list $high $b] }
            }
            set open $rest
        }
        foreach piece $open {
            set free(other) [expr {$free(other) + ([lindex $piece 1] - [lindex $piece 0]) * $height}]
        }
    }

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set box [$inst getBBox]
        set name [region_of $regions [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                                     [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        set used($name) [expr {$used($name) + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {![$master isSequential]} continue
        foreach {region box modules} $regions {
            foreach pattern $modules {
                if {[string match $pattern [$inst getName]]} {
                    incr own($region)
                    if {$name eq $region} { incr home($region) }
                    break
                }
            }
        }
    }

    set out [open $file w]
    puts $out [format "%-14s %10s %10s %8s %14s" region free_um2 cells_um2 density own_registers]
    foreach name $names {
        set density [expr {$free($name) > 0 ? 100 * $used($name) / $free($name) : 0}]
        set share [expr {$own($name) ? [format "%d/%d" $home($name) $own($name)] : "-"}]
        puts $out [format "%-14s %10.0f %10.0f %7.1f%% %14s" $name $free($name) $used($name) $density $share]
    }
    close $out
}
