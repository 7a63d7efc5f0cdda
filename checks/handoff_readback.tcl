# ==============================================================================
# handoff_readback.tcl : zconv hand-off views read back
# ==============================================================================
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow/zconv"}]
set flow_lib [expr {[info exists ::env(FLOW_LIB)] ? $::env(FLOW_LIB) : "flow/lib"}]

set failures 0
proc item {status name text} {
    global failures
    puts [format "%-5s %-24s %s" $status $name $text]
    if {$status eq "FAIL"} { incr failures }
}

proc finish {} {
    global failures label
    if {$failures} {
        puts "READBACK $label FAIL: $failures items failed"
        exit 1
    }
    puts "READBACK $label PASS"
    exit 0
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

# Runs one read. An error fails it, and so does every warning when the file
# is a hand-off view, but for the patterns in passed. The kit's own files
# may warn.
proc checked_read {name view command {passed {}}} {
    set messages ""
    if {[catch {tee -variable messages -quiet $command} result]} {
        item FAIL $name "[string trim $result]"
        return 0
    }
    set bad {}
    foreach line [split $messages "\n"] {
        if {[lsearch -exact [lmap pattern $passed { string match $pattern $line }] 1] >= 0} continue
        if {[string match -nocase "*error*" $line] || ($view && [string match -nocase "*warning*" $line])} {
            lappend bad [string trim $line]
        }
    }
    if {[llength $bad]} {
        foreach line [lrange $bad 0 9] { item FAIL $name $line }
        if {[llength $bad] > 10} { item FAIL $name "[expr {[llength $bad] - 10}] more messages" }
        return 0
    }
    return 1
}

# Ports of the top module with direction and bus range
proc netlist_ports {file top} {
    set in [open $file]
    set ports {}
    set inside 0
    while {[gets $in line] >= 0} {
        if {!$inside} {
            if {[regexp "^\\s*module\\s+$top\\M" $line]} { set inside 1 }
            continue
        }
        if {[regexp {^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^\s;]+)\s*;} $line -> direction range msb lsb name]} {
            lappend ports [list $name $direction $msb $lsb]
        } elseif {[llength $ports] && [regexp {^\s*(wire|assign|endmodule|[A-Za-z_]\S*\s+\S+\s*\()} $line]} {
            break
        }
    }
    close $in
    return $ports
}

proc port_bits {ports} {
    set bits {}
    foreach port $ports {
        lassign $port name direction msb lsb
        if {$msb eq ""} {
            lappend bits $name $direction
            continue
        }
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
            lappend bits "$name\[$bit\]" $direction
        }
    }
    return $bits
}

# Kit LEF and Liberty of the netlist's cells and macros at one corner
proc read_kit {corner} {
    global tech_lef cell_lefs macro_masters platform_dir
    set read 1
    foreach lef [list $tech_lef {*}$cell_lefs] {
        set read [expr {[checked_read "kit lef" 0 [list read_lef $lef]] && $read}]
    }
    foreach master $macro_masters {
        set read [expr {[checked_read "kit lef" 0 [list read_lef $platform_dir/lef/$master.lef]] && $read}]
    }
    foreach file [library_files $corner] {
        set read [expr {[checked_read "kit liberty" 0 [list read_liberty $file]] && $read}]
    }
    return $read
}

# The tap cells have no pins and no Liberty view.
proc read_netlist {netlist top} {
    global tap_cell
    if {![checked_read netlist 1 [list read_verilog $netlist]]} { return 0 }
    if {![checked_read link 1 [list link_design $top] [list "*ORD-2011* LEF master $tap_cell has no liberty cell*"]]} {
        return 0
    }
    set cells [llength [[ord::get_db_block] getInsts]]
    if {!$cells} {
        item FAIL link "no instances in $top"
        return 0
    }
    item INFO netlist "[file tail $netlist], $cells instances linked"
    return 1
}

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set label settings
if {[catch {
    source $flow_dir/setup.tcl
    source $flow_lib/flow.tcl
    set session [setting READBACK_SESSION]
    set label $session
    set netlist [setting READBACK_NETLIST]
    if {![file readable $netlist]} { error "no netlist $netlist" }
} message]} {
    item FAIL settings $message
    finish
}
if {$session ni {abstract constraints parasitics}} {
    item FAIL settings "unknown session $session (abstract, constraints or parasitics)"
    finish
}

