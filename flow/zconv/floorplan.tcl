# ==============================================================================
# floorplan.tcl : zconv L outline, macros, pins, power grid, scan
# ==============================================================================
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_LIB)/flow.tcl

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
read_libraries
read_verilog $netlist
link_design $top

# ------------------------------------------------------------------------------
# Outline and rows
# ------------------------------------------------------------------------------
initialize_floorplan -site $site \
    -die_area  [list 0 0 $box_width $box_height] \
    -core_area [list $core_margin $core_margin [expr {$box_width - $core_margin}] [expr {$box_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set block      [ord::get_db_block]
set core       [$block getCoreArea]
set core_x     [microns [$core xMin]]
set core_y     [microns [$core yMin]]
if {abs($core_x - $core_margin) > 1e-6 || abs($core_y - $core_margin) > 1e-6} {
    flow_fail "the core starts at $core_x $core_y, off the site and row grid of the settings"
}

# rows that reach into the notch end at its west edge
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box yMin]] < $notch_bottom - 1e-6} continue
    set name   [$row getName]
    set site_master [$row getSite]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set sites  [expr {int(round(($notch_left - [microns $origin_x]) / $site_width))}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site_master $origin_x $origin_y $orient HORIZONTAL $sites [dbu $site_width]
}

set notch_box [list $notch_left $notch_bottom $box_width $box_height]
create_blockage -region $notch_box

# Routing obstructions stand back from the notch edges by the pins' spacing,
# so the tap link pins on those edges keep their access.
set notch_keepout [list [expr {$notch_left + $notch_gap}] [expr {$notch_bottom + $notch_gap}] $box_width $box_height]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set bank_master [[ord::get_db] findMaster fakeram_256x128]
set bank_width  [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set taps_master [[ord::get_db] findMaster fakeregfile_64x64]
set taps_width  [microns [$taps_master getWidth]]
set taps_height [microns [$taps_master getHeight]]

# Bank row, west to east: each pair faces its channel, and the pairs stand
# back to back in the middle. Every x rounds up onto the site grid, so no gap
# shrinks. Macro pins are in M4 at 0.06 um plus steps of the M4 track pitch,
# so a macro whose y is on the 0.048 um grid has every pin on a track.
set m4_pitch  0.048
set bank_span [expr {4 * $bank_width + 2 * $bank_channel + 2 * $macro_halo}]
set bank_y    [expr {floor(($bank_top - $bank_height) / $m4_pitch + 1e-6) * $m4_pitch}]
set bank_steps [list \
    u_hist_a_even 0 \
    u_hist_a_odd  [expr {$bank_width + $bank_channel}] \
    u_hist_b_even [expr {$bank_width + 2 * $macro_halo}] \
    u_hist_b_odd  [expr {$bank_width + $bank_channel}]]
set x [expr {$bank_row_west + ($bank_row_east - $bank_row_west - $bank_span) / 2}]
foreach {name step} $bank_steps {
    set x [expr {$core_x + ceil(($x + $step - $core_x) / $site_width - 1e-6) * $site_width}]
    set macro_place($name) [list $x $bank_y]
}

# Tap stores: one each side of the notch's west edge, just below the corner.
set taps_y [expr {floor(($notch_bottom - $macro_halo - $taps_height) / $m4_pitch + 1e-6) * $m4_pitch}]
set taps_a_x [expr {$core_x + floor(($notch_left - $macro_halo - $taps_width - $core_x) / $site_width + 1e-6) * $site_width}]
set taps_b_x [expr {$core_x + ceil(($notch_left + $tap_gap - $core_x) / $site_width - 1e-6) * $site_width}]
set macro_place(u_taps_a) [list $taps_a_x $taps_y]
set macro_place(u_taps_b) [list $taps_b_x $taps_y]

foreach {name master orient} $macro_plan {
    set inst [find_macro $master $name]
    place_macro -macro_name [$inst getName] -location $macro_place($name) -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# The tap link pins sit on the notch edges, inside the die box, so they are
# placed one by one on the tracks next to the inside corner.
set m5_pitch 0.048
set y [expr {$notch_bottom + 1.0}]
foreach pin $notch_west_pins {
    set track_y [expr {0.012 + [snap [expr {$y - 0.012}] $m4_pitch]}]
    place_pin -pin_name $pin -layer $pin_hor_layer \
        -location [list [expr {$notch_left - $pin_length / 2}] $track_y] -pin_size [list $pin_length 0.024]
    set y [expr {$y + $pin_pitch}]
}
set x [expr {$notch_left + 1.0}]
foreach pin $notch_south_pins {
    set track_x [expr {0.012 + [snap [expr {$x - 0.012}] $m5_pitch]}]
    place_pin -pin_name $pin -layer $pin_ver_layer \
        -location [list $track_x [expr {$notch_bottom - $pin_length / 2}]] -pin_size [list 0.024 $pin_length]
    set x [expr {$x + $pin_pitch}]
}

proc edge_pins {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_name $port] }
    }
    return $names
}
set north_from [expr {0.1 * $box_width}]
set north_to   [expr {$notch_left - 2}]
set_io_pin_constraint -pin_names [edge_pins $north_pins] -region top:$north_from-$north_to
set_io_pin_constraint -pin_names [edge_pins $west_pins]  -region left:2-[expr {0.55 * $box_height}]
set_io_pin_constraint -pin_names [edge_pins $scan_pins]  -region left:[expr {0.6 * $box_height}]-[expr {$box_height - 2}]
set_io_pin_constraint -pin_names [edge_pins $east_pins]  -region right:2-[expr {$notch_bottom - 2}]
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 2 \
    -exclude top:$notch_left-$box_width -exclude right:$notch_bottom-$box_height

