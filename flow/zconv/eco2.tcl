# ==============================================================================
# eco2.tcl : release 1.2 spare cells on the 1.1 layout
# ==============================================================================
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_LIB)/flow.tcl
source $::env(FLOW_DIR)/eco_lib.tcl
source $::env(FLOW_DIR)/spares.tcl

set released_dir $::env(RELEASED_DIR)

# ------------------------------------------------------------------------------
# Released layout
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_db $released_dir/final.odb
read_corners
read_modes
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use
set_thread_count $route_threads
file mkdir $results_dir/reports

set block [ord::get_db_block]
set db    [ord::get_db]

proc scene_slacks {} {
    set slacks {}
    foreach scene [sta::scenes] {
        lappend slacks [$scene name] [list [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    }
    return $slacks
}

extract_routed eco2_released
puts "slacks of the 1.1 layout, extracted"
report_scene_slacks
set slacks_before [scene_slacks]

set original_places [cell_places]
set original_pins   [net_pins]

foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ------------------------------------------------------------------------------
# Outline, keep-outs and rows
# ------------------------------------------------------------------------------
set core        [$block getCoreArea]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]

set macro_boxes {}
set gate_boxes  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set corners [lmap dbu [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $dbu }]
    if {[$master isBlock]} {
        lappend macro_boxes $corners
    } elseif {[string match ICG* [$master getName]]} {
        lappend gate_boxes $corners
    }
}

proc in_box {x y box margin} {
    lassign $box left bottom right top
    expr {$x > $left - $margin && $x < $right + $margin && $y > $bottom - $margin && $y < $top + $margin}
}

