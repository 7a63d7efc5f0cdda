# ==============================================================================
# slow_hold_net.tcl : the synthesis clock gate's enable behind forty buffers
# ==============================================================================
set slow_gate    u_icg_syn.u_cell
set slow_buffers 40

set block  [ord::get_db_block]
set inst   [$block findInst $slow_gate]
if {$inst eq "NULL"} { error "no clock gate $slow_gate" }
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set enable [$inst findITerm ENA]
set net [$enable getNet]
lassign [$inst getLocation] x y

for {set index 0} {$index < $slow_buffers} {incr index} {
    set buffer [odb::dbInst_create $block $master slow_enable_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block slow_enable_net_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $enable disconnect
    $enable connect $output
    set net $output
}
puts "edit: $slow_gate ENA behind $slow_buffers more buffers"