# ------------------------------------------------------------------------------
# Abstract: LEF and Liberty of the block under a one-instance top
# ------------------------------------------------------------------------------
if {$session eq "abstract"} {
    if {[catch {
        set lef    [setting READBACK_LEF]
        set lib    [setting READBACK_LIB]
        set corner [setting READBACK_CORNER]
        set mode   [setting READBACK_MODE]
        set work   [setting READBACK_WORK]
        foreach file [list $lef $lib] {
            if {![file readable $file]} { error "no view $file" }
        }
        set ports [netlist_ports $netlist $top]
        if {![llength $ports]} { error "no port declarations of $top in [file tail $netlist]" }
    } message]} {
        item FAIL inputs $message
        finish
    }
    set label "abstract $mode $corner"
    set bits [port_bits $ports]
    item INFO inputs "[file tail $lef], [file tail $lib], [expr {[llength $bits] / 2}] port bits of [file tail $netlist]"

    set wrapper ${top}_readback_top
    set top_file $work/${wrapper}_$corner.v
    file mkdir $work
    set out [open $top_file w]
    puts $out "module $wrapper ("
    puts $out "    [join [lmap port $ports { lindex $port 0 }] ",\n    "]);"
    foreach port $ports {
        lassign $port name direction msb lsb
        puts $out [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
    }
    puts $out "  $top u_$top ("
    puts $out "    [join [lmap port $ports { set name [lindex $port 0]; string cat ".$name" "($name)" }] ",\n    "]);"
    puts $out "endmodule"
    close $out

    # The abstract draws the L on OVERLAP as well, which the kit's technology
    # LEF lacks, so the session reads a copy with that layer added, as the
    # chip's top must.
    set in [open $lef]
    set block_lef_text [read $in]
    close $in
    set layers_tech $tech_lef
    if {[regexp {\mLAYER\s+OVERLAP\s*;} $block_lef_text]} {
        set in [open $tech_lef]
        set text [read $in]
        close $in
        set end [string last "END LIBRARY" $text]
        if {$end < 0} {
            item FAIL "tech lef" "no END LIBRARY in [file tail $tech_lef]"
            finish
        }
        set layers_tech $work/tech_with_overlap.lef
        set out [open $layers_tech w]
        puts -nonewline $out [string range $text 0 [expr {$end - 1}]]
        puts $out "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n"
        puts $out [string range $text $end end]
        close $out
        item INFO "tech lef" "[file tail $tech_lef] with an OVERLAP layer added for the outline"
    }

    set read [checked_read "tech lef" 0 [list read_lef $layers_tech]]
    set read [expr {[checked_read "block lef" 1 [list read_lef $lef]] && $read}]
    set read [expr {[checked_read "block liberty" 1 [list read_liberty $lib]] && $read}]
    set read [expr {[checked_read "top netlist" 1 [list read_verilog $top_file]] && $read}]
    if {!$read || ![checked_read link 1 [list link_design $wrapper]]} { finish }

    # Macro
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
        item FAIL "lef macro" "no macro $top in [file tail $lef]"
        finish
    }
    set width  [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    set size [format "%.3f x %.3f um, class %s" $width $height [$master getType]]
    if {abs($width - $box_width) > 1e-3 || abs($height - $box_height) > 1e-3 || ![$master isBlock]} {
        item FAIL "lef macro" "$size, the floorplan's box is $box_width x $box_height um"
    } else {
        item PASS "lef macro" $size
    }

    # LEF pins
    set signal 0
    set supply {}
    set lef_pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supply [$mterm getName]
        } else {
            dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
            incr signal
        }
    }
    item INFO "lef pins" "$signal signal pins, supply pins [join $supply {, }]"
    set missing {}
    set turned {}
    foreach {name direction} $bits {
        if {![dict exists $lef_pins $name]} {
            lappend missing $name
        } elseif {[dict get $lef_pins $name] ne $direction} {
            lappend turned "$name [dict get $lef_pins $name]"
        }
    }
    set extra [lmap name [dict keys $lef_pins] { expr {[dict exists $bits $name] ? [continue] : $name} }]
    if {[llength $missing] || [llength $turned] || [llength $extra]} {
        item FAIL "lef pins" "missing [llength $missing] ([lrange $missing 0 7]), direction [llength $turned] ([lrange $turned 0 3]), not in the netlist [llength $extra] ([lrange $extra 0 7])"
    } else {
        item PASS "lef pins" "every one of [expr {[llength $bits] / 2}] port bits, directions agree"
    }

    # Outline and obstructions in the notch, where the chip places the fading
    # generator. Reported only, since the abstract check judges them.
    set covered {}
    set outline 0.0
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq "NULL"} continue
        set layer [[$box getTechLayer] getName]
        set x1 [microns [$box xMin]]
        set y1 [microns [$box yMin]]
        set x2 [microns [$box xMax]]
        set y2 [microns [$box yMax]]
        if {$layer eq "OVERLAP"} { set outline [expr {$outline + ($x2 - $x1) * ($y2 - $y1)}] }
        set across [expr {min($x2, $box_width) - max($x1, $notch_left + $notch_gap)}]
        set up     [expr {min($y2, $box_height) - max($y1, $notch_bottom + $notch_gap)}]
        if {$across > 0 && $up > 0} { dict set covered $layer 1 }
    }
    item INFO "lef outline" [expr {$outline > 0 ? [format "OVERLAP covers %.0f um2" $outline] : "no OVERLAP outline"}]
    item INFO "lef notch" [expr {[dict size $covered] ? "obstructions cover the notch on [join [dict keys $covered] { }]" \
        : "no obstruction in the notch"}]

    # Liberty pins
    set cell [get_lib_cells -quiet */$top]
    if {[llength $cell] != 1} {
        item FAIL "liberty cell" "[llength $cell] cells named $top"
        finish
    }
    set library [get_name [$cell liberty_library]]
    item INFO "liberty cell" "[get_full_name $cell], area [get_property $cell area] um2"

    # Views of both modes stand side by side at the chip, so each library is
    # named after its file.
    if {$library ne [file rootname [file tail $lib]]} {
        item FAIL "liberty name" "library $library in [file tail $lib]"
    } else {
        item PASS "liberty name" "library $library, as its file"
    }
    set lib_pins {}
    foreach pin [get_lib_pins -of_objects $cell] {
        dict set lib_pins [get_name $pin] [get_property $pin direction]
    }
    set missing {}
    set turned {}
    foreach {name direction} $bits {
        if {![dict exists $lib_pins $name]} {
            lappend missing $name
        } elseif {[dict get $lib_pins $name] ne $direction} {
            lappend turned "$name [dict get $lib_pins $name]"
        }
    }
    if {[llength $missing] || [llength $turned]} {
        item FAIL "liberty pins" "missing [llength $missing] ([lrange $missing 0 7]), direction [llength $turned] ([lrange $turned 0 3])"
    } else {
        item PASS "liberty pins" "every one of [expr {[llength $bits] / 2}] port bits, directions agree"
    }

    # A pin without an arc is invisible to the chip's timing, which is
    # expected only of pins that the function mode does not time. The shift
    # view must time every scan port.
    set timed {}
    foreach arc [concat {*}[get_timing_edges -of_objects $cell]] {
        foreach end [list [$arc from] [$arc to]] {
            if {$end ne "NULL"} { dict set timed [$end name] 1 }
        }
    }
    set untimed [lmap {name direction} $bits { expr {[dict exists $timed $name] ? [continue] : $name} }]
    item INFO "liberty arcs" "[llength $untimed] port bits without an arc: [join $untimed { }]"
    if {$mode eq "shift"} {
        set scan_bits {}
        foreach {name direction} $bits {
            foreach pattern $scan_pins {
                if {[string match $pattern $name]} { lappend scan_bits $name; break }
            }
        }
        set scan_untimed [lmap name $scan_bits { expr {[dict exists $timed $name] ? [continue] : $name} }]
        if {![llength $scan_bits]} {
            item FAIL "scan arcs" "no port matches $scan_pins"
        } elseif {[llength $scan_untimed]} {
            item FAIL "scan arcs" "[llength $scan_untimed] of [llength $scan_bits] scan port bits without an arc: [lrange $scan_untimed 0 7]"
        } else {
            item PASS "scan arcs" "every one of [llength $scan_bits] scan port bits has an arc"
        }
    }

    # Link
    set inst [[ord::get_db_block] findInst u_$top]
    set open {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { lappend open [[$iterm getMTerm] getName] }
    }
    if {[llength $open]} {
        item FAIL link "[llength $open] pins of u_$top unconnected: [lrange $open 0 7]"
    } else {
        item PASS link "u_$top linked to LEF $top and Liberty $library, every signal pin connected"
    }
}

