# ==============================================================================
# floorplan_check.tcl : zconv placement against the floorplan targets
# ==============================================================================
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow/zconv"}]

set failures 0
proc item {name passed text} {
    global failures
    puts [format "%-5s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
    if {!$passed} { incr failures }
}

proc finish {} {
    global failures
    if {$failures} {
        puts "FLOORPLAN CHECK FAIL: $failures items failed"
        exit 1
    }
    puts "FLOORPLAN CHECK PASS"
    exit 0
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
if {[catch {
    source $flow_dir/setup.tcl
    source $flow_dir/spares.tcl
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
    read_def $::env(CHECK_DEF)
} message]} {
    item inputs 0 "cannot read the settings or the layout: $message"
    finish
}

set block [ord::get_db_block]
set unit  [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::unit} }
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }

# overlap of two boxes in um, along the narrower side
proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set width  [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set height [expr {min($ay2, $by2) - max($ay1, $by1)}]
    expr {min($width, $height)}
}

# The notch as the floorplan cuts it, with a tolerance for the rail that
# runs along its south edge and serves the row below.
set tolerance 0.05
set notch [list $notch_left $notch_bottom $box_width $box_height]
set instance_count [llength [$block getInsts]]
item inputs [expr {$instance_count > 0}] "$::env(CHECK_DEF): $instance_count instances"

# Any error inside the checks fails the run with its message.
if {[catch {
# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------
lassign [box_um [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
set outline_ok [expr {abs($die_x1) < 0.01 && abs($die_y1) < 0.01 \
    && abs($die_x2 - $box_width) < 0.01 && abs($die_y2 - $box_height) < 0.01}]
item outline $outline_ok [format "die %.2f x %.2f um, box %.2f x %.2f um" \
    [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}] $box_width $box_height]

set core_x1 1e9
set core_y1 1e9
set core_x2 -1e9
set core_y2 -1e9
foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] x1 y1 x2 y2
    set core_x1 [expr {min($core_x1, $x1)}]
    set core_y1 [expr {min($core_y1, $y1)}]
    set core_x2 [expr {max($core_x2, $x2)}]
    set core_y2 [expr {max($core_y2, $y2)}]
}
set l_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1) \
    - max(0, $core_x2 - $notch_left) * max(0, $core_y2 - $notch_bottom)}]
set used 0.0
# fill and decap count as free room, as in the sign-off figure
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {[llength [$block getRows]] && $l_area > 0 ? 100 * $used / $l_area : 0}]
set spread 5.0
item utilization [expr {abs($utilization - $target_utilization) <= $spread}] \
    [format "%.1f%% of the L's core (target %.0f%%, within %.0f points)" $utilization $target_utilization $spread]

# ------------------------------------------------------------------------------
# Notch
# ------------------------------------------------------------------------------
set found {}
foreach row [$block getRows] {
    if {[overlap [box_um [$row getBBox]] $notch] > $tolerance} { lappend found [$row getName] }
}
item notch_rows [expr {![llength $found]}] "[llength $found] rows reach into the notch [lrange $found 0 2]"

set found {}
foreach inst [$block getInsts] {
    if {[overlap [box_um [$inst getBBox]] $notch] > $tolerance} { lappend found [$inst getName] }
}
item notch_cells [expr {![llength $found]}] "[llength $found] instances in the notch [lrange $found 0 2]"

set found {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlap [box_um $box] $notch] > $tolerance} {
                lappend found "[$net getName] [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]"
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[overlap [box_um $box] $notch] > $tolerance} { lappend found "pin [$bterm getName]" }
            }
        }
    }
}
item notch_supply [expr {![llength $found]}] "[llength $found] supply shapes or pins in the notch [lrange $found 0 2]"

