# ==============================================================================
# place.tcl : zconv global placement, scan chains and legal placement
# ==============================================================================
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_LIB)/flow.tcl

load_stage floorplan
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
global_placement -timing_driven -density $place_density -random_seed $place_seed

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
set block [ord::get_db_block]

# The clock port behind a clock pin, through gates and buffers. Clock nets
# are wide, so the port found for each net is kept.
proc clock_port {iterm} {
    global clock_ports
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

proc location {inst} {
    lassign [$inst getLocation] x y
    list [microns $x] [microns $y]
}

# scan units: one flop, or a synchronizer's stages in order
set units(core) {}
set units(cfg)  {}
set partners {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[string match $sync_first_stage $name]} {
        set partner [$block findInst [string map $sync_stage_names $name]]
        if {$partner eq "NULL"} { flow_fail "synchronizer $name has no second stage" }
        dict set partners [$partner getName] 1
    }
}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[dict exists $partners $name]} continue
    set members [list $inst]
    if {[string match $sync_first_stage $name]} {
        lappend members [$block findInst [string map $sync_stage_names $name]]
    }
    set domain [expr {[clock_port [$inst findITerm CLK]] eq $scan_cfg_clock ? "cfg" : "core"}]
    lappend units($domain) [list {*}[location $inst] $members]
}

proc unit_size {unit} { llength [lindex $unit 2] }

# Core chains: bands of equal flop count from south to north, each walked
# east along its lower half and back west along its upper half, so both ends
# lie near the scan pins on the west edge.
set core_chains [expr {$scan_chains - 1}]
set ordered [lsort -real -index 1 $units(core)]
set total 0
foreach unit $ordered { incr total [unit_size $unit] }
set bands {}
set band {}
set count 0
set index 0
foreach unit $ordered {
    lappend band $unit
    incr count [unit_size $unit]
    if {$count >= ($index + 1) * double($total) / $core_chains && $index < $core_chains - 1} {
        lappend bands $band
        set band {}
        incr index
    }
}
lappend bands $band

# The clock branch of a flop: the gate or port that drives its clock pin
proc clock_branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
    }
    return [$net getName]
}

# A link between flops of two clock branches crosses the skew between them
# and takes hold buffers. From 3.0 each band visits its branches in turn,
# every other one on the way east and the rest on the way back, each walked
# along its own units.
set chains {}
foreach band $bands {
    if {!$scan_order_by_branch} {
        set half [expr {[llength $band] / 2}]
        set lower [lsort -real -index 0 [lrange $band 0 [expr {$half - 1}]]]
        set upper [lsort -real -decreasing -index 0 [lrange $band $half end]]
        lappend chains [concat $lower $upper]
        continue
    }
    set groups [dict create]
    foreach unit $band { dict lappend groups [clock_branch [lindex $unit 2 0]] $unit }
    set order {}
    dict for {branch members} $groups {
        set sum 0.0
        foreach unit $members { set sum [expr {$sum + [lindex $unit 0]}] }
        lappend order [list [expr {$sum / [llength $members]}] $branch]
    }
    set east {}
    set west {}
    set index 0
    foreach entry [lsort -real -index 0 $order] {
        set members [dict get $groups [lindex $entry 1]]
        if {$index % 2 == 0} {
            lappend east {*}[lsort -real -index 0 $members]
        } else {
            set west [concat [lsort -real -decreasing -index 0 $members] $west]
        }
        incr index
    }
    lappend chains [concat $east $west]
}

# Links across clock branches and the length of the chains' links
set crossings 0
set link_length 0.0
foreach chain $chains {
    set previous {}
    foreach unit $chain {
        if {[llength $previous]} {
            if {[clock_branch [lindex $previous 2 end]] ne [clock_branch [lindex $unit 2 0]]} { incr crossings }
            set link_length [expr {$link_length + abs([lindex $unit 0] - [lindex $previous 0]) \
                                   + abs([lindex $unit 1] - [lindex $previous 1])}]
        }
        set previous $unit
    }
}
puts [format "scan links: %d across clock branches, %.0f um between units" $crossings $link_length]

