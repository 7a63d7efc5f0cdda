# ==============================================================================
# place_spares.tcl : spare cells of the 1.2 plan at placement
# ==============================================================================
# Sourced by the placement stage after global placement and the scan chains,
# before legal placement, when place_spares is set.
source $::env(FLOW_DIR)/spares.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Outline and keep-outs
# ------------------------------------------------------------------------------
set core        [$block getCoreArea]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]

# The clock gates stand where global placement left them. Legal placement
# and the later repairs can still shift them a little, so their keep-out
# grows by spare_gate_drift here.
set gate_keepout [expr {$spare_gate_keepout + $spare_gate_drift}]
set macro_boxes {}
set gate_boxes  {}
set fixed_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set corners [lmap dbu [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $dbu }]
    if {[$master isBlock]} {
        lappend macro_boxes $corners
    } elseif {[string match ICG* [$master getName]]} {
        lappend gate_boxes $corners
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        lappend fixed_boxes $corners
    }
}

proc in_box {x y box margin} {
    lassign $box left bottom right top
    expr {$x > $left - $margin && $x < $right + $margin && $y > $bottom - $margin && $y < $top + $margin}
}

proc cluster_point_ok {x y} {
    global core_left core_bottom core_right core_top notch_left notch_bottom
    global spare_edge_clearance macro_boxes gate_boxes macro_halo spare_macro_clearance gate_keepout
    set edge $spare_edge_clearance
    if {$x < $core_left + $edge || $x > $core_right - $edge} { return 0 }
    if {$y < $core_bottom + $edge || $y > $core_top - $edge} { return 0 }
    if {$x > $notch_left - $edge && $y > $notch_bottom - $edge} { return 0 }
    foreach box $macro_boxes {
        if {[in_box $x $y $box [expr {$macro_halo + $spare_macro_clearance}]]} { return 0 }
    }
    foreach box $gate_boxes {
        if {[in_box $x $y $box [expr {$gate_keepout + $spare_edge_clearance}]]} { return 0 }
    }
    return 1
}

# ------------------------------------------------------------------------------
# Cluster grid
# ------------------------------------------------------------------------------
set column_width [expr {($notch_left - $core_left) / $spare_columns}]
set leg_columns  [expr {round(($core_right - $core_left) / $column_width)}]
set squares {}
set height [expr {($notch_bottom - $core_bottom) / $spare_leg_rows}]
set width  [expr {($core_right - $core_left) / $leg_columns}]
for {set row 0} {$row < $spare_leg_rows} {incr row} {
    for {set column 0} {$column < $leg_columns} {incr column} {
        lappend squares [list [expr {$core_left + $column * $width}] [expr {$core_bottom + $row * $height}] $width $height]
    }
}
set height [expr {($core_top - $notch_bottom) / $spare_arm_rows}]
for {set row 0} {$row < $spare_arm_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        lappend squares [list [expr {$core_left + $column * $column_width}] [expr {$notch_bottom + $row * $height}] \
            $column_width $height]
    }
}

# registers of the control units
set control_points {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set unit [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
    if {$unit ni $spare_dense_units} continue
    lassign [$inst getLocation] x y
    lappend control_points [microns $x] [microns $y]
}

# Nearest point that may hold a cluster, on a 0.5 um grid within the given
# half-extent of the square's centre
proc cluster_point {x y half_x half_y} {
    set steps {}
    for {set dx [expr {-int(2 * $half_x)}]} {$dx <= int(2 * $half_x)} {incr dx} {
        for {set dy [expr {-int(2 * $half_y)}]} {$dy <= int(2 * $half_y)} {incr dy} {
            lappend steps [list [expr {abs($dx) + abs($dy)}] $dx $dy]
        }
    }
    foreach step [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $steps]]] {
        lassign $step -> dx dy
        set px [expr {$x + 0.5 * $dx}]
        set py [expr {$y + 0.5 * $dy}]
        if {[cluster_point_ok $px $py]} { return [list $px $py] }
    }
    return {}
}