# Signal routes are read from the DEF text: each segment of a ROUTED path.
set routed 0
set found {}
set file [open $::env(CHECK_DEF)]
set in_nets 0
while {[gets $file line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1; continue }
    if {[regexp {^END NETS} $line]} break
    if {!$in_nets || ![regexp {(ROUTED|NEW) +(\S+) (.*)} $line -> kind layer rest]} continue
    incr routed
    set points [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)} $rest]
    set last {}
    foreach {whole x y} $points {
        if {$x eq "*"} { set x [lindex $last 0] }
        if {$y eq "*"} { set y [lindex $last 1] }
        set here [list [um $x] [um $y]]
        if {[llength $last]} {
            set segment [list [expr {min([lindex $last 0], [lindex $here 0])}] [expr {min([lindex $last 1], [lindex $here 1])}] \
                              [expr {max([lindex $last 0], [lindex $here 0])}] [expr {max([lindex $last 1], [lindex $here 1])}]]
        } else {
            set segment [concat $here $here]
        }
        lassign $segment x1 y1 x2 y2
        if {$x2 > $notch_left + $tolerance && $y2 > $notch_bottom + $tolerance} { lappend found "$layer at [format {%.2f %.2f} $x2 $y2]" }
        set last $here
    }
}
close $file
item notch_signals [expr {![llength $found]}] "$routed routed segments, [llength $found] in the notch [lrange $found 0 2]"

set covered {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lassign [box_um $box] x1 y1 x2 y2
    if {$x1 <= $notch_left + 0.5 && $y1 <= $notch_bottom + 0.5 && $x2 >= $box_width - 0.01 && $y2 >= $box_height - 0.01} {
        lappend covered [[$box getTechLayer] getName]
    }
}
set blocked 0
foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] x1 y1 x2 y2
    if {$x1 <= $notch_left + 0.5 && $y1 <= $notch_bottom + 0.5 && $x2 >= $box_width - 0.01 && $y2 >= $box_height - 0.01} { set blocked 1 }
}
set missing {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$layer ni $covered} { lappend missing $layer }
}
item notch_blockages [expr {$blocked && ![llength $missing]}] \
    "placement blockage [expr {$blocked ? "present" : "missing"}], routing obstructions missing on: [expr {[llength $missing] ? $missing : "none"}]"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

set wrong {}
set matched 0
foreach {suffix master orient} $macro_plan {
    set insts [lmap inst $macros { expr {[[$inst getMaster] getName] eq $master && [string match "*$suffix*" [$inst getName]] ? $inst : [continue]} }]
    if {[llength $insts] != 1} { lappend wrong "$suffix: [llength $insts] found"; continue }
    set inst [lindex $insts 0]
    set expected [expr {[string match *_even $suffix] ? "MY" : "R0"}]
    if {$orient ne $expected} { lappend wrong "$suffix: settings say $orient" }
    if {[$inst getOrient] ne $expected} { lappend wrong "$suffix: [$inst getOrient], not $expected" }
    incr matched
}
item orientation [expr {![llength $wrong] && $matched == [llength $macros]}] \
    "$matched of [llength $macros] macros; even banks MY, odd banks and tap stores R0 [join $wrong {; }]"

# Boxes in database units, so the pass over all cells stays cheap.
set halo [expr {round($macro_halo * $unit)}]
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list $inst [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set found {}
foreach {first} $keepouts {
    lassign $first inst x1 y1 x2 y2
    foreach second $keepouts {
        lassign $second other a1 b1 a2 b2
        if {$other eq $inst} continue
        if {min($x2, $a2) - max($x1, $a1) > $halo && min($y2, $b2) - max($y1, $b1) > $halo} {
            lappend found "[$inst getName] and [$other getName]"
        }
    }
}
foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    set box [$cell getBBox]
    set cx1 [$box xMin]
    set cy1 [$box yMin]
    set cx2 [$box xMax]
    set cy2 [$box yMax]
    foreach keepout $keepouts {
        lassign $keepout inst x1 y1 x2 y2
        if {$cx1 < $x2 && $cx2 > $x1 && $cy1 < $y2 && $cy2 > $y1} { lappend found "[$cell getName] by [$inst getName]" }
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach keepout $keepouts {
        lassign $keepout inst x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            lappend found "row [$row getName] by [$inst getName]"
        }
    }
}
item halos [expr {![llength $found]}] "$macro_halo um around every macro, [llength $found] intrusions [lrange $found 0 2]"

set found {}
foreach inst $macros {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    set name [$inst getName]
    if {[string match *u_hist_* $name]} {
        if {$x1 < $bank_row_west - 1e-6 || $x2 > $notch_left || abs($y2 - $bank_top) > 1.0} { lappend found $name }
    } elseif {[expr {hypot(max(0, max($x1 - $notch_left, $notch_left - $x2)), max(0, max($y1 - $notch_bottom, $notch_bottom - $y2)))}] > $tap_gap + $macro_halo} {
        lappend found $name
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend found "$name not fixed" }
}
item macro_places [expr {![llength $found]}] \
    "banks between the west strip and the notch with their tops at [format %.1f $bank_top] um, tap stores at the inside corner [join $found {, }]"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} { return {} }
    box_um [[lindex [$bterm getBPins] 0] getBBox]
}