# ------------------------------------------------------------------------------
# Constraints: one mode's SDC on the netlist
# ------------------------------------------------------------------------------
if {$session eq "constraints"} {
    if {[catch {
        set mode [setting READBACK_MODE]
        set corner [setting READBACK_CORNER]
        set sdc_list [setting READBACK_SDC]
        foreach sdc $sdc_list {
            if {![file readable $sdc]} { error "no constraints $sdc" }
        }
    } message]} {
        item FAIL inputs $message
        finish
    }
    set label "constraints $mode $corner"
    item INFO inputs "[file tail $netlist] at $corner, [join [lmap sdc $sdc_list { file tail $sdc }] {, }]"
    if {![read_kit $corner] || ![read_netlist $netlist $top]} { finish }

    # Only the corner's own libraries are loaded, so every library that the
    # constraints name must be one of them.
    set loaded [lmap library [get_libs *] { get_name $library }]
    set strangers [lmap name $loaded {
        expr {[string match "*_${corner}_*" $name] || $name in $macro_masters ? [continue] : $name}
    }]
    if {[llength $strangers]} {
        item FAIL libraries "not of $corner: $strangers"
    } else {
        item PASS libraries "[llength $loaded] loaded, all of $corner or the macros' single views"
    }
    foreach sdc $sdc_list {
        set in [open $sdc]
        set named {}
        foreach {match library} [regexp -all -inline -line {^\s*set_driving_cell\M.*\s-library\s+(\S+)} [read $in]] {
            dict set named $library 1
        }
        close $in
        foreach library [dict keys $named] {
            if {$library in $loaded} {
                item PASS "driving cell" "[file tail $sdc] names $library, loaded at $corner"
            } else {
                item FAIL "driving cell" "[file tail $sdc] names $library, not loaded at $corner"
            }
        }
    }

    foreach sdc $sdc_list {
        if {[checked_read "sdc [file tail $sdc]" 1 [list read_sdc $sdc]]} {
            item PASS "sdc [file tail $sdc]" "read without a warning, every object matched"
        }
    }

    # Clocks as the project's constraints of the mode create them: those of
    # the release when READBACK_CLOCK_SDC names them, else those of 1.0 to 2.0
    set source constraints/${top}_$mode.sdc
    if {[info exists ::env(READBACK_CLOCK_SDC)] && $::env(READBACK_CLOCK_SDC) ne ""} {
        set source $::env(READBACK_CLOCK_SDC)
    }
    set expected {}
    if {[catch {
        set in [open $source]
        foreach line [split [read $in] "\n"] {
            if {[regexp {^\s*create_clock\s.*-name\s+(\S+)\s+-period\s+([0-9.]+)} $line -> name period]} {
                dict set expected $name $period
            }
        }
        close $in
    } message] || ![dict size $expected]} {
        item FAIL clocks "no clocks found in $source"
        finish
    }
    dict for {name period} $expected {
        set clock [get_clocks -quiet $name]
        if {![llength $clock]} {
            item FAIL "clock $name" "not defined"
            continue
        }
        set read_period [get_property $clock period]
        item [expr {abs($read_period - $period) <= 1e-3 * $period ? "PASS" : "FAIL"}] "clock $name" \
            "period $read_period ps, $source gives $period"
    }
    set others [lmap clock [all_clocks] { expr {[dict exists $expected [get_name $clock]] ? [continue] : [get_name $clock]} }]
    if {[llength $others]} { item FAIL clocks "clocks not in $source: $others" }
}