# place_pins orders the pins by the netlist, so a release with a new netlist
# takes every signal pin's shape and place from the pin plan instead.
if {[info exists ::env(PIN_PLAN)]} { set pin_plan $::env(PIN_PLAN) }
if {$pin_plan ne ""} {
    set file [open $pin_plan]
    set text [read $file]
    close $file
    if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> plan_units] \
        || $plan_units != [[ord::get_db_tech] getDbUnitsPerMicron]} {
        flow_fail "$pin_plan is not in the database's units"
    }
    set pin_pattern {- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+\+ PORT\s+}
    append pin_pattern {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
    set copied 0
    foreach {- name layer x1 y1 x2 y2 status x y} [regexp -all -inline -- $pin_pattern $text] {
        set port [$block findBTerm $name]
        if {$port eq "NULL"} { flow_fail "pin $name of $pin_plan is no port of the netlist" }
        foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] \
            [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        $pin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : "PLACED"}]
        incr copied
    }
    set signal_ports 0
    foreach port [$block getBTerms] {
        if {[$port getSigType] ni {POWER GROUND}} { incr signal_ports }
    }
    if {$copied != $signal_ports} { flow_fail "$pin_plan places $copied pins, the netlist has $signal_ports ports" }
    puts "pins copied from $pin_plan: $copied"
}

# Every signal pin lies on the die's edge, and none in the notch.
set misplaced {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
        set box [$pin getBBox]
        lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] x1 y1 x2 y2
        if {$x1 < -1e-6 || $y1 < -1e-6 || $x2 > $box_width + 1e-6 || $y2 > $box_height + 1e-6} {
            lappend misplaced "[$port getName] off the die"
        } elseif {$x2 > $notch_left + 1e-6 && $y2 > $notch_bottom + 1e-6} {
            lappend misplaced "[$port getName] in the notch"
        }
    }
}
if {[llength $misplaced]} { flow_fail "[llength $misplaced] pins misplaced: [lrange $misplaced 0 3]" }

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins [lindex $supply_layers end]
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer width spacing pitch offset} $strap_plan {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $macro_grid_halo
foreach {layer width spacing pitch offset} $macro_strap_plan {
    add_pdn_stripe -grid macros -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# The grid is built over the whole core box and then cut back out of the
# notch, because pdngen drops whole straps that cross a routing obstruction.
puts "supply shapes trimmed at the notch: [trim_supply_wires $notch_left $notch_bottom]"

# The grid generator leaves the M1 rail that ends the gap between the tap
# stores on the notch edge without its M1-M2 via.
puts "rail vias added: [join_rail_vias]"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    create_obstruction -region $notch_keepout -layer $layer
}

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
# The scan twin has SE and SI besides the pins of the plain flop, so each flop
# is rebuilt under its own name. SI stays open until the chains are stitched.
set enable_net [$block findNet $scan_enable]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} $master_name -> base flavour]} continue
    set twin [dict get $scan_swap $base]_ASAP7_75t_$flavour
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
    foreach {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
}
puts "scan flops: $swapped"
global_connect

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] \
        && ![string match SDFH* [$master getName]]} {
        flow_fail "flop [$inst getName] ([$master getName]) has no scan twin"
    }
}

# ------------------------------------------------------------------------------
# Checks and save
# ------------------------------------------------------------------------------
read_constraints
check_crossings {clk cfg_clk}
check_macro_places
check_supply_pins
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} { flow_fail "power grid $net: $message" }
}

set instance_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set instance_area [expr {$instance_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_l_area [expr {([microns [$core xMax]] - $core_x) * ([microns [$core yMax]] - $core_y) \
    - ([microns [$core xMax]] - $notch_left) * ([microns [$core yMax]] - $notch_bottom)}]
set utilization [expr {100 * $instance_area / $core_l_area}]
puts [format "utilization over the L: %.1f%% (target %.0f%%)" $utilization $target_utilization]
puts [format "box height for the target: about %.0f um" [expr {$box_height * sqrt($utilization / $target_utilization)}]]

save_stage floorplan
