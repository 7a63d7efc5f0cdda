# ==============================================================================
# spare_check.tcl : zconv spare cells against the spare plan
# ==============================================================================
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow/zconv"}]

set failures 0
proc item {name passed text} {
    global failures
    puts [format "%-5s %-10s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
    if {!$passed} { incr failures }
}

proc finish {} {
    global failures
    if {$failures} {
        puts "SPARE CHECK FAIL: $failures items failed"
        exit 1
    }
    puts "SPARE CHECK PASS"
    exit 0
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
if {[catch {
    source $flow_dir/setup.tcl
    source $flow_dir/spares.tcl

    # Used spares of a later release, by their 1.2 name. The file sets one
    # dict under a name of its release, so it is sourced in an interpreter of
    # its own and the one variable that it adds is taken.
    set spare_used [dict create]
    set used_file [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
    if {$used_file ne ""} {
        set reader [interp create]
        set known [$reader eval {info globals}]
        $reader eval [list source $used_file]
        set names [lmap name [$reader eval {info globals}] { expr {$name in $known ? [continue] : $name} }]
        if {[llength $names] != 1} { error "$used_file sets [llength $names] variables, not one dict" }
        set spare_used [$reader eval [list set [lindex $names 0]]]
        interp delete $reader
        if {[catch {dict size $spare_used} size] || !$size} { error "$used_file lists no used spare" }
        if {2 * $size != [llength $spare_used]} { error "$used_file lists a spare twice" }
    }

    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
    read_def $::env(CHECK_DEF)

    # A test case edits the layout here, before it is judged.
    if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
        source $::env(CHECK_EDIT)
    }
} message]} {
    item inputs 0 "cannot read the settings, the used spares or the layout: $message"
    finish
}

set block [ord::get_db_block]
set unit  [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::unit} }
proc dbu {value} { expr {round($value * $::unit)} }

set instance_count [llength [$block getInsts]]
set listed [expr {[dict size $spare_used] ? ", [dict size $spare_used] used spares in $used_file" : ""}]
item inputs [expr {$instance_count > 0}] "$::env(CHECK_DEF): $instance_count instances$listed"

# Any error inside the checks fails the run with its message.
if {[catch {
# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------
set plan [dict create]
foreach {kind cell count levels} $spare_mix {
    dict set plan $kind [list ${cell}_ASAP7_75t_$spare_vt $count $levels]
}
set tie_plan [dict create]
foreach {level cell pin} $spare_ties {
    dict set tie_plan $level [list ${cell}_ASAP7_75t_$spare_vt $pin]
}

proc input_pin {iterm} {
    set mterm [$iterm getMTerm]
    expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}}
}
proc output_pin {iterm} {
    set mterm [$iterm getMTerm]
    expr {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}}
}
proc drivers {net} {
    lmap iterm [$net getITerms] { expr {[output_pin $iterm] ? $iterm : [continue]} }
}

# ------------------------------------------------------------------------------
# Used spares: names
# ------------------------------------------------------------------------------
# A used spare is found by its name in this layout, with the brackets of a
# register name escaped as the DEF writes them. A renamed one is counted
# under its 1.2 name, so the clusters, mix and placement judge it as before.
set pattern "^[string map {. \\.} $spare_prefix]c(\[0-9\]{2})_(\[a-z0-9\]+)_(\[0-9\]+)\$"
set used_as  [dict create]
set renamed  [dict create]
set used_faults {}
dict for {spare name} $spare_used {
    if {![regexp $pattern $spare -> cluster kind number] || ![dict exists $plan $kind]} {
        lappend used_faults "$spare is no spare gate or flop of the plan"
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} {
        lappend used_faults "no instance $name for $spare"
        continue
    }
    set found [$inst getName]
    if {$found ne $spare} {
        if {[string match ${spare_prefix}* $found]} {
            lappend used_faults "$spare renamed to the spare name $found"
            continue
        }
        if {[$block findInst $spare] ne "NULL"} { lappend used_faults "$spare remains beside $found" }
        if {[dict exists $renamed $found]} {
            lappend used_faults "$found given for [dict get $renamed $found] and $spare"
            continue
        }
        dict set renamed $found $spare
    }
    set wanted [lindex [dict get $plan $kind] 0]
    set master [[$inst getMaster] getName]
    if {$master ne $wanted} { lappend used_faults "$found is $master, not $wanted of $spare" }
    dict set used_as $spare $found
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------
set spares {}
set strays {}
set spare_of   [dict create]
set kind_of    [dict create]
set cluster_of [dict create]
set clusters   [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $renamed $name]} {
        set name [dict get $renamed $name]
    } elseif {![string match ${spare_prefix}* $name]} {
        continue
    }
    if {![regexp $pattern $name -> cluster kind number]} {
        lappend strays $name
        continue
    }
    lappend spares $inst
    dict set spare_of [$inst getName] $name
    dict set kind_of $name $kind
    dict set cluster_of $name $cluster
    dict lappend clusters $cluster $inst
}

