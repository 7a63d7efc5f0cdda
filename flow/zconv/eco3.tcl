# ==============================================================================
# eco3.tcl : release 1.3 saturation flag in the metal layers
# ==============================================================================
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_LIB)/flow.tcl
source $::env(FLOW_DIR)/eco_lib.tcl
source $::env(FLOW_DIR)/eco3_spares.tcl
source $::env(FLOW_DIR)/eco3_cut.tcl
source $::env(ECO3_HOOKS)

set released_dir $::env(RELEASED_DIR)
set eco3_layers M2-M4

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

proc scene_slacks {} {
    set slacks {}
    foreach scene [sta::scenes] {
        lappend slacks [$scene name] [list [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    }
    return $slacks
}

extract_routed eco3_released
puts "slacks of the 1.2 layout, extracted"
report_scene_slacks
set slacks_before [scene_slacks]

set original_places [cell_places]
set original_pins   [net_pins]

# ------------------------------------------------------------------------------
# Held wiring
# ------------------------------------------------------------------------------
# Every net keeps its wires. The router may not move a dont_touch net to make
# way, so only the nets that the change taps or cuts are routed.
set held 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    $net setDoNotTouch 1
    incr held
}
puts "eco3: $held nets held"

foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ------------------------------------------------------------------------------
# Change
# ------------------------------------------------------------------------------
# Each word's flag register loads the word's saturation when the beat is
# loaded (present, net3470, and its complement net2430) and holds otherwise,
# as the out_data registers do. pos and neg are the released decisions of
# the output narrowing, above 32767 and below -32768:
#   word 0 (sum0_re)  not pos _026819_  not neg _026820_
#   word 1 (sum0_im)  pos _025918_      not neg _025919_
#   word 2 (sum1_re)  pos _026858_      neg _026861_
#   word 3 (sum1_im)  pos _025957_      neg _025958_
# The flag registers join two chains of 706 flops in pairs, chain 22 between
# sum0_re[14] and sum0_re[15], and chain 2 between imag_part[0] and
# imag_part[29], so that the chains stay within two flops of each other.
set edits {
    spare_c21_and2_0   A   _026819_
    spare_c21_and2_0   B   _026820_
    spare_c21_and2_0   Y   eco3_n_sat_clear0
    spare_c21_aoi22_0  A1  net3470
    spare_c21_aoi22_0  A2  eco3_n_sat_clear0
    spare_c21_aoi22_0  B1  net2430
    spare_c21_aoi22_0  B2  eco3_n_sat_qn0
    spare_c21_aoi22_0  Y   eco3_n_sat_d0
    spare_c21_flop_0   D   eco3_n_sat_d0
    spare_c21_flop_0   CLK clknet_leaf_151__017075_
    spare_c21_flop_0   SE  net5035
    spare_c21_flop_0   SI  _000534_
    spare_c21_flop_0   QN  eco3_n_sat_qn0

    spare_c22_nor2_0   A   _025918_
    spare_c22_nor2_0   B   net2430
    spare_c22_nor2_0   Y   eco3_n_sat_set1
    spare_c22_aoi22_0  A1  eco3_n_sat_set1
    spare_c22_aoi22_0  A2  _025919_
    spare_c22_aoi22_0  B1  net2430
    spare_c22_aoi22_0  B2  eco3_n_sat_qn1
    spare_c22_aoi22_0  Y   eco3_n_sat_d1
    spare_c22_flop_0   D   eco3_n_sat_d1
    spare_c22_flop_0   CLK clknet_leaf_155__017075_
    spare_c22_flop_0   SE  net391
    spare_c22_flop_0   SI  _000344_
    spare_c22_flop_0   QN  eco3_n_sat_qn1

    spare_c21_nor2_0   A   _026858_
    spare_c21_nor2_0   B   _026861_
    spare_c21_nor2_0   Y   eco3_n_sat_clear2
    spare_c21_oai22_0  A1  net2430
    spare_c21_oai22_0  A2  eco3_n_sat_clear2
    spare_c21_oai22_0  B1  net3470
    spare_c21_oai22_0  B2  eco3_n_sat_qn2
    spare_c21_oai22_0  Y   eco3_n_sat_d2
    spare_c21_flop_1   D   eco3_n_sat_d2
    spare_c21_flop_1   CLK clknet_leaf_151__017075_
    spare_c21_flop_1   SE  net5035
    spare_c21_flop_1   SI  eco3_n_sat_qn0
    spare_c21_flop_1   QN  eco3_n_sat_qn2

    spare_c22_nor2_1   A   _025957_
    spare_c22_nor2_1   B   _025958_
    spare_c22_nor2_1   Y   eco3_n_sat_clear3
    spare_c22_oai22_0  A1  net2430
    spare_c22_oai22_0  A2  eco3_n_sat_clear3
    spare_c22_oai22_0  B1  net3470
    spare_c22_oai22_0  B2  eco3_n_sat_qn3
    spare_c22_oai22_0  Y   eco3_n_sat_d3
    spare_c22_flop_1   D   eco3_n_sat_d3
    spare_c22_flop_1   CLK clknet_leaf_155__017075_
    spare_c22_flop_1   SE  net391
    spare_c22_flop_1   SI  eco3_n_sat_qn1
    spare_c22_flop_1   QN  eco3_n_sat_qn3

    {u_synth.u_mix.imag_part[29]$_DFF_P_}  SI  eco3_n_sat_qn2
    {u_synth.u_mix.sum0_re[15]$_DFFE_PP_}  SI  eco3_n_sat_qn3

    spare_c21_nand2_0  A   eco3_n_sat_qn0
    spare_c21_nand2_0  B   eco3_n_sat_qn2
    spare_c21_nand2_0  Y   eco3_n_sat_any02
    spare_c22_nand2_0  A   eco3_n_sat_qn1
    spare_c22_nand2_0  B   eco3_n_sat_qn3
    spare_c22_nand2_0  Y   eco3_n_sat_any13
    spare_c21_or2_0    A   eco3_n_sat_any02
    spare_c21_or2_0    B   eco3_n_sat_any13
    spare_c21_or2_0    Y   eco3_n_sat_any
    spare_c19_and2_0   A   eco1_n_clip_load
    spare_c19_and2_0   B   eco3_n_sat_any
    spare_c19_and2_0   Y   eco3_n_clip_event
    max_length8427     A   eco3_n_clip_event

    {u_regs.reg_rdata_q[0]$_SDFFE_PP0P_}  D  _067306_
}

set used_spares {}
foreach {name pin net_name} $edits {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { flow_fail "eco3: no cell $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { flow_fail "eco3: no pin $name/$pin" }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match eco3_n_* $net_name]} { flow_fail "eco3: no released net $net_name" }
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
    }
    # The spares are dont_touch since release 1.2, and the nets since the
    # start of this stage.
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    $iterm disconnect
    $iterm connect $net
    if {[string match spare_* $name]} { lappend used_spares $name }
}
set used_spares [lsort -unique $used_spares]
if {$used_spares ne [lsort [dict keys $eco3_spares]]} {
    flow_fail "eco3: the change uses $used_spares, the spare list names [lsort [dict keys $eco3_spares]]"
}

# The cells that the change cuts drive nothing now.
foreach name [dict keys $eco3_cut] {
    set output [signal_iterm [$block findInst $name] 1]
    set loads [expr {$output eq "NULL" ? 0 : [llength [[$output getNet] getITerms]] - 1}]
    if {$loads} { flow_fail "eco3: $name still drives $loads pins" }
}

# A net that lost a pin is routed again too.
set touched [touched_nets $original_places $original_pins]
foreach name $touched { [$block findNet $name] setDoNotTouch 0 }

# The database keeps a register's brackets escaped, as the DEF writes them.
dict for {spare name} $eco3_spares {
    set inst [$block findInst $spare]
    $inst setDoNotTouch 1
    if {$spare ne $name} { $inst rename [string map {[ \\[ ] \\]} $name] }
}
puts "eco3: [llength $used_spares] spare cells used, [llength $touched] nets touched"

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
# The change is routed on M2 to M4 and reaches its pins through V1 vias,
# whose pads lie on M1, so the masks of V4, M5 and above stay as released. A net held below wire that it has above
# is routed anew, so the clock leaves, which reach M5 and M6, are not held.
# Each used flip-flop lies within 1 um of a sink of its leaf.
set signal_nets [lmap name $touched { expr {[string match clknet_* $name] ? [continue] : [get_nets $name]} }]
route_within_layers $eco3_layers $signal_nets
global_route -end_incremental
set route_report $results_dir/reports/eco3_drc.rpt
route_touched $route_report
foreach net [$block getNets] { $net setDoNotTouch 0 }

check_placement -verbose
check_supply_pins
check_antennas
set markers [route_markers $route_report]
puts "router markers: $markers"
save_stage eco

# ------------------------------------------------------------------------------
# Change report
# ------------------------------------------------------------------------------
# A used spare flip-flop takes a register's name, so cells are compared by
# their 1.2 names.
set places [dict create]
dict for {name place} [cell_places] {
    dict for {spare renamed} $eco3_spares {
        if {[string map {[ \\[ ] \\]} $renamed] eq $name} { set name $spare }
    }
    dict set places $name $place
}
set changes [cell_changes $original_places $places]

extract_routed eco3
puts "slacks with the change, extracted"
report_scene_slacks
set slacks_after [scene_slacks]
set limits [limit_violations]
puts "limit violations with the change: $limits"

proc path_slack {pin side scene} {
    set paths [find_timing_paths -through [get_pins $pin] -path_delay $side -group_path_count 1 -scenes $scene]
    if {![llength $paths]} { return "-" }
    format "%.1f" [expr {1e12 * [[lindex $paths 0] slack]}]
}

set new_pins {}
dict for {spare name} $eco3_spares {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
            lappend new_pins "$name/[[$iterm getMTerm] getName]"
        }
    }
}
lappend new_pins {max_length8427/A} {u_synth.u_mix.imag_part[29]$_DFF_P_/SI} \
    {u_synth.u_mix.sum0_re[15]$_DFFE_PP_/SI} {u_regs.reg_rdata_q[0]$_SDFFE_PP0P_/D}