proc port_place {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    list [microns [$box xMin]] [microns [$box yMin]]
}

# cfg_clk chain: nearest neighbour from its scan input
set here [port_place "scan_in\[$cfg_chain\]"]
set left $units(cfg)
set cfg_order {}
while {[llength $left]} {
    set best 0
    set best_distance 1e30
    set position 0
    foreach unit $left {
        set distance [expr {abs([lindex $unit 0] - [lindex $here 0]) + abs([lindex $unit 1] - [lindex $here 1])}]
        if {$distance < $best_distance} { set best $position; set best_distance $distance }
        incr position
    }
    set unit [lindex $left $best]
    lappend cfg_order $unit
    set here [lrange $unit 0 1]
    set left [lreplace $left $best $best]
}

# Core chains take the scan inputs in the order of the pins up the west edge.
set core_ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain == $cfg_chain} continue
    lappend core_ports [list $chain [lindex [port_place "scan_in\[$chain\]"] 1]]
}
set port_order [lmap port [lsort -real -index 1 $core_ports] { lindex $port 0 }]

# Chain ends at their pins, where a release sets scan_ends_at_pins. Each
# chain starts at its flop nearest the scan input and ends at its flop
# nearest the scan output, found from the pins as placed. Every clock branch
# of a chain stays in one run, so the links across branches do not change.
proc unit_distance {unit place} {
    expr {abs([lindex $unit 0] - [lindex $place 0]) + abs([lindex $unit 1] - [lindex $place 1])}
}

proc nearest_walk {units start} {
    set walk {}
    set here $start
    while {[llength $units]} {
        set best 0
        set best_distance 1e30
        set position 0
        foreach unit $units {
            set next [unit_distance $unit $here]
            if {$next < $best_distance} { set best $position; set best_distance $next }
            incr position
        }
        set unit [lindex $units $best]
        lappend walk $unit
        set here [lrange $unit 0 1]
        set units [lreplace $units $best $best]
    }
    return $walk
}

proc nearest_distance {units place} {
    set best 1e30
    foreach unit $units { set best [expr {min($best, [unit_distance $unit $place])}] }
    return $best
}

proc ends_at_pins {units scan_in scan_out} {
    set runs {}
    set run {}
    set branch ""
    foreach unit $units {
        set next [clock_branch [lindex $unit 2 0]]
        if {[llength $run] && $next ne $branch} { lappend runs $run; set run {} }
        lappend run $unit
        set branch $next
    }
    lappend runs $run

    if {[llength $runs] == 1} {
        set head [nearest_walk [lindex $runs 0] $scan_in]
        set last [lindex [nearest_walk $head $scan_out] 0]
        set position [lsearch -exact $head $last]
        return [concat [lreplace $head $position $position] [list $last]]
    }

    # The pair of runs whose nearest flops lie closest to the two pins
    set to_in [lmap run $runs { nearest_distance $run $scan_in }]
    set to_out [lmap run $runs { nearest_distance $run $scan_out }]
    set best 1e30
    for {set i 0} {$i < [llength $runs]} {incr i} {
        for {set j 0} {$j < [llength $runs]} {incr j} {
            if {$i == $j} continue
            set sum [expr {[lindex $to_in $i] + [lindex $to_out $j]}]
            if {$sum < $best} { set best $sum; set first $i; set final $j }
        }
    }

    set chain [nearest_walk [lindex $runs $first] $scan_in]
    set index 0
    foreach run $runs {
        if {$index != $first && $index != $final} { lappend chain {*}$run }
        incr index
    }
    concat $chain [lreverse [nearest_walk [lindex $runs $final] $scan_out]]
}