set wrong {}
for {set number 0} {$number < $spare_cluster_count} {incr number} {
    if {![dict exists $clusters [format %02d $number]]} { lappend wrong "missing c[format %02d $number]" }
}
foreach cluster [lsort [dict keys $clusters]] {
    if {[scan $cluster %d] >= $spare_cluster_count} { lappend wrong "extra c$cluster" }
}
if {[llength $strays]} { lappend wrong "[llength $strays] names outside the plan, such as [lindex $strays 0]" }
item clusters [expr {[dict size $clusters] == $spare_cluster_count && ![llength $wrong]}] \
    "[dict size $clusters] clusters of $spare_cluster_count planned, [llength $spares] spare cells\
    [join [lrange $wrong 0 3] {, }]"

# ------------------------------------------------------------------------------
# Mix
# ------------------------------------------------------------------------------
set wrong [expr {[dict size $clusters] ? {} : {{no cluster to judge}}}]
dict for {cluster insts} $clusters {
    set counts [dict create]
    foreach inst $insts {
        set name [dict get $spare_of [$inst getName]]
        set kind [dict get $kind_of $name]
        if {[regexp {^tie([0-9])$} $kind -> level] && [dict exists $tie_plan $level]} {
            set wanted [lindex [dict get $tie_plan $level] 0]
        } elseif {[dict exists $plan $kind]} {
            set wanted [lindex [dict get $plan $kind] 0]
        } else {
            lappend wrong "$name of no planned kind"
            continue
        }
        set master [[$inst getMaster] getName]
        if {$master ne $wanted} { lappend wrong "$name is $master, not $wanted" }
        dict incr counts $kind
    }
    dict for {kind entry} $plan {
        set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        if {$found != [lindex $entry 1]} { lappend wrong "c$cluster holds $found $kind, not [lindex $entry 1]" }
    }
    foreach level [dict keys $tie_plan] {
        if {![dict exists $counts tie$level]} { lappend wrong "c$cluster has no tie$level" }
    }
}
set planned [join [lmap {kind entry} $plan { set _ "[lindex $entry 1] $kind" }] {, }]
item mix [expr {[dict size $clusters] && ![llength $wrong]}] \
    "$planned and ties of [join [dict keys $tie_plan] { and }] in each cluster,\
    [llength $wrong] faults [join [lrange $wrong 0 2] {; }]"

# ------------------------------------------------------------------------------
# Ties
# ------------------------------------------------------------------------------
# An unused spare input must be on a net whose one driver is a tie cell of
# its own cluster at the planned level. A flop's CLK is judged with the
# clocks, and used spares apart.
proc tie_fault {iterm level cluster} {
    global tie_plan spare_prefix
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "is open" }
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || $name in {VDD VSS}} { return "is on supply net $name" }
    if {[llength [$net getBTerms]]} { return "is on $name, which reaches a port" }
    set sources [drivers $net]
    if {[llength $sources] != 1} { return "is on $name with [llength $sources] drivers" }
    lassign [dict get $tie_plan $level] master pin
    set source [lindex $sources 0]
    set tie [$source getInst]
    set found "[[$tie getMaster] getName]/[[$source getMTerm] getName]"
    if {$found ne "$master/$pin"} { return "is on $name from $found, not $master/$pin" }
    if {![string match ${spare_prefix}c${cluster}_tie${level}_* [$tie getName]]} {
        return "is tied by [$tie getName], not by a tie$level of c$cluster"
    }
    return ""
}

