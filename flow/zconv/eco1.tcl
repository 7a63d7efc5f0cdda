# ==============================================================================
# eco1.tcl : release 1.1 flags, an ECO on the released layout
# ==============================================================================
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_LIB)/flow.tcl
source $::env(FLOW_DIR)/eco_lib.tcl

set released_dir $::env(RELEASED_DIR)
set eco_netlist  $::env(ECO_NETLIST)

# Margin (%) on the slew and capacitance limits, and the longest unbuffered
# wire (um), for the new nets
set eco1_limit_margin 20
set eco1_max_wire     100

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

extract_routed eco1_released
puts "slacks of the released layout, extracted"
report_scene_slacks

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------
# Released registers by their RTL name, the part before the cell kind that
# synthesis appends ($_DFF_P_ and the like). The database escapes brackets.
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> base]} {
        dict set registers [string map {\\ {}} $base] $inst
    }
}

proc register {base} {
    if {![dict exists $::registers $base]} { flow_fail "eco1: no released register $base" }
    dict get $::registers $base
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { flow_fail "eco1: [$inst getName]/$pin has no net" }
    return $net
}

# Inverted output of a released register: every scan flop has only QN
proc register_qn {base} {
    pin_net [register $base] QN
}

# Inputs are read behind their port buffer, which every port has.
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { flow_fail "eco1: no port $name" }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [pin_net [$iterm getInst] Y]
        }
    }
    flow_fail "eco1: port $name has no buffer"
}

# A net given by name is one of the change's own, made on first use.
proc eco_net {net} {
    if {[string match "_*_p_odb__dbNet" $net]} { return $net }
    set name eco1_n_[string map {. _ [ _ ] {}} $net]
    set found [$::block findNet $name]
    if {$found ne "NULL"} { return $found }
    odb::dbNet_create $::block $name
}

set new_cells {}

proc gate {name master pins} {
    set name eco1_[string map {. _ [ _ ] {}} $name]
    set inst [odb::dbInst_create $::block [$::db findMaster ${master}_ASAP7_75t_L] $name]
    if {$inst eq "NULL"} { flow_fail "eco1: cell $name ($master) not created" }
    foreach {pin net} $pins { [$inst findITerm $pin] connect [eco_net $net] }
    lappend ::new_cells $inst
    return $inst
}

# Moves a released input pin onto a net of the change and returns the net
# that drove it.
proc take_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [eco_net $net]
    return $old
}

# A new register is named as the synthesis of the patched RTL names it,
# clocked and enabled from the leaf nets of a released neighbour of its
# domain, and placed first at that neighbour.
proc synth_register {base} {
    set pattern [string map {. \\. [ \\[ ] \\]} $base]
    set file [open $::eco_netlist]
    set text [read $file]
    close $file
    if {![regexp "\\\\(${pattern}\\\$\\S+)" $text -> name]} { flow_fail "eco1: synthesis has no register $base" }
    return [string map {[ \\[ ] \\]} $name]
}

set anchors [dict create]

proc scan_register {base anchor d} {
    set neighbour [register $anchor]
    set inst [gate $base SDFHx1 [list D $d CLK [pin_net $neighbour CLK] SE [pin_net $neighbour SE] QN $base]]
    $inst rename [synth_register $base]
    dict set ::anchors $inst $neighbour
    return $inst
}

# ------------------------------------------------------------------------------
# Room for the new cells
# ------------------------------------------------------------------------------
set dont_touch_before [lmap inst [$block getInsts] { expr {[$inst isDoNotTouch] ? [$inst getName] : [continue]} }]
remove_fillers
set original_places [cell_places]
set original_pins   [net_pins]

foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ------------------------------------------------------------------------------
# CLIP: a loaded output beat at full scale
# ------------------------------------------------------------------------------
# A word is at full scale when bits 14:0 are all equal and bit 15 differs
# from them. The test holds for the inverted word too, so the QN outputs of
# the output data registers serve unchanged.
set full_words {}
for {set word 0} {$word < 4} {incr word} {
    set bits {}
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend bits [register_qn "u_synth.u_mix.out_data\[[expr {16 * $word + $bit}]\]"]
    }
    set ones  {}
    set zeros {}
    foreach group {0 5 10} {
        set five [lrange $bits $group [expr {$group + 4}]]
        lappend ones  [gate clip${word}_and$group AND5x1 [list A [lindex $five 0] B [lindex $five 1] \
            C [lindex $five 2] D [lindex $five 3] E [lindex $five 4] Y clip${word}_ones$group]]
        lappend zeros [gate clip${word}_or$group  OR5x1  [list A [lindex $five 0] B [lindex $five 1] \
            C [lindex $five 2] D [lindex $five 3] E [lindex $five 4] Y clip${word}_any$group]]
    }
    gate clip${word}_ones AND3x1 [list A clip${word}_ones0 B clip${word}_ones5 C clip${word}_ones10 Y clip${word}_ones]
    gate clip${word}_any  OR3x1  [list A clip${word}_any0 B clip${word}_any5 C clip${word}_any10 Y clip${word}_any]
    gate clip${word}_none INVx1  [list A clip${word}_any Y clip${word}_none]
    gate clip${word}_equal OR2x2 [list A clip${word}_ones B clip${word}_none Y clip${word}_equal]
    gate clip${word}_sign XOR2x1 [list A [lindex $bits 15] B [lindex $bits 14] Y clip${word}_sign]
    gate clip${word}_full AND2x2 [list A clip${word}_equal B clip${word}_sign Y clip${word}_full]
    lappend full_words clip${word}_full
}
gate clip_full OR4x1 [list A [lindex $full_words 0] B [lindex $full_words 1] C [lindex $full_words 2] \
    D [lindex $full_words 3] Y clip_full]

# The output register loads on its strobe when copy 7 of the hold is low.
gate clip_strobe INVx1 [list A [register_qn u_synth.u_mix.out_strobe] Y clip_strobe]
gate clip_load AND2x2 [list A clip_strobe B [register_qn "u_hold.hold_q\[7\]"] Y clip_load]
gate clip_event AND2x2 [list A clip_load B clip_full Y clip_event]

# ------------------------------------------------------------------------------
# MISS: an empty slot while the input port is ready
# ------------------------------------------------------------------------------
# hold_q[7] low is a tick. The slot of the next cycle follows the beat phase,
# and the input register stays full unless a tick of phase 0 empties it.
set tick     [register_qn "u_hold.hold_q\[7\]"]
set phase0_n [register_qn "u_hold.phase_q\[0\]"]
gate miss_hold     INVx1  [list A $tick Y miss_hold]
gate miss_slot_n   AO22x1 [list A1 $tick A2 [register_qn "u_hold.phase_q\[4\]"] B1 miss_hold B2 $phase0_n \
    Y miss_slot_n]
gate miss_slot     NAND2x1 [list A [register_qn "u_rstctl.dp_rst_q\[7\]"] B miss_slot_n Y miss_slot]
gate miss_kept_n   OR2x2  [list A miss_hold B $phase0_n Y miss_kept_n]
gate miss_full     INVx1  [list A [register_qn u_sin.in_full_q] Y miss_full]
gate miss_stays    AND2x2 [list A miss_full B miss_kept_n Y miss_stays]
gate miss_waiting  NOR3x1 [list A [register_qn u_rstctl.run_next_q] B miss_stays C [register_qn u_sin.sin_ready_q] \
    Y miss_waiting]
gate miss_empty_n  INVx1  [list A miss_slot Y miss_empty_n]
gate miss_no_beat  NOR2x1 [list A [port_net sin_valid] B miss_empty_n Y miss_no_beat]
gate miss_event    AND2x2 [list A miss_waiting B miss_no_beat Y miss_event]