# ------------------------------------------------------------------------------
# Parasitics: the SPEF on the netlist
# ------------------------------------------------------------------------------
# A driver whose net has no load, or that has no net at all, has no wire, so
# the SPEF leaves it out. Each such driver must fall in one of the classes
# below, each a rule on the cell, its pins and its connections, never a list
# of instances. A loadless driver of no class fails the read-back.
#
# spare: an output of a spare cell, left open until a fix in the metal
#   layers takes the cell (integration notes, section 9). Rule: the instance
#   is named spare_cNN_KIND_N with KIND a gate or flop kind, the pin has no
#   net, and every input of the instance is on the net of a tie cell
#   spare_cNN_tie0_N or spare_cNN_tie1_N of the same cluster.
# unused output: an output of a standard cell with two or more outputs that
#   synthesis left unused while another output of the same instance drives
#   a load, as the carry of a full adder whose sum alone the logic uses.
#   Rule: the cell is not a macro, it has two or more signal outputs, and
#   another of them drives a load.
# zero bits: a read data bit of a memory macro above the width that the RTL
#   stores, whose write data bit is tied low, so it reads 0 and nothing reads
#   it. Rule: the pin is bit k of a read bus of the table below and bit k of
#   the paired write bus is driven by a TIELO cell.
# cut: the output of a released cell whose load a metal-only change moved
#   to a spare, so that the cell and its cone no longer reach a register.
#   Rule: the change's file (READBACK_CUT) names the instance in its dict
#   eco3_cut, and the pin is the instance's only output.
set loadless_classes {
    spare          "spare cell output, open until a metal-only fix takes the cell"
    cut            "released cell whose load a metal-only change took, named by the change"
    {unused output} "second output of a multi-output cell that synthesis left unused, another output loaded"
    {zero bits}    "memory read bit above the stored width, its write bit tied low"
}
set spare_kinds {and2 or2 nand2 nor2 inv aoi22 oai22 ao22 xor2 buf2 buf4 flop}
set cut_cells {}
if {[info exists ::env(READBACK_CUT)] && $::env(READBACK_CUT) ne ""} {
    set cut_file [interp create -safe]
    $cut_file invokehidden source $::env(READBACK_CUT)
    if {![$cut_file eval {info exists eco3_cut}]} { error "$::env(READBACK_CUT) sets no eco3_cut" }
    set cut_cells [dict keys [$cut_file eval {set eco3_cut}]]
    interp delete $cut_file
}
set macro_buses {
    fakeram_256x128   {rd_out wd_in}
    fakeregfile_64x64 {rdata_out wdata_in}
}