set scope [expr {[dict size $spare_used] ? "unused spare" : "spare"}]
set inputs 0
set wrong {}
foreach inst $spares {
    set name [dict get $spare_of [$inst getName]]
    set kind [dict get $kind_of $name]
    if {![dict exists $plan $kind] || [dict exists $used_as $name]} continue
    set levels [lindex [dict get $plan $kind] 2]
    foreach {pin level} $levels {
        if {[$inst findITerm $pin] eq "NULL"} { lappend wrong "$name has no pin $pin" }
    }
    foreach iterm [$inst getITerms] {
        if {![input_pin $iterm]} continue
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "flop" && $pin eq "CLK"} continue
        incr inputs
        if {![dict exists $levels $pin]} {
            lappend wrong "$name/$pin has no planned level"
            continue
        }
        set fault [tie_fault $iterm [dict get $levels $pin] [dict get $cluster_of $name]]
        if {$fault ne ""} { lappend wrong "$name/$pin $fault" }
    }
}

set ties 0
set unused 0
set most 0
foreach inst $spares {
    set name [dict get $spare_of [$inst getName]]
    if {![regexp {^tie([0-9])$} [dict get $kind_of $name] -> level] || ![dict exists $tie_plan $level]} continue
    incr ties
    set iterm [$inst findITerm [lindex [dict get $tie_plan $level] 1]]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL"} {
        incr unused
        continue
    }
    if {[llength [$net getBTerms]]} { lappend wrong "[$net getName] reaches a port" }
    set loads 0
    foreach other [$net getITerms] {
        if {$other eq $iterm} continue
        set load [[$other getInst] getName]
        set pin [[$other getMTerm] getName]
        set spare [expr {[dict exists $spare_of $load] ? [dict get $spare_of $load] : ""}]
        if {$spare eq "" || ![dict exists $plan [dict get $kind_of $spare]] || ![input_pin $other]} {
            lappend wrong "[$net getName] reaches $load/$pin"
            continue
        }
        incr loads
    }
    if {$loads > $spare_tie_fanout} { lappend wrong "[$net getName] has $loads loads" }
    if {!$loads} { incr unused }
    set most [expr {max($most, $loads)}]
}
item ties [expr {$inputs && $ties && ![llength $wrong]}] \
    "$inputs $scope inputs on $ties tie cells, up to $most loads each of $spare_tie_fanout allowed, $unused ties unused,\
    [llength $wrong] faults [join [lrange $wrong 0 2] {; }]"

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------
set outputs 0
set wrong {}
foreach inst $spares {
    set name [dict get $spare_of [$inst getName]]
    if {![dict exists $plan [dict get $kind_of $name]] || [dict exists $used_as $name]} continue
    foreach iterm [$inst getITerms] {
        if {![output_pin $iterm]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$others} { lappend wrong "$name/[[$iterm getMTerm] getName] drives [$net getName]" }
    }
}
item outputs [expr {$outputs && ![llength $wrong]}] "$outputs $scope outputs, [llength $wrong] not open [join [lrange $wrong 0 2] {; }]"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# A spare flop's CLK is tied like its other inputs, at the plan's level.
set spare_flops 0
set wrong {}
set flop_levels [expr {[dict exists $plan flop] ? [lindex [dict get $plan flop] 2] : {}}]
set clock_level [expr {[dict exists $flop_levels CLK] ? [dict get $flop_levels CLK] : ""}]
if {$clock_level eq ""} { lappend wrong "the plan gives CLK no level" }
foreach inst $spares {
    set name [dict get $spare_of [$inst getName]]
    if {[dict get $kind_of $name] ne "flop" || [dict exists $used_as $name]} continue
    incr spare_flops
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        lappend wrong "$name/CLK open"
        continue
    }
    if {$clock_level eq ""} continue
    set fault [tie_fault $iterm $clock_level [dict get $cluster_of $name]]
    if {$fault ne ""} { lappend wrong "$name/CLK $fault" }
}
item clocks [expr {$spare_flops && ![llength $wrong]}] \
    "$spare_flops $scope flops with CLK tied to level $clock_level, [llength $wrong] faults [join [lrange $wrong 0 2] {; }]"