# ------------------------------------------------------------------------------
# Sticky flags
# ------------------------------------------------------------------------------
# A write of STATUS reaches the core as index 5 to 7: bit 0 of the index
# clears CLIP and bit 1 MISS. A set in the cycle of the clear wins.
set valid_n [register_qn u_regs.freq_valid_q]
set index2_n [register_qn "u_regs.freq_index_q\[2\]"]
gate flag_clear_clip NOR3x1 [list A $valid_n B $index2_n C [register_qn "u_regs.freq_index_q\[0\]"] Y flag_clear_clip]
gate flag_clear_miss NOR3x1 [list A $valid_n B $index2_n C [register_qn "u_regs.freq_index_q\[1\]"] Y flag_clear_miss]

# The flags sit with the status word that reads them, and their events
# cross the die to them on buffered wires.
foreach flag {clip miss} anchor {"u_regs.st_hold_q\[24\]" "u_regs.st_hold_q\[25\]"} {
    gate flag_keep_$flag NOR2x1 [list A u_regs.${flag}_q B flag_clear_$flag Y flag_keep_$flag]
    gate flag_next_$flag OR2x2  [list A ${flag}_event B flag_keep_$flag Y flag_next_$flag]
    gate flag_d_$flag    AND2x2 [list A flag_next_$flag B [register_qn u_rstctl.core_rst_q] Y flag_d_$flag]
    scan_register u_regs.${flag}_q $anchor flag_d_$flag
}

# ------------------------------------------------------------------------------
# Status word, bits 28:27
# ------------------------------------------------------------------------------
# The held word loads at the launch, when the pause count reaches 420
# (binary 110100100) with no request open and no acknowledge seen.
set gap_ones  [lmap bit {8 7 5 2} { register_qn "u_regs.st_gap_q\[$bit\]" }]
set gap_zeros [lmap bit {6 4 3 1 0} { register_qn "u_regs.st_gap_q\[$bit\]" }]
gate launch_ones_n OR4x1  [list A [lindex $gap_ones 0] B [lindex $gap_ones 1] C [lindex $gap_ones 2] \
    D [lindex $gap_ones 3] Y launch_ones_n]
gate launch_zeros  AND5x1 [list A [lindex $gap_zeros 0] B [lindex $gap_zeros 1] C [lindex $gap_zeros 2] \
    D [lindex $gap_zeros 3] E [lindex $gap_zeros 4] Y launch_zeros]
gate launch_idle   AND3x1 [list A launch_zeros B [register_qn u_regs.st_req_q] \
    C [register_qn u_regs.u_sync_st_ack.stage2_q] Y launch_idle]
gate launch_ones   INVx1  [list A launch_ones_n Y launch_ones]
gate launch        AND2x2 [list A launch_idle B launch_ones Y launch]
gate launch_n      INVx1  [list A launch Y launch_n]

# The copy loads when the synchronized request is high and not yet
# acknowledged, and clears in a register-file reset.
gate copy_ack      INVx1  [list A [register_qn u_regs.st_ack_q] Y copy_ack]
gate copy_load     NOR2x1 [list A [register_qn u_regs.u_sync_st_req.stage2_q] B copy_ack Y copy_load]
gate copy_load_n   INVx1  [list A copy_load Y copy_load_n]

foreach bit {27 28} flag {clip miss} {
    gate hold${bit}_d AOI22x1 [list A1 launch A2 u_regs.${flag}_q B1 launch_n B2 "u_regs.st_hold_q\[$bit\]" \
        Y hold${bit}_d]
    scan_register "u_regs.st_hold_q\[$bit\]" "u_regs.st_hold_q\[26\]" hold${bit}_d
    gate copy${bit}_next AOI22x1 [list A1 copy_load A2 "u_regs.st_hold_q\[$bit\]" B1 copy_load_n \
        B2 "u_regs.st_copy_q\[$bit\]" Y copy${bit}_next]
    gate copy${bit}_d AND2x2 [list A copy${bit}_next B [register_qn u_regs.cfg_rst_q] Y copy${bit}_d]
    scan_register "u_regs.st_copy_q\[$bit\]" "u_regs.st_copy_q\[26\]" copy${bit}_d
}