# Unescaped name of an instance, net or pin
proc plain {name} { string map {\\ ""} $name }

# Loads of a net: the instance inputs and the output ports on it
proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {OUTPUT INOUT}} { incr loads }
    }
    return $loads
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Unit of an instance: its name less the last level. An instance named by
# synthesis alone (no level) takes the unit that most of the first named
# instances in its fan-out have, found level by level through the outputs.
proc unit_of {inst} {
    set name [plain [$inst getName]]
    if {[string match spare_* $name]} { return top }
    set cut [string last . $name]
    if {$cut > 0} { return [string range $name 0 [expr {$cut - 1}]] }
    set seen [dict create $name 1]
    set frontier [list $inst]
    for {set level 0} {$level < 24 && [llength $frontier]} {incr level} {
        set units {}
        set next {}
        foreach from $frontier {
            foreach iterm [$from getITerms] {
                if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
                foreach sink [$net getITerms] {
                    if {![$sink isInputSignal]} continue
                    set to [$sink getInst]
                    set to_name [plain [$to getName]]
                    if {[dict exists $seen $to_name]} continue
                    dict set seen $to_name 1
                    set cut [string last . $to_name]
                    if {$cut > 0} {
                        dict incr units [string range $to_name 0 [expr {$cut - 1}]]
                    } else {
                        lappend next $to
                    }
                }
            }
        }
        if {[dict size $units]} {
            return [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $units]] 0]
        }
        set frontier $next
    }
    return top
}