# ------------------------------------------------------------------------------
# Used spares: wiring
# ------------------------------------------------------------------------------
# Every input of a used spare must be off the spare ties and the rails and on
# a driven net, and its output must drive a load on a net of one driver.
proc spare_tie {net} {
    foreach source [drivers $net] {
        set name [[$source getInst] getName]
        if {[dict exists $::spare_of $name] && [string match tie* [dict get $::kind_of [dict get $::spare_of $name]]]} {
            return 1
        }
    }
    return 0
}

proc wiring_faults {inst} {
    set name [$inst getName]
    set faults {}
    foreach iterm [$inst getITerms] {
        if {![input_pin $iterm]} continue
        set pin  $name/[[$iterm getMTerm] getName]
        set net  [$iterm getNet]
        if {$net eq "NULL"} {
            lappend faults "$pin is open"
            continue
        }
        set sources [llength [drivers $net]]
        foreach port [$net getBTerms] { if {[$port getIoType] eq "INPUT"} { incr sources } }
        if {[$net getSigType] in {POWER GROUND} || [$net getName] in {VDD VSS}} {
            lappend faults "$pin is on supply net [$net getName]"
        } elseif {[spare_tie $net]} {
            lappend faults "$pin is on spare tie net [$net getName]"
        } elseif {!$sources} {
            lappend faults "$pin is on [$net getName], which nothing drives"
        }
    }
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![output_pin $iterm]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set sources [llength [drivers $net]]
        if {$sources > 1} { lappend faults "$name/[[$iterm getMTerm] getName] shares [$net getName] with [expr {$sources - 1}] drivers" }
        foreach other [$net getITerms] { if {[input_pin $other]} { incr loads } }
        foreach port [$net getBTerms] { if {[$port getIoType] eq "OUTPUT"} { incr loads } }
    }
    if {!$loads} { lappend faults "$name drives nothing" }
    return $faults
}

if {[dict size $spare_used]} {
    set wrong $used_faults
    set used_kinds [dict create]
    dict for {spare name} $used_as {
        lappend wrong {*}[wiring_faults [$block findInst $name]]
        dict lappend used_kinds [dict get $kind_of $spare] [expr {$name eq $spare ? $spare : "$spare as $name"}]
    }
    item used [expr {[dict size $used_as] == [dict size $spare_used] && ![llength $wrong]}] \
        "[dict size $used_as] of [dict size $spare_used] listed spares found with their cell, [dict size $renamed] renamed,\
        inputs off the spare ties and rails, outputs driving, [llength $wrong] faults [join [lrange $wrong 0 2] {; }]"
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Boxes in database units. The notch is open above and right of its corner.
set core [$block getCoreArea]
set notch_x [dbu $notch_left]
set notch_y [dbu $notch_bottom]
set keepouts {}
set halo [dbu $macro_halo]
set gate [dbu $spare_gate_keepout]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set margin $halo
    } elseif {[string match ICG* [$master getName]]} {
        set margin $gate
    } else {
        continue
    }
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing]]
}

