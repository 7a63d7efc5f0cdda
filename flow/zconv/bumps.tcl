# ==============================================================================
# bumps.tcl : sign-off power sources at the zconv bump sites
# ==============================================================================
# Prints the [power] sources of the sign-off configuration. Run in tclsh with
# the flow settings; the output is kept as signoff/zconv_power.toml.
source [file join [file dirname [info script]] setup.tcl]

# x centres of one net's M9 straps inside the L at height y; pdngen counts
# the offset from the core edge to the first strap's centre, VSS first
proc m9_straps {net y} {
    global strap_plan box_width core_margin notch_left notch_bottom
    foreach {layer width spacing pitch offset} $strap_plan {
        if {$layer eq "M9"} break
    }
    set first [expr {$core_margin + $offset + ($net eq "VSS" ? 0 : $width + $spacing)}]
    set centres {}
    for {set x $first} {$x < $box_width - $core_margin} {set x [expr {$x + $pitch}]} {
        if {$y > $notch_bottom && $x > $notch_left} continue
        lappend centres $x
    }
    return $centres
}

# Each bump is fed over every strap of its net under its pad, at three heights.
proc sources {net x0 y0} {
    global bump_pitch bump_pad box_width box_height notch_left notch_bottom
    set points {}
    for {set y $y0} {$y < $box_height} {set y [expr {$y + $bump_pitch}]} {
        for {set x $x0} {$x < $box_width} {set x [expr {$x + $bump_pitch}]} {
            if {$x > $notch_left && $y > $notch_bottom} continue
            foreach strap [m9_straps $net $y] {
                if {abs($strap - $x) > $bump_pad / 2} continue
                foreach dy [list [expr {-$bump_pad / 3}] 0 [expr {$bump_pad / 3}]] {
                    set point_y [expr {$y + $dy}]
                    if {$point_y > $notch_bottom && $strap > $notch_left} continue
                    lappend points [format {["M9", %.3f, %.3f]} $strap $point_y]
                }
            }
        }
    }
    return $points
}

set half [expr {$bump_pitch / 2}]
set rule "# [string repeat = 78]"
puts $rule
set name [expr {$argc ? [lindex $argv 0] : "zconv_power.toml"}]
puts "# $name : bump sites as sign-off power sources"
puts $rule
puts "# Made from the flow settings by flow/zconv/bumps.tcl (make [expr {$argc ? "power-sources-4.0" : "power-sources"}])."
puts ""
puts "\[power\]"
puts "sources.VDD = \[\n    [join [sources VDD $half $half] ",\n    "],\n\]"
puts "sources.VSS = \[\n    [join [sources VSS $bump_pitch $half] ",\n    "],\n\]"
