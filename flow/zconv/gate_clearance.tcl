# ==============================================================================
# gate_clearance.tcl : clock gates moved clear of the spare cells
# ==============================================================================
# Sourced by the clock tree stage after the trees are built, when the spares
# went in at placement. The tree builder moves clock gates towards their
# registers, up to 183 um in run r29, where it left 497 spare cells inside
# the keep-out of a gate. Each such gate goes to the nearest place whose
# keep-out holds no spare, and the stage's legal placement follows.
source $::env(FLOW_DIR)/spares.tcl

set block [ord::get_db_block]
set keepout [dbu [expr {$spare_gate_keepout + $spare_gate_drift}]]
set site_dbu [dbu $site_width]
set row_dbu  [dbu $row_height]
set core [$block getCoreArea]
set notch_x [dbu $notch_left]
set notch_y [dbu $notch_bottom]

set spare_boxes {}
set blocks {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[string match ${spare_prefix}* [$inst getName]]} {
        lappend spare_boxes $corners
    } elseif {[[$inst getMaster] isBlock]} {
        lappend blocks $corners
    }
}

proc overlaps {a b} {
    lassign $a a1 b1 a2 b2
    lassign $b c1 d1 c2 d2
    expr {$a1 < $c2 && $c1 < $a2 && $b1 < $d2 && $d1 < $b2}
}

# A gate of this width and height at x y: clear of every spare by the
# keep-out, of the macros by their halo, inside the core and out of the notch
proc gate_place_ok {x y width height} {
    global near_spares blocks keepout core notch_x notch_y macro_halo
    if {$x < [$core xMin] || $y < [$core yMin] || $x + $width > [$core xMax] || $y + $height > [$core yMax]} {
        return 0
    }
    if {$x + $width > $notch_x && $y + $height > $notch_y} { return 0 }
    set reach [list [expr {$x - $keepout}] [expr {$y - $keepout}] \
        [expr {$x + $width + $keepout}] [expr {$y + $height + $keepout}]]
    foreach box $near_spares {
        if {[overlaps $reach $box]} { return 0 }
    }
    set halo [dbu $macro_halo]
    foreach box $blocks {
        lassign $box x1 y1 x2 y2
        if {[overlaps [list $x $y [expr {$x + $width}] [expr {$y + $height}]] \
            [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]]} {
            return 0
        }
    }
    return 1
}

# Nearest clear place on the row and site grid, searched in steps of one
# row height within 80 of them, against the spares within 40 um. A gate that
# the tree builder left over a macro (run r3 of release 3.0) is searched
# again in steps of eight rows within 60 of them, against the spares within
# 160 um.
proc spares_near {x0 y0 window} {
    global spare_boxes near_spares
    set near_spares {}
    foreach spare $spare_boxes {
        lassign $spare x1 y1 x2 y2
        if {abs($x1 - $x0) < $window && abs($y1 - $y0) < $window} { lappend near_spares $spare }
    }
}

proc nearest_clear {x0 y0 width height step rings window} {
    global core site_dbu row_dbu
    spares_near $x0 $y0 $window
    set best {}
    for {set ring 1} {$ring <= $rings && ![llength $best]} {incr ring} {
        for {set dy -$ring} {$dy <= $ring} {incr dy} {
            set y [expr {$y0 + $dy * $step}]
            set span [expr {$ring - abs($dy)}]
            foreach dx [lsort -unique [list -$span $span]] {
                set x [expr {$x0 + $dx * $step}]
                set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_dbu) * $site_dbu}]
                set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_dbu) * $row_dbu}]
                if {![gate_place_ok $x $y $width $height]} continue
                set distance [expr {abs($x - $x0) + abs($y - $y0)}]
                if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
            }
        }
    }
    return $best
}

set moved 0
set farthest 0.0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set width  [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    lassign [$inst getLocation] x0 y0
    spares_near $x0 $y0 [dbu 40.0]
    if {[gate_place_ok $x0 $y0 $width $height]} continue
    set best [nearest_clear $x0 $y0 $width $height $row_dbu 80 [dbu 40.0]]
    if {![llength $best]} { set best [nearest_clear $x0 $y0 $width $height [expr {8 * $row_dbu}] 60 [dbu 160.0]] }
    if {![llength $best]} {
        flow_fail [format "no place clear of the spares for %s at %.2f %.2f um" [$inst getName] [microns $x0] [microns $y0]]
    }
    lassign $best distance x y
    $inst setLocation $x $y
    incr moved
    set farthest [expr {max($farthest, [microns $distance])}]
    puts [format "gate %s moved %.2f um clear of the spares" [$inst getName] [microns $distance]]
}
puts [format "clock gates moved clear of the spares: %d, farthest %.2f um" $moved $farthest]