# ------------------------------------------------------------------------------
# Register port
# ------------------------------------------------------------------------------
# Decode of ID (0x00) and STATUS (0x20), and the host handshake in its idle
# state with a request
set address [lmap bit {0 1 2 3 4 5 6 7} { port_net "reg_addr\[$bit\]" }]
gate port_low_n   OR5x1  [list A [lindex $address 0] B [lindex $address 1] C [lindex $address 2] \
    D [lindex $address 3] E [lindex $address 4] Y port_low_n]
gate port_high_n  OR2x2  [list A [lindex $address 6] B [lindex $address 7] Y port_high_n]
gate port_page    NOR2x1 [list A port_low_n B port_high_n Y port_page]
gate port_status  AND2x2 [list A port_page B [lindex $address 5] Y port_status]
gate port_low_page INVx1 [list A [lindex $address 5] Y port_low_page]
gate port_id      AND2x2 [list A port_page B port_low_page Y port_id]

set state0_n [register_qn "u_regs.host_state_q\[0\]"]
set state1_n [register_qn "u_regs.host_state_q\[1\]"]
gate port_accept  AND3x1 [list A $state0_n B $state1_n C [port_net reg_req] Y port_accept]
gate port_read_n  INVx1  [list A [port_net reg_we] Y port_read_n]
gate port_serve   AND2x2 [list A port_accept B [register_qn u_regs.cfg_rst_q] Y port_serve]
gate port_read    AND2x2 [list A port_serve B port_read_n Y port_read]
gate port_read_status AND2x2 [list A port_read B port_status Y port_read_status]
gate port_read_id AND2x2 [list A port_read B port_id Y port_read_id]
gate port_read_id_n INVx1 [list A port_read_id Y port_read_id_n]

# Read data: STATUS bits 3 and 4 come from the copy, and ID reads 0x5A43_0002
# in place of 0x5A43_0001.
foreach bit {3 4} copy {27 28} {
    gate read${bit}_value INVx1  [list A "u_regs.st_copy_q\[$copy\]" Y read${bit}_value]
    gate read${bit}_copy  AND2x2 [list A port_read_status B read${bit}_value Y read${bit}_copy]
    set data [register "u_regs.reg_rdata_q\[$bit\]"]
    set old [take_pin $data D read${bit}_d]
    gate read${bit}_d OR2x2 [list A $old B read${bit}_copy Y read${bit}_d]
}
set data [register "u_regs.reg_rdata_q\[0\]"]
set old [take_pin $data D read0_d]
gate read0_d AND2x2 [list A $old B port_read_id_n Y read0_d]
set data [register "u_regs.reg_rdata_q\[1\]"]
set old [take_pin $data D read1_d]
gate read1_d OR2x2 [list A $old B port_read_id Y read1_d]

# A write of STATUS with bit 3 or 4 set goes to the core as index
# {1, bit 4, bit 3}, while the core is up, like a write of a setting.
gate port_clear_bits OR2x2 [list A [port_net "reg_wdata\[3\]"] B [port_net "reg_wdata\[4\]"] Y port_clear_bits]
gate port_write_status AND3x1 [list A port_serve B [port_net reg_we] C port_status Y port_write_status]
gate port_send AND3x1 [list A port_write_status B port_clear_bits \
    C [register_qn u_regs.u_sync_core_down.stage2_q] Y port_send]
gate port_send_n INVx1 [list A port_send Y port_send_n]

set state [register "u_regs.host_state_q\[0\]"]
set old [take_pin $state D state0_d]
gate state0_d OR2x2 [list A $old B port_send Y state0_d]
set state [register "u_regs.host_state_q\[1\]"]
set old [take_pin $state D state1_d]
gate state1_d AND2x2 [list A $old B port_send_n Y state1_d]