proc ports {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
        }
    }
    return $names
}

set edge 0.5
set sides {}
set wrong {}
foreach name [ports $north_pins] {
    lassign [pin_box $name] x1 y1 x2 y2
    if {$y2 < $box_height - $edge || $x2 > $notch_left} { lappend wrong $name }
}
lappend sides "north [llength [ports $north_pins]]"
set sample_top 0
foreach name [ports $west_pins] {
    lassign [pin_box $name] x1 y1 x2 y2
    if {$x1 > $edge} { lappend wrong $name }
    set sample_top [expr {max($sample_top, $y2)}]
}
lappend sides "west [llength [ports $west_pins]]"
foreach name [ports $scan_pins] {
    lassign [pin_box $name] x1 y1 x2 y2
    if {$x1 > $edge || $y1 <= $sample_top} { lappend wrong $name }
}
lappend sides "scan [llength [ports $scan_pins]]"
foreach name [ports $east_pins] {
    lassign [pin_box $name] x1 y1 x2 y2
    if {$x2 < $box_width - $edge || $y2 > $notch_bottom} { lappend wrong $name }
}
lappend sides "east [llength [ports $east_pins]]"
set on_west 0
set on_south 0
foreach name [ports {tap_*}] {
    lassign [pin_box $name] x1 y1 x2 y2
    if {abs($x2 - $notch_left) < $edge && $y1 >= $notch_bottom - $edge} {
        incr on_west
    } elseif {abs($y2 - $notch_bottom) < $edge && $x1 >= $notch_left - $edge} {
        incr on_south
    } else {
        lappend wrong $name
    }
}
if {!$on_west || !$on_south} { lappend wrong "tap link on one notch edge only" }
lappend sides "notch $on_west + $on_south"
set placed 0
foreach bterm [$block getBTerms] { if {[llength [$bterm getBPins]]} { incr placed } }
item pin_sides [expr {![llength $wrong] && $placed == [llength [$block getBTerms]]}] \
    "[join $sides {, }]; [llength $wrong] misplaced [lrange $wrong 0 3]"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set found {}
if {[lindex [split $signal_layers -] end] ne $top_signal_layer} { lappend found "settings: signal layers $signal_layers" }
foreach bterm [$block getBTerms] {
    set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {!$supply && [$layer getRoutingLevel] > $top_level} { lappend found "pin [$bterm getName] on [$layer getName]" }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} { lappend found "special [$net getName]" }
        }
    }
}
set file [open $::env(CHECK_DEF)]
set in_nets 0
while {[gets $file line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1; continue }
    if {[regexp {^END NETS} $line]} break
    if {$in_nets && [regexp {(ROUTED|NEW) +(M8|M9)\s} $line -> kind layer]} { lappend found "signal wire on $layer" }
}
close $file
set supply_layers_used {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { lappend found "no $name net"; continue }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { dict set supply_layers_used [[$box getTechLayer] getName] 1 }
        }
    }
}
foreach layer $supply_layers { if {![dict exists $supply_layers_used $layer]} { lappend found "no supply mesh on $layer" } }
item routing_layers [expr {![llength $found]}] \
    "signals M1 to $top_signal_layer, $supply_layers for supply only [lrange $found 0 3]"

# Each sign-off power source must lie on an M9 strap of its own net.
set sources_file [expr {[info exists ::env(POWER_SOURCES)] ? $::env(POWER_SOURCES) : "signoff/zconv_power.toml"}]
set file [open $sources_file]
set text [read $file]
close $file
set found {}
set count 0
foreach net {VDD VSS} {
    if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $text -> points]} { lappend found "no $net sources"; continue }
    set straps {}
    set supply [$block findNet $net]
    if {$supply ne "NULL"} {
        foreach swire [$supply getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} { lappend straps [box_um $box] }
            }
        }
    }
    foreach {whole layer x y} [regexp -all -inline {\["(M9)", ([0-9.]+), ([0-9.]+)\]} $points] {
        incr count
        set on 0
        foreach strap $straps {
            lassign $strap x1 y1 x2 y2
            if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { set on 1; break }
        }
        if {!$on} { lappend found "$net $x $y" }
    }
}
item power_sources [expr {$count > 0 && ![llength $found]}] \
    "$count sources in $sources_file, [llength $found] off their net's M9 straps [lrange $found 0 2]"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# loads of a net, through buffers that repair may have put in