# A point where a cluster may stand: inside the L clear of its edges, and
# clear of the macros' halos and the clock gates' keep-outs
proc cluster_point_ok {x y} {
    global core_left core_bottom core_right core_top notch_left notch_bottom
    global spare_edge_clearance macro_boxes gate_boxes macro_halo spare_macro_clearance spare_gate_keepout
    set edge $spare_edge_clearance
    if {$x < $core_left + $edge || $x > $core_right - $edge} { return 0 }
    if {$y < $core_bottom + $edge || $y > $core_top - $edge} { return 0 }
    if {$x > $notch_left - $edge && $y > $notch_bottom - $edge} { return 0 }
    foreach box $macro_boxes {
        if {[in_box $x $y $box [expr {$macro_halo + $spare_macro_clearance}]]} { return 0 }
    }
    foreach box $gate_boxes {
        if {[in_box $x $y $box [expr {$spare_gate_keepout + $spare_edge_clearance}]]} { return 0 }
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

# Registers of the control units
set control_points {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set unit [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
    if {$unit ni $spare_dense_units} continue
    lassign [$inst getLocation] x y
    lappend control_points [microns $x] [microns $y]
}

# Nearest point that may hold a cluster, searched on a 0.5 um grid within
# the given half-extent of the square's centre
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

set clusters {}
set dense_squares 0
foreach square $squares {
    lassign $square left bottom width height
    set registers 0
    foreach {x y} $control_points {
        if {$x >= $left && $x < $left + $width && $y >= $bottom && $y < $bottom + $height} { incr registers }
    }
    if {$registers >= $spare_dense_registers} {
        incr dense_squares
        set centres [list 0.25 0.25 0.75 0.25 0.25 0.75 0.75 0.75]
        set half_x [expr {$width / 4}]
        set half_y [expr {$height / 4}]
    } else {
        set centres [list 0.5 0.5]
        set half_x [expr {$width / 2}]
        set half_y [expr {$height / 2}]
    }
    foreach {fx fy} $centres {
        set point [cluster_point [expr {$left + $fx * $width}] [expr {$bottom + $fy * $height}] $half_x $half_y]
        if {[llength $point]} { lappend clusters [list {*}$point $registers] }
    }
}
puts "spares: [llength $squares] squares, $dense_squares with $spare_dense_registers control registers or more,\
    [llength $clusters] clusters"
if {[llength $clusters] != $spare_cluster_count} {
    flow_fail "eco2: [llength $clusters] clusters, the plan has $spare_cluster_count"
}

# ------------------------------------------------------------------------------
# Room in the rows
# ------------------------------------------------------------------------------
# Every cell but fill blocks its sites, and so do the macros' halos and the
# clock gates' keep-outs. Fill gives way where a spare cell goes.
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
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    block_sites [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach box $macro_boxes {
    lassign $box left bottom right top
    block_sites [dbu [expr {$left - $macro_halo}]] [dbu [expr {$bottom - $macro_halo}]] \
        [dbu [expr {$right + $macro_halo}]] [dbu [expr {$top + $macro_halo}]]
}
foreach box $gate_boxes {
    lassign $box left bottom right top
    block_sites [dbu [expr {$left - $spare_gate_keepout}]] [dbu [expr {$bottom - $spare_gate_keepout}]] \
        [dbu [expr {$right + $spare_gate_keepout}]] [dbu [expr {$top + $spare_gate_keepout}]]
}

# Free spans of a row between two x, in dbu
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
# Widest cells are placed first, nearest the centre. Inputs go to tie nets
# of their level, each tie cell driving up to spare_tie_fanout of them, and
# outputs stay open.
proc spare_master {cell} {
    global db spare_vt
    set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
    if {$master eq "NULL"} { flow_fail "eco2: no cell ${cell}_ASAP7_75t_$spare_vt" }
    return $master
}

set spare_cells {}
set spare_kinds [dict create]
set placed_spans [dict create]
set tie_nets {}
set cluster_report {}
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

    set cluster_cells 0
    foreach entry $cells {
        lassign $entry inst_name cell kind levels
        set master [spare_master $cell]
        set place [spare_place [dbu $cx] [dbu $cy] [$master getWidth]]
        if {![llength $place]} { flow_fail "eco2: no room for $inst_name near ($cx, $cy)" }
        lassign $place y x orient
        set inst [odb::dbInst_create $block $master $inst_name]
        if {$inst eq "NULL"} { flow_fail "eco2: $inst_name not created" }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict lappend blocked $y [list $x [expr {$x + [$master getWidth]}]]
        dict lappend placed_spans $y [list $x [expr {$x + [$master getWidth]}]]
        lappend spare_cells $inst
        dict incr spare_kinds $kind
        incr cluster_cells
        if {[string match tie* $kind]} {
            set net [odb::dbNet_create $block ${inst_name}_out]
            [$inst findITerm [lindex $levels 0]] connect $net
            lappend tie_nets [list [lindex $levels 1] $net 0]
            continue
        }
        foreach {pin level} $levels {
            dict lappend inputs $level [$inst findITerm $pin]
        }
    }

    # Inputs on the cluster's tie nets, in turn
    foreach level {0 1} {
        set nets [lmap tie $tie_nets { expr {[lindex $tie 0] == $level ? [lindex $tie 1] : [continue]} }]
        set number 0
        foreach iterm [dict get $inputs $level] {
            $iterm connect [lindex $nets [expr {$number / $spare_tie_fanout}]]
            incr number
        }
    }
    set tie_nets {}
    lappend cluster_report [list $name $cx $cy $registers $cluster_cells]
}
foreach inst $spare_cells { $inst setDoNotTouch 1 }

# Fill under the spare cells goes.
set removed_fill 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    set y [$box yMin]
    if {![dict exists $placed_spans $y]} continue
    foreach span [dict get $placed_spans $y] {
        lassign $span left right
        if {[$box xMin] < $right && [$box xMax] > $left} {
            odb::dbInst_destroy $inst
            incr removed_fill
            break
        }
    }
}
puts "spares: [llength $spare_cells] cells in [llength $clusters] clusters, $removed_fill fill cells removed"
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Route and fill
# ------------------------------------------------------------------------------
global_route -end_incremental
set touched [touched_nets $original_places $original_pins]
puts "eco2: [llength $touched] nets touched, [destroy_wires $touched] of them had wires"
set route_report $results_dir/reports/eco2_drc.rpt
route_touched $route_report

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins
check_antennas
set markers [route_markers $route_report]
puts "router markers: $markers"
save_stage eco

# ------------------------------------------------------------------------------
# Change report
# ------------------------------------------------------------------------------
set changes [cell_changes $original_places [cell_places]]
set kinds [dict create inserted 0 removed 0 resized 0 moved 0]
dict for {name change} $changes { dict incr kinds [lindex $change 0] }

extract_routed eco2
puts "slacks with the spare cells, extracted"
report_scene_slacks
set slacks_after [scene_slacks]
set limits [limit_violations]
puts "limit violations with the spare cells: $limits"

set file [open $results_dir/reports/eco2_changes.rpt w]
puts $file [format "%-10s %10s %10s %10s %6s" cluster x_um y_um registers cells]
foreach entry $cluster_report {
    lassign $entry name cx cy registers count
    puts $file [format "%-10s %10.3f %10.3f %10d %6d" $name $cx $cy $registers $count]
}
puts $file ""
puts $file [format "%-48s %-9s %-28s %s" instance change cell place]
dict for {name change} $changes {
    set inst [$block findInst $name]
    set place [expr {$inst eq "NULL" ? "-" : [format "%.3f %.3f" {*}[lmap dbu [$inst getLocation] { microns $dbu }]]}]
    puts $file [format "%-48s %-9s %-28s %s" $name {*}$change $place]
}
puts $file ""
puts $file "spare cells by kind"
dict for {kind count} $spare_kinds { puts $file [format "  %-8s %5d" $kind $count] }
puts $file [format "  %-8s %5d" total [llength $spare_cells]]
puts $file ""
puts $file "released cells: [dict get $kinds removed] removed, [dict get $kinds resized] resized,\
    [dict get $kinds moved] moved; $removed_fill fill cells removed"
puts $file ""
puts $file [format "%-10s %12s %12s %12s %12s" scene setup_before hold_before setup_after hold_after]
foreach {scene before} $slacks_before {
    lassign $before setup hold
    lassign [dict get $slacks_after $scene] setup_after hold_after
    puts $file [format "%-10s %12.1f %12.1f %12.1f %12.1f" $scene $setup $hold $setup_after $hold_after]
}
puts $file ""
puts $file "nets rerouted: [llength $touched]"
foreach name [lsort $touched] { puts $file "  $name" }
close $file
puts "eco2: [llength $spare_cells] spare cells, [llength $touched] nets rerouted"

if {$markers} { flow_fail "$markers router markers remain" }
foreach kind {removed resized moved} {
    if {[dict get $kinds $kind]} { flow_fail "eco2: [dict get $kinds $kind] released cells $kind" }
}
if {[dict get $kinds inserted] != [llength $spare_cells]} {
    flow_fail "eco2: [dict get $kinds inserted] cells inserted, [llength $spare_cells] of them spares"
}
foreach {scene slacks} $slacks_after {
    lassign $slacks setup hold
    if {$setup < 0 || $hold < 0} { flow_fail [format "eco2: %s setup %.1f ps, hold %.1f ps" $scene $setup $hold] }
}