# Squares with the most control registers take four clusters, one a
# quarter, and the others one. The plan's threshold of registers gave 55
# clusters on the 1.2 layout, but a new placement moves squares across it,
# so here the squares are taken by their count, most first, until the
# clusters number the plan's 55.
set choices {}
foreach square $squares {
    lassign $square left bottom width height
    set registers 0
    foreach {x y} $control_points {
        if {$x >= $left && $x < $left + $width && $y >= $bottom && $y < $bottom + $height} { incr registers }
    }
    set single [cluster_point [expr {$left + 0.5 * $width}] [expr {$bottom + 0.5 * $height}] \
        [expr {$width / 2}] [expr {$height / 2}]]
    set quad {}
    foreach {fx fy} {0.25 0.25 0.75 0.25 0.25 0.75 0.75 0.75} {
        set point [cluster_point [expr {$left + $fx * $width}] [expr {$bottom + $fy * $height}] \
            [expr {$width / 4}] [expr {$height / 4}]]
        if {[llength $point]} { lappend quad $point }
    }
    lappend choices [list $registers [expr {[llength $single] ? [list $single] : {}}] $quad]
}

set count 0
foreach choice $choices { incr count [llength [lindex $choice 1]] }
set dense {}
foreach index [lsort -integer -decreasing -indices -index 0 $choices] {
    if {$count >= $spare_cluster_count} break
    lassign [lindex $choices $index] registers single quad
    set gain [expr {[llength $quad] - [llength $single]}]
    if {$gain <= 0 || $count + $gain > $spare_cluster_count} continue
    lappend dense $index
    incr count $gain
}

set clusters {}
set index 0
foreach choice $choices {
    lassign $choice registers single quad
    foreach point [expr {$index in $dense ? $quad : $single}] {
        lappend clusters [list {*}$point $registers]
    }
    incr index
}
set counts [lmap index $dense { lindex $choices $index 0 }]
puts "spares: [llength $squares] squares, [llength $dense] with four clusters or as many as fit (control registers\
    [join $counts {, }]), [llength $clusters] clusters"
if {[llength $clusters] != $spare_cluster_count} {
    flow_fail "spares: [llength $clusters] clusters, the plan has $spare_cluster_count"
}

# ------------------------------------------------------------------------------
# Room in the rows
# ------------------------------------------------------------------------------
# The logic is not legal yet, so only fixed cells, the macros' halos and the
# gates' keep-outs block sites. Legal placement moves the logic off the
# spares, which stay fixed.
set site_dbu [dbu $site_width]
set row_dbu  [dbu $row_height]
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

set blocked [dict create]
proc block_sites {left bottom right top} {
    global blocked row_dbu
    for {set y [expr {$bottom - ($bottom % $row_dbu)}]} {$y < $top} {incr y $row_dbu} {
        dict lappend blocked $y [list $left $right]
    }
}
proc block_box {box margin} {
    lassign $box left bottom right top
    block_sites [dbu [expr {$left - $margin}]] [dbu [expr {$bottom - $margin}]] \
        [dbu [expr {$right + $margin}]] [dbu [expr {$top + $margin}]]
}
foreach box $fixed_boxes { block_box $box 0 }
foreach box $macro_boxes { block_box $box $macro_halo }
foreach box $gate_boxes  { block_box $box $gate_keepout }

# free spans of a row between two x, in dbu
proc free_spans {y left right} {
    global blocked
    set spans {}
    set intervals [lsort -integer -index 0 [expr {[dict exists $blocked $y] ? [dict get $blocked $y] : {}}]]
    set start $left
    foreach interval $intervals {
        lassign $interval from to
        if {$to <= $start} continue
        if {$from >= $right} break
        if {$from > $start} { lappend spans [list $start $from] }
        set start [expr {max($start, $to)}]
    }
    if {$start < $right} { lappend spans [list $start $right] }
    return $spans
}