proc loads {net {depth 0}} {
    set found {}
    if {$net eq "NULL" || $depth > 6} { return {} }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { set found [concat $found [loads [$output getNet] [expr {$depth + 1}]]] }
            }
        } else {
            lappend found [list $inst [[$iterm getMTerm] getName]]
        }
    }
    return $found
}

# The clock port behind a flop, through gates and buffers. Clock nets are
# wide, so the port found for each net is kept.
proc clock_port {inst} {
    global clock_ports
    set iterm [$inst findITerm CLK]
    set first [$iterm getNet]
    if {$first ne "NULL" && [info exists clock_ports($first)]} { return $clock_ports($first) }
    set port ""
    for {set depth 0} {$depth < 20} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        if {[llength [$net getBTerms]]} { set port [[lindex [$net getBTerms] 0] getName]; break }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver [$candidate getInst]; break } }
        if {$driver eq ""} break
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
        if {$iterm eq "NULL"} break
    }
    if {$first ne "NULL"} { set clock_ports($first) $port }
    return $port
}

set found {}
set lengths {}
set chained {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} { lappend found "scan_in\[$chain\] missing"; continue }
    set next [lmap load [loads [$port getNet]] { expr {[lindex $load 1] eq "SI" ? [lindex $load 0] : [continue]} }]
    set clocks {}
    set length 0
    set last ""
    while {[llength $next] == 1} {
        set flop [lindex $next 0]
        if {[dict exists $chained [$flop getName]]} { lappend found "chain $chain loops at [$flop getName]"; break }
        dict set chained [$flop getName] $chain
        dict set clocks [clock_port $flop] 1
        incr length
        set last $flop
        set outputs [loads [[$flop findITerm QN] getNet]]
        set next [lmap load $outputs { expr {[lindex $load 1] eq "SI" ? [lindex $load 0] : [continue]} }]
        set ends [lmap load $outputs { expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [continue]} }]
    }
    if {[llength $next] > 1} { lappend found "chain $chain forks" }
    if {$last eq "" || "scan_out\[$chain\]" ni $ends} { lappend found "chain $chain does not reach scan_out\[$chain\]" }
    if {[dict size $clocks] != 1} { lappend found "chain $chain has clocks [dict keys $clocks]" }
    if {$chain == $cfg_chain && [dict keys $clocks] ne $scan_cfg_clock} { lappend found "chain $chain is not the $scan_cfg_clock chain" }
    if {$last ne "" && [string match $sync_first_stage [$last getName]]} { lappend found "chain $chain ends on [$last getName]" }
    if {$chain != $cfg_chain} { lappend lengths $length }
    set length_of($chain) $length
}
# Spare flops are tied off and must stay out of every chain.
set flops 0
set spare_flops 0
set spares_chained 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    if {[string match ${spare_prefix}* [$inst getName]]} {
        incr spare_flops
        if {[dict exists $chained [$inst getName]]} {
            incr spares_chained
            lappend found "spare [$inst getName] in chain [dict get $chained [$inst getName]]"
        }
        continue
    }
    incr flops
    if {![dict exists $chained [$inst getName]]} {
        if {[llength $found] < 8} { lappend found "[$inst getName] in no chain" }
    }
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
if {$spread < 0 || $spread > 2} { lappend found "core chains differ by $spread flops" }
item scan_chains [expr {![llength $found]}] \
    "[expr {[dict size $chained] - $spares_chained}] of $flops flops in $scan_chains chains, core chains [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}] to [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}], cfg_clk chain [expr {[info exists length_of($cfg_chain)] ? $length_of($cfg_chain) : 0}], [expr {$spare_flops - $spares_chained}] spare flops on no chain [lrange $found 0 3]"

} message]} {
    item checks 0 "stopped: [lindex [split $message "\n"] 0]"
}

finish