set wrong {}
set spare_rows [dict create]
foreach inst $spares {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend wrong "$name [$inst getPlacementStatus]"
        continue
    }
    set box [$inst getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
        lappend wrong "$name outside the core"
    }
    if {$x2 > $notch_x && $y2 > $notch_y} { lappend wrong "$name in the notch" }
    foreach keepout $keepouts {
        lassign $keepout owner k1 l1 k2 l2
        if {$x1 < $k2 && $x2 > $k1 && $y1 < $l2 && $y2 > $l1} { lappend wrong "$name by $owner" }
    }
    set on_site 0
    if {[dict exists $rows $y1]} {
        foreach row [dict get $rows $y1] {
            lassign $row left right step
            if {$x1 >= $left && $x2 <= $right && ($x1 - $left) % $step == 0} { set on_site 1 }
        }
    }
    if {!$on_site} { lappend wrong "$name off the site grid" }
    dict lappend spare_rows $y1 [list $name $x1 $x2]
}

# Overlaps, cell by cell in the rows that hold spares
set overlaps 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![dict exists $spare_rows [$box yMin]] || [[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    foreach spare [dict get $spare_rows [$box yMin]] {
        lassign $spare other x1 x2
        if {$other ne $name && [$box xMin] < $x2 && [$box xMax] > $x1} {
            incr overlaps
            lappend wrong "$other overlaps $name"
        }
    }
}
item placement [expr {[llength $spares] && ![llength $wrong]}] \
    "[llength $spares] spare cells on the site grid in the core; notch, $macro_halo um macro halos and\
    $spare_gate_keepout um clock-gate keep-outs clear, $overlaps overlaps, [llength $wrong] faults [join [lrange $wrong 0 2] {; }]"

# ------------------------------------------------------------------------------
# Distance
# ------------------------------------------------------------------------------
# Cluster centres and cell centres in database units
set centres {}
dict for {cluster insts} $clusters {
    set sum_x 0
    set sum_y 0
    set placed 0
    foreach inst $insts {
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        incr sum_x [expr {[$box xMin] + [$box xMax]}]
        incr sum_y [expr {[$box yMin] + [$box yMax]}]
        incr placed
    }
    if {$placed} { lappend centres $cluster [expr {0.5 * $sum_x / $placed}] [expr {0.5 * $sum_y / $placed}] }
}

# Cells, with every spare left out, renamed ones too
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[string match TAPCELL* [$master getName]] || [string match ${spare_prefix}* $name]} continue
    if {[dict exists $spare_of $name] || [$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    lappend cells $name [expr {0.5 * ([$box xMin] + [$box xMax])}] [expr {0.5 * ([$box yMin] + [$box yMax])}]
}
set judged [expr {[llength $cells] / 3}]

# Greatest distance from a cell to its nearest centre: distance, cluster,
# centre, cell and cell centre
proc reach {centres} {
    set worst {}
    foreach {cell x y} $::cells {
        set nearest {}
        foreach {cluster cx cy} $centres {
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $cluster $cx $cy] }
        }
        if {$worst eq "" || [lindex $nearest 0] > [lindex $worst 0]} { set worst [list {*}$nearest $cell $x $y] }
    }
    return $worst
}

# Remaining clusters
# A cluster counts while it keeps one unused spare gate or flop, so one that
# has lost some kinds still counts as a whole cluster for the reach of a
# cell, with the centre of all its cells. The reach of each kind counts only
# the clusters that keep that kind. It is reported against the same distance
# but does not fail, because the plan sets that distance to a cluster, not
# to each kind.
set keeps [dict create]
foreach inst $spares {
    set name [dict get $spare_of [$inst getName]]
    set kind [dict get $kind_of $name]
    if {![dict exists $plan $kind] || [dict exists $used_as $name]} continue
    dict set keeps [dict get $cluster_of $name] $kind 1
}
proc keeping {kind} {
    concat {*}[lmap {cluster cx cy} $::centres {
        expr {[dict exists $::keeps $cluster {*}$kind] ? [list $cluster $cx $cy] : [continue]}
    }]
}
set remaining [keeping {}]