# Class of a loadless driver (an odb ITerm), or "" when no rule holds
proc loadless_class {iterm} {
    global spare_kinds macro_buses macro_masters cut_cells
    set inst [$iterm getInst]
    set name [plain [$inst getName]]
    set master [$inst getMaster]
    set pin [plain [[$iterm getMTerm] getName]]

    if {$name in $cut_cells} {
        set outputs [lmap other [$inst getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }]
        return [expr {[llength $outputs] == 1 ? "cut" : ""}]
    }

    if {[regexp "^spare_c(\\d\\d)_([join $spare_kinds |])_\\d+\$" $name -> cluster kind]} {
        if {[$iterm getNet] ne "NULL"} { return "" }
        set inputs 0
        foreach input [$inst getITerms] {
            if {![$input isInputSignal]} continue
            incr inputs
            set net [$input getNet]
            if {$net eq "NULL"} { return "" }
            set driver [net_driver $net]
            if {$driver eq "NULL"} { return "" }
            set tie [$driver getInst]
            if {![regexp "^spare_c${cluster}_tie\[01\]_\\d+\$" [plain [$tie getName]]] \
                || ![regexp {^TIE(LO|HI)x} [[$tie getMaster] getName]]} { return "" }
        }
        return [expr {$inputs ? "spare" : ""}]
    }

    if {[$master getName] in $macro_masters} {
        if {![dict exists $macro_buses [$master getName]]} { return "" }
        lassign [dict get $macro_buses [$master getName]] read_bus write_bus
        if {![regexp "^${read_bus}\\\[(\\d+)\\\]\$" $pin -> bit]} { return "" }
        set write [$inst findITerm "$write_bus\[$bit\]"]
        if {$write eq "NULL" || [set net [$write getNet]] eq "NULL"} { return "" }
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![regexp {^TIELOx} [[[$driver getInst] getMaster] getName]]} { return "" }
        return "zero bits"
    }

    set outputs 0
    set loaded 0
    foreach other [$inst getITerms] {
        if {![$other isOutputSignal]} continue
        incr outputs
        if {$other ne $iterm && [set net [$other getNet]] ne "NULL" && [net_loads $net]} { incr loaded }
    }
    if {$outputs >= 2 && $loaded} { return "unused output" }
    return ""
}

# name count ... as "name count, name count"
proc tally {counts} {
    join [lmap {name count} [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $counts]] {
        string cat $name " " $count
    }] ", "
}