if {$scan_ends_at_pins} {
    set chains [lmap chain $port_order chain_units $chains {
        ends_at_pins $chain_units [port_place "scan_in\[$chain\]"] [port_place "scan_out\[$chain\]"]
    }]
    set here [port_place "scan_out\[$cfg_chain\]"]
    set last [lindex [nearest_walk $cfg_order $here] 0]
    set position [lsearch -exact $cfg_order $last]
    set cfg_order [concat [lreplace $cfg_order $position $position] [list $last]]

    set crossings 0
    set link_length 0.0
    set first_worst 0.0
    set last_worst 0.0
    foreach chain [concat $port_order $cfg_chain] chain_units [concat $chains [list $cfg_order]] {
        set previous {}
        foreach unit $chain_units {
            if {[llength $previous]} {
                if {[clock_branch [lindex $previous 2 end]] ne [clock_branch [lindex $unit 2 0]]} { incr crossings }
                set link_length [expr {$link_length + [unit_distance $unit [lrange $previous 0 1]]}]
            }
            set previous $unit
        }
        set first_worst [expr {max($first_worst, [unit_distance [lindex $chain_units 0] [port_place "scan_in\[$chain\]"]])}]
        set last_worst [expr {max($last_worst, [unit_distance [lindex $chain_units end] [port_place "scan_out\[$chain\]"]])}]
    }
    puts [format "scan links with ends at pins: %d across clock branches, %.0f um between units" $crossings $link_length]
    puts [format "scan chain ends: first flop at most %.1f um from its scan input, last %.1f um from its scan output" \
        $first_worst $last_worst]
}

# Removes a net that drives nothing, and the buffers and ties behind it
# that then drive nothing either.
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
        if {[$iterm isInputSignal]} return
    }
    set inputs {}
    if {$driver ne ""} {
        set master [$driver getMaster]
        if {[$master isSequential] || [$master isBlock]} return
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs { remove_unloaded $input }
}

proc stitch {chain units} {
    set block [ord::get_db_block]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    foreach unit $units {
        foreach inst [lindex $unit 2] {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain${chain}_[incr ::scan_nets]"]
                $output connect $previous
            }
            incr flops
        }
    }
    # The RTL ties the scan output low through a buffer. The port moves onto
    # the chain's last output, and the tie's cone that drove it goes.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tied ne "NULL"} { remove_unloaded $tied }
    return $flops
}

set scan_nets 0
set lengths {}
foreach chain $port_order chain_units $chains {
    lappend lengths [stitch $chain $chain_units]
}
lappend lengths [stitch $cfg_chain $cfg_order]
puts "scan chains: [llength $lengths], flops [join $lengths { }]"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# They go in after the chains are stitched, so no spare flop joins a chain.
if {$place_spares} { source $::env(FLOW_DIR)/place_spares.tcl }

# ------------------------------------------------------------------------------
# Repair and legal placement
# ------------------------------------------------------------------------------
global_connect
estimate_parasitics -placement
buffer_ports

# buffer_ports passes over scan_en, which the function mode holds constant,
# and the port must still see a buffer, since the enable switches in shift.
insert_buffer -net $scan_enable -buffer_cell $port_buffer \
    -buffer_name ${scan_enable}_input -net_name ${scan_enable}_buffered

repair_design
global_connect
detailed_placement -max_displacement $max_displacement

# Setup repair on placed wires, ahead of the clock tree, so the tree stage
# starts from paths that fit the period.
estimate_parasitics -placement
check_repair_clocks place ideal
repair_timing -setup -setup_margin $place_setup_margin -max_utilization $place_max_utilization
global_connect
detailed_placement -max_displacement $max_displacement
check_placement -verbose

# ------------------------------------------------------------------------------
# Checks and save
# ------------------------------------------------------------------------------
check_macro_places
check_supply_pins
check_constrained $results_dir/reports/place_unconstrained.rpt
check_crossings {clk cfg_clk}
report_region_density $regions $results_dir/reports/place_density.rpt
report_design_area
report_worst_slack -max
report_worst_slack -min

save_stage place