# The acknowledge keeps its value in the cycle of the send.
set ack [register u_regs.reg_ack_q]
gate ack_q INVx1 [list A [pin_net $ack QN] Y ack_q]
set old [take_pin $ack D ack_d]
gate ack_d AO22x1 [list A1 port_send A2 ack_q B1 port_send_n B2 $old Y ack_d]

gate index_status AND2x2 [list A port_accept B port_status Y index_status]
set index [register "u_regs.host_index_q\[2\]"]
set old [take_pin $index D index2_d]
gate index2_d OR2x2 [list A $old B index_status Y index2_d]
foreach bit {0 1} data_bit {3 4} {
    gate index${bit}_set AND2x2 [list A index_status B [port_net "reg_wdata\[$data_bit\]"] Y index${bit}_set]
    set index [register "u_regs.host_index_q\[$bit\]"]
    set old [take_pin $index D index${bit}_d]
    gate index${bit}_d OR2x2 [list A $old B index${bit}_set Y index${bit}_d]
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# A new register joins a chain after a released flop, and the link out of
# that flop, which can run through buffers and inverters, goes on from the
# new one.
# The floorplan keeps the core chains within two flops of each other, so a
# clk register goes after the nearest flop of a shortest core chain. A
# cfg_clk register goes after its neighbour, in the one cfg_clk chain.
proc chain_sink {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { return $iterm }
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || ![string match {[BI][UN][FV]*} [$master getName]]} continue
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL" && [chain_sink [$output getNet]] ne "NULL"} { return $iterm }
    }
    return NULL
}

# Flops of each chain in order, from its scan input
set chain_of [dict create]
set chain_length [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {[set sink [chain_sink $net]] ne "NULL"} {
        set inst [$sink getInst]
        if {[[$sink getMTerm] getName] ne "SI"} {
            set net [pin_net $inst Y]
            continue
        }
        dict set chain_of $inst $chain
        incr length
        set net [pin_net $inst QN]
    }
    dict set chain_length $chain $length
}

proc distance {inst place} {
    lassign [$inst getLocation] x y
    expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}
}

set chain_tail  [dict create]
set chain_links {}
dict for {inst neighbour} $anchors {
    set chain [dict get $chain_of $neighbour]
    if {$chain == $cfg_chain} {
        set after $neighbour
        while {[dict exists $chain_tail $after]} { set after [dict get $chain_tail $after] }
    } else {
        set shortest [tcl::mathfunc::min {*}[lmap {index length} $chain_length {
            expr {$index == $cfg_chain ? 1e9 : $length}
        }]]
        set after ""
        dict for {flop index} $chain_of {
            if {$index == $cfg_chain || [dict get $chain_length $index] != $shortest} continue
            if {[string match $sync_first_stage [$flop getName]]} continue
            if {$after eq "" || [distance $flop [$neighbour getLocation]] < [distance $after [$neighbour getLocation]]} {
                set after $flop
            }
        }
        set chain [dict get $chain_of $after]
    }
    set link [pin_net $after QN]
    set sink [chain_sink $link]
    if {$sink eq "NULL"} { flow_fail "eco1: [$after getName] ends no chain link" }
    $sink disconnect
    $sink connect [pin_net $inst QN]
    [$inst findITerm SI] connect $link
    dict set chain_tail $after $inst
    dict set chain_of $inst $chain
    dict incr chain_length $chain
    lappend chain_links [list $chain [$after getName] [$inst getName] "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
}

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------
# A gate starts at the mean of the cells and ports on its nets, over a few
# passes so that chains of new gates settle between their ends. Clock, scan
# enable and other wide nets are left out. A register starts at its
# neighbour.
set guesses [dict create]
dict for {inst neighbour} $anchors { dict set guesses $inst [$neighbour getLocation] }

proc net_points {net self} {
    set points {}
    if {[llength [$net getITerms]] > 24} { return {} }
    foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other eq $self} continue
        if {[dict exists $::guesses $other]} {
            lappend points [dict get $::guesses $other]
        } elseif {[lsearch -exact $::new_cells $other] < 0} {
            lappend points [$other getLocation]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $new_cells {
        if {[dict exists $anchors $inst]} continue
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            lappend points {*}[net_points $net $inst]
        }
        if {![llength $points]} continue
        set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
        dict set guesses $inst [list $x $y]
    }
}