set file [open $results_dir/reports/eco3_changes.rpt w]
puts $file [format "%-20s %-6s %-24s %10s %10s" spare change cell x_um y_um]
dict for {spare name} $eco3_spares {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    lassign [lmap dbu [$inst getLocation] { microns $dbu }] x y
    puts $file [format "%-20s %-6s %-24s %10.3f %10.3f" $spare used [[$inst getMaster] getName] $x $y]
}
puts $file ""
puts $file "spare flip-flops renamed"
dict for {spare name} $eco3_spares {
    if {$spare ne $name} { puts $file [format "  %-20s %s" $spare $name] }
}
puts $file ""
puts $file [format "%-48s %-9s %-28s %s" instance change cell place]
dict for {name change} $changes {
    puts $file [format "%-48s %-9s %s" $name {*}$change]
}
puts $file ""
puts $file [format "%-10s %12s %12s %12s %12s" scene setup_before hold_before setup_after hold_after]
foreach {scene before} $slacks_before {
    lassign $before setup hold
    lassign [dict get $slacks_after $scene] setup_after hold_after
    puts $file [format "%-10s %12.1f %12.1f %12.1f %12.1f" $scene $setup $hold $setup_after $hold_after]
}
puts $file ""
set scenes [lmap scene [sta::scenes] { $scene name }]
puts $file "slack through each new input pin, ps"
puts $file [format "%-48s %s" pin [join [lmap scene $scenes { format "%9s %9s" ${scene}_s ${scene}_h }] " "]]
foreach pin $new_pins {
    set cells [lmap scene $scenes { format "%9s %9s" [path_slack $pin max $scene] [path_slack $pin min $scene] }]
    puts $file [format "%-48s %s" $pin [join $cells " "]]
}
puts $file ""
puts $file "limit violations: $limits"
puts $file ""
puts $file "nets rerouted: [llength $touched]"
foreach name [lsort $touched] { puts $file "  $name" }
close $file

set file [open $results_dir/reports/eco3_touched.txt w]
puts $file [join [lsort $touched] "\n"]
close $file
puts "eco3: [llength $used_spares] spare cells used, [llength $touched] nets rerouted"

if {$markers} { flow_fail "$markers router markers remain" }
if {[dict size $changes]} { flow_fail "eco3: cells changed: [dict keys $changes]" }
foreach {scene slacks} $slacks_after {
    lassign $slacks setup hold
    if {$setup < 0 || $hold < 0} { flow_fail [format "eco3: %s setup %.1f ps, hold %.1f ps" $scene $setup $hold] }
}
