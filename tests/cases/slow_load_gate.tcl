# ==============================================================================
# slow_load_gate.tcl : a load gate behind the synthesis gate, slow enable
# ==============================================================================
set region_gate  u_icg_syn.u_cell
set load_gate    u_synth.u_gate_case.u_cell
set moved_count  8
set slow_buffers 40

set block  [ord::get_db_block]
set region [$block findInst $region_gate]
if {$region eq "NULL"} { error "no clock gate $region_gate" }

# First net of the region gate's tree with registers on it
set nets [list [[$region findITerm GCLK] getNet]]
set leaf ""
while {$leaf eq "" && [llength $nets]} {
    set next {}
    foreach net $nets {
        set registers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV)} [$master getName]]} {
                lappend next [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
                lappend registers $iterm
            }
        }
        if {[llength $registers] >= $moved_count} {
            set leaf $net
            break
        }
    }
    set nets $next
}
if {$leaf eq ""} { error "no net of $region_gate with $moved_count registers" }

# The new gate takes the leaf clock and clocks some of its registers.
set gate [odb::dbInst_create $block [[ord::get_db] findMaster ICGx4_ASAP7_75t_L] $load_gate]
lassign [[lindex $registers 0] getAvgXY] found x y
$gate setLocation $x $y
$gate setPlacementStatus PLACED
[$gate findITerm CLK] connect $leaf
[$gate findITerm SE] connect [[$region findITerm SE] getNet]
set gated [odb::dbNet_create $block slow_load_gate_clock]
[$gate findITerm GCLK] connect $gated
foreach iterm [lrange $registers 0 [expr {$moved_count - 1}]] {
    $iterm disconnect
    $iterm connect $gated
}

# Its enable is the region gate's behind forty buffers.
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set net [[$region findITerm ENA] getNet]
for {set index 0} {$index < $slow_buffers} {incr index} {
    set buffer [odb::dbInst_create $block $master slow_load_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block slow_load_net_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set net $output
}
[$gate findITerm ENA] connect $net
puts "edit: $load_gate on [$leaf getName] clocks $moved_count registers, ENA behind $slow_buffers buffers"