foreach inst $new_cells {
    if {![dict exists $guesses $inst]} { flow_fail "eco1: no place for [$inst getName]" }
    $inst setLocation {*}[dict get $guesses $inst]
    $inst setPlacementStatus PLACED
}
global_connect

# Only new cells move. The released ones are locked for each call, so the
# wires around them stay valid.
proc legalize_new {} {
    global original_places max_displacement
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $original_places [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement -max_displacement $max_displacement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}
# Released cells that a step moved or resized
proc released_changes {step} {
    global original_places
    dict for {name change} [cell_changes $original_places [cell_places]] {
        if {[lindex $change 0] ne "inserted"} { puts "eco1: $step [lindex $change 0] $name" }
    }
}

legalize_new
released_changes placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# The crossing exceptions name register pins by pattern, so they are read
# again now that the new registers exist. Legalization left every net on
# placement estimates: the released nets take their extraction back, and the
# changed ones keep estimates.
read_checked_sdc $::env(ECO_CROSSING_SDC) -mode func
read_checked_sdc $::env(ECO_CROSSING_SDC) -mode shift
read_spef $results_dir/eco1_released.spef
puts "slacks after the change, extracted but for the changed nets"
report_scene_slacks

# The settings of the repair stage, with the released cells held as they
# are: the repair may add buffers, and size only the new cells.
# The new nets that cross the die, between the register file and the
# sample ports, are judged on placed estimates here. One came out 3% over
# its slew limit once extracted, so the new nets alone are buffered by
# length and kept within the limits with a margin.
foreach name [dict keys $original_places] { [$block findInst $name] setDoNotTouch 1 }
set held_nets {}
dict for {name pins} $original_pins {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
repair_design -max_wire_length $eco1_max_wire -slew_margin $eco1_limit_margin -cap_margin $eco1_limit_margin
foreach net $held_nets { $net setDoNotTouch 0 }
released_changes repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning
released_changes repair_setup
repair_hold_padding
released_changes repair_hold
foreach name [dict keys $original_places] {
    [$block findInst $name] setDoNotTouch [expr {$name in $dont_touch_before}]
}
legalize_new
released_changes legalization
global_route -end_incremental

# ------------------------------------------------------------------------------
# Detailed route and fill
# ------------------------------------------------------------------------------
set touched [touched_nets $original_places $original_pins]
puts "eco1: [llength $touched] nets touched, [destroy_wires $touched] of them had wires"
set route_report $results_dir/reports/eco1_drc.rpt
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
set file [open $results_dir/reports/eco1_changes.rpt w]
puts $file [format "%-48s %-9s %-28s %s" instance change cell place]
dict for {name change} $changes {
    set inst [$block findInst $name]
    set place [expr {$inst eq "NULL" ? "-" : [format "%.3f %.3f" {*}[lmap dbu [$inst getLocation] { microns $dbu }]]}]
    puts $file [format "%-48s %-9s %-28s %s" $name {*}$change $place]
}
puts $file ""
puts $file "scan links: chain, after, new, moved pin"
foreach link $chain_links { puts $file "  [join $link {  }]" }
puts $file ""
puts $file "nets rerouted: [llength $touched]"
foreach name [lsort $touched] { puts $file "  $name" }
close $file
puts "eco1: cells [join [lmap {kind count} $kinds { string cat "$count $kind" }] {, }], [llength $touched] nets rerouted"

extract_routed eco1
puts "slacks after the change, extracted"
report_scene_slacks
puts "limit violations after the change: [limit_violations]"

if {$markers} { flow_fail "$markers router markers remain" }
foreach kind {removed resized moved} {
    if {[dict get $kinds $kind]} { flow_fail "eco1: [dict get $kinds $kind] released cells $kind" }
}
