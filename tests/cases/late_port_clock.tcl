# ==============================================================================
# late_port_clock.tcl : a sample input register clocked six buffers late
# ==============================================================================
set late_register {u_sin.in_data_q\[0\]$_DFFE_PP_}
set late_buffers  6

set block  [ord::get_db_block]
set inst   [$block findInst $late_register]
if {$inst eq "NULL"} { error "no register $late_register" }
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set clock_pin [$inst findITerm CLK]
set net [$clock_pin getNet]
lassign [$inst getLocation] x y

for {set index 0} {$index < $late_buffers} {incr index} {
    set buffer [odb::dbInst_create $block $master late_clock_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block late_clock_net_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $clock_pin disconnect
    $clock_pin connect $output
    set net $output
}
puts "edit: $late_register clocked through $late_buffers more buffers"