# The free place nearest a cluster's centre for a cell of this width, on the
# site grid: row y, x, orientation
proc spare_place {cx cy width} {
    global rows site_dbu row_dbu spare_search_x spare_search_rows
    set centre_row [expr {$cy - ($cy % $row_dbu)}]
    set reach [dbu $spare_search_x]
    set best {}
    for {set offset -$spare_search_rows} {$offset <= $spare_search_rows} {incr offset} {
        set y [expr {$centre_row + $offset * $row_dbu}]
        if {![dict exists $rows $y]} continue
        foreach row [dict get $rows $y] {
            lassign $row row_left row_right orient
            foreach span [free_spans $y [expr {max($row_left, $cx - $reach)}] [expr {min($row_right, $cx + $reach)}]] {
                lassign $span from to
                set from [expr {$row_left + (($from - $row_left + $site_dbu - 1) / $site_dbu) * $site_dbu}]
                if {$to - $from < $width} continue
                set x [expr {$cx - $width / 2}]
                set x [expr {$row_left + round(double($x - $row_left) / $site_dbu) * $site_dbu}]
                set x [expr {min(max($x, $from), $to - $width)}]
                set x [expr {$row_left + (($x - $row_left) / $site_dbu) * $site_dbu}]
                if {$x < $from} continue
                set cost [expr {abs($x + $width / 2 - $cx) + abs($y + $row_dbu / 2 - $cy)}]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $y $x $orient] }
            }
        }
    }
    if {$best eq ""} { return {} }
    lrange $best 1 end
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Widest cells first, nearest the centre. Inputs go to tie nets of their
# level, each tie cell driving up to spare_tie_fanout of them, and outputs
# stay open. Cells and tie nets are kept by dont_touch from the repairs.
proc spare_master {cell} {
    global db spare_vt
    set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
    if {$master eq "NULL"} { flow_fail "spares: no cell ${cell}_ASAP7_75t_$spare_vt" }
    return $master
}

set spare_cells {}
set tie_nets {}
set kept_nets {}
set index 0
foreach cluster $clusters {
    lassign $cluster cx cy registers
    set name [format "%sc%02d" $spare_prefix $index]
    incr index

    set cells {}
    set inputs [dict create 0 {} 1 {}]
    foreach {kind cell count levels} $spare_mix {
        for {set number 0} {$number < $count} {incr number} {
            lappend cells [list ${name}_${kind}_$number $cell $kind $levels]
        }
    }
    foreach {level cell pin} $spare_ties {
        set pins 0
        foreach {kind - count levels} $spare_mix {
            foreach {- pin_level} $levels { if {$pin_level == $level} { incr pins $count } }
        }
        set ties [expr {max(1, ($pins + $spare_tie_fanout - 1) / $spare_tie_fanout)}]
        for {set number 0} {$number < $ties} {incr number} {
            lappend cells [list ${name}_tie${level}_$number $cell tie$level [list $pin $level]]
        }
    }
    set cells [lsort -command {apply {{a b} {
        expr {[[spare_master [lindex $b 1]] getWidth] - [[spare_master [lindex $a 1]] getWidth]}
    }}} $cells]

    foreach entry $cells {
        lassign $entry inst_name cell kind levels
        set master [spare_master $cell]
        set place [spare_place [dbu $cx] [dbu $cy] [$master getWidth]]
        if {![llength $place]} { flow_fail "spares: no room for $inst_name near ($cx, $cy)" }
        lassign $place y x orient
        set inst [odb::dbInst_create $block $master $inst_name]
        if {$inst eq "NULL"} { flow_fail "spares: $inst_name not created" }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend blocked $y [list $x [expr {$x + [$master getWidth]}]]
        lappend spare_cells $inst
        if {[string match tie* $kind]} {
            set net [odb::dbNet_create $block ${inst_name}_out]
            [$inst findITerm [lindex $levels 0]] connect $net
            lappend tie_nets [list [lindex $levels 1] $net]
            lappend kept_nets $net
            continue
        }
        foreach {pin level} $levels {
            dict lappend inputs $level [$inst findITerm $pin]
        }
    }

    # inputs on the cluster's tie nets, in turn
    foreach level {0 1} {
        set nets [lmap tie $tie_nets { expr {[lindex $tie 0] == $level ? [lindex $tie 1] : [continue]} }]
        set number 0
        foreach iterm [dict get $inputs $level] {
            $iterm connect [lindex $nets [expr {$number / $spare_tie_fanout}]]
            incr number
        }
    }
    set tie_nets {}
}
foreach inst $spare_cells { $inst setDoNotTouch 1 }
foreach net $kept_nets { $net setDoNotTouch 1 }
puts "spares: [llength $spare_cells] cells in [llength $clusters] clusters"
