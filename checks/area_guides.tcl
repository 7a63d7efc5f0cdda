# ==============================================================================
# area_guides.tcl : global route guides of a layout, one a line
# ==============================================================================
if {[catch {
    read_db $::env(AREA_ODB)
    set out [open $::env(AREA_GUIDES) w]
} message]} {
    puts "FAIL  guides: $message"
    exit 1
}

set count 0
foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        puts $out "[$net getName] [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        incr count
    }
}
close $out
puts "guides: $count from $::env(AREA_ODB)"