set worst [expr {$judged && [llength $remaining] ? [reach $remaining] : {}}]
if {[llength $worst]} {
    lassign $worst distance cluster cx cy cell x y
    set kept [expr {[dict size $spare_used] ? " from [expr {[llength $remaining] / 3}] clusters that keep spares" : ""}]
    item distance [expr {[um $distance] <= $spare_max_distance}] \
        [format "%.1f um at most (%.1f allowed)%s, from %s at (%.1f, %.1f) to c%s at (%.1f, %.1f), over %d cells" \
            [um $distance] $spare_max_distance $kept $cell [um $x] [um $y] $cluster [um $cx] [um $cy] $judged]
} else {
    item distance 0 "[expr {[llength $remaining] / 3}] cluster centres, $judged cells judged"
}

# Reach of each kind
if {[dict size $spare_used] && [llength $worst]} {
    set found [dict create $remaining $worst]
    dict for {kind entry} $plan {
        set kept [keeping $kind]
        if {![llength $kept]} {
            puts [format "%-5s %-10s %-6s none left" INFO reach $kind]
            continue
        }
        if {![dict exists $found $kept]} { dict set found $kept [reach $kept] }
        lassign [dict get $found $kept] distance cluster cx cy cell x y
        puts [format "%-5s %-10s %-6s %.1f um at most%s from %d clusters, from %s to c%s" INFO reach $kind [um $distance] \
            [expr {[um $distance] > $spare_max_distance ? " (over $spare_max_distance)" : ""}] [expr {[llength $kept] / 3}] \
            $cell $cluster]
    }
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
set counts [dict create]
set area 0.0
foreach inst $spares {
    dict incr counts [dict get $kind_of [dict get $spare_of [$inst getName]]]
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set kinds [concat [dict keys $plan] [lmap level [dict keys $tie_plan] { set _ tie$level }]]
set line {}
foreach kind $kinds {
    lappend line [format "%s %d" $kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]]
}
puts [format "%-5s %-10s %s; %d cells, %.1f um2" INFO cells [join $line {, }] [llength $spares] $area]

# Used and unused spares by kind, and the clusters that lost some
if {[dict size $spare_used]} {
    dict for {kind names} $used_kinds {
        puts [format "%-5s %-10s %-6s %d: %s" INFO used $kind [llength $names] [join $names {, }]]
    }

    set left [dict create]
    set left_in [dict create]
    set taken [dict create]
    foreach inst $spares {
        set name [dict get $spare_of [$inst getName]]
        set kind [dict get $kind_of $name]
        set cluster [dict get $cluster_of $name]
        if {![dict exists $plan $kind]} continue
        if {[dict exists $used_as $name]} {
            dict set taken $cluster $kind 1
            continue
        }
        dict incr left $kind
        set count [expr {[dict exists $left_in $cluster $kind] ? [dict get $left_in $cluster $kind] : 0}]
        dict set left_in $cluster $kind [incr count]
    }
    set line [lmap kind [dict keys $plan] { format "%s %d" $kind [expr {[dict exists $left $kind] ? [dict get $left $kind] : 0}] }]
    puts [format "%-5s %-10s %s; %d unused spares" INFO unused [join $line {, }] [tcl::mathop::+ 0 {*}[dict values $left]]]

    set per_cluster [tcl::mathop::+ {*}[lmap {kind entry} $plan { lindex $entry 1 }]]
    foreach cluster [lsort [dict keys $taken]] {
        set kept 0
        set line {}
        dict for {kind entry} $plan {
            set count [expr {[dict exists $left_in $cluster $kind] ? [dict get $left_in $cluster $kind] : 0}]
            incr kept $count
            if {[dict exists $taken $cluster $kind]} { lappend line "$kind $count of [lindex $entry 1]" }
        }
        puts [format "%-5s %-10s c%s keeps %d of %d: %s" INFO cluster $cluster $kept $per_cluster [join $line {, }]]
    }
    puts [format "%-5s %-10s %d of %d clusters keep all %d spares" INFO cluster \
        [expr {[dict size $clusters] - [dict size $taken]}] [dict size $clusters] $per_cluster]
}

} message]} {
    item checks 0 "stopped: [lindex [split $message "\n"] 0]"
}

finish