if {$session eq "parasitics"} {
    if {[catch {
        set spef [setting READBACK_SPEF]
        if {![file readable $spef]} { error "no parasitics $spef" }
    } message]} {
        item FAIL inputs $message
        finish
    }
    item INFO inputs "[file tail $netlist] at $lib_corner, [file tail $spef]"
    if {![read_kit $lib_corner] || ![read_netlist $netlist $top]} { finish }

    # A bad case edits the linked netlist here, before the SPEF is read.
    if {[info exists ::env(READBACK_EDIT)] && $::env(READBACK_EDIT) ne ""} {
        if {[catch {source $::env(READBACK_EDIT)} message]} {
            item FAIL edit "[file tail $::env(READBACK_EDIT)]: $message"
            finish
        }
    }

    if {[checked_read spef 1 [list read_spef $spef]]} {
        item PASS spef "read without a warning, every net and pin matched"
    }

    set text ""
    if {[catch {tee -variable text -quiet {report_parasitic_annotation -report_unannotated}} message]} {
        item FAIL annotation [string trim $message]
        finish
    }
    set counts {}
    foreach kind {unannotated {partially unannotated}} {
        if {[regexp "Found (\\d+) $kind drivers" $text -> count]} { dict set counts $kind $count }
    }
    if {[dict size $counts] != 2} {
        item FAIL annotation "report not understood: [string range [string trim $text] 0 200]"
        finish
    }
    set names [lmap line [split $text "\n"] { expr {[regexp {^\s+(\S+)\s*$} $line -> name] ? $name : [continue]} }]
    set listed [expr {[dict get $counts unannotated] + [dict get $counts {partially unannotated}]}]
    if {[llength $names] != $listed} {
        item FAIL annotation "$listed drivers reported, [llength $names] names read: [lrange $names 0 7]"
        finish
    }

    # Each driver as the database holds it: a pin of an instance or a port
    set block [ord::get_db_block]
    set loaded {}
    set unknown {}
    set loadless {}
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1} {
            set term [sta::sta_to_db_pin $pin]
            set net [$term getNet]
        } elseif {[llength [set port [get_ports -quiet $name]]] == 1} {
            set term [$block findBTerm [get_name $port]]
            set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
        } else {
            lappend unknown $name
            continue
        }
        if {$term eq "NULL"} {
            lappend unknown $name
        } elseif {$net ne "NULL" && [net_loads $net]} {
            lappend loaded $name
        } else {
            lappend loadless [list $name $term [expr {$net eq "NULL" ? "open" : "no load"}]]
        }
    }
    if {[llength $unknown]} {
        item FAIL annotation "[llength $unknown] drivers reported that the netlist does not hold: [lrange $unknown 0 7]"
    }
    if {[llength $loaded]} {
        item FAIL annotation "[llength $loaded] drivers of loaded nets without parasitics: [lrange $loaded 0 7]"
    } elseif {![llength $unknown]} {
        item PASS annotation "every loaded net annotated, [llength $loadless] drivers without a load have no wire"
    }

    # Loadless drivers by class, each with its cells and units
    set list_file ""
    if {[info exists ::env(READBACK_WORK)] && $::env(READBACK_WORK) ne ""} {
        file mkdir $::env(READBACK_WORK)
        set list_file $::env(READBACK_WORK)/loadless_drivers.txt
        set out [open $list_file w]
        puts $out [format "%-16s %-8s %-34s %-28s %s" class net cell/pin unit driver]
    }
    set by_class {}
    set by_class_cells {}
    set by_class_units {}
    set stray {}
    foreach entry $loadless {
        lassign $entry name term state
        if {[string match *dbBTerm* $term]} {
            set class ""
            set cell "port/[plain [$term getIoType]]"
            set unit top
        } else {
            set class [loadless_class $term]
            set cell "[[[$term getInst] getMaster] getName]/[plain [[$term getMTerm] getName]]"
            regsub {\[\d+\]$} $cell {[*]} cell
            set unit [unit_of [$term getInst]]
        }
        set key [expr {$class eq "" ? "none" : $class}]
        dict incr by_class $key
        dict update by_class_cells $key cells { dict incr cells $cell }
        dict update by_class_units $key units { dict incr units $unit }
        if {$class eq ""} { lappend stray "[plain $name] ($cell, $unit, $state)" }
        if {$list_file ne ""} {
            puts $out [format "%-16s %-8s %-34s %-28s %s" $key [string map {" " _} $state] $cell $unit [plain $name]]
        }
    }
    if {$list_file ne ""} { close $out }
    foreach {class reason} $loadless_classes {
        if {![dict exists $by_class $class]} {
            item INFO "loadless $class" "none"
            continue
        }
        item INFO "loadless $class" "[dict get $by_class $class] drivers: $reason"
        item INFO "loadless $class" "by cell: [tally [dict get $by_class_cells $class]]"
        item INFO "loadless $class" "by unit: [tally [dict get $by_class_units $class]]"
    }
    if {[llength $stray]} {
        set stray [lsort $stray]
        item FAIL loadless "[llength $stray] drivers without a load of no class: [join [lrange $stray 0 7] {; }]"
        item INFO loadless "of no class by cell: [tally [dict get $by_class_cells none]]; by unit: [tally [dict get $by_class_units none]]"
    } else {
        set summary [lmap {class reason} $loadless_classes { expr {[dict exists $by_class $class] ? "$class [dict get $by_class $class]" : [continue]} }]
        item PASS loadless "[llength $loadless] drivers without a load, each in a class: [join $summary {, }]"
    }
    if {$list_file ne ""} { item INFO loadless "listed one by one in [file tail $list_file]" }
}

finish
