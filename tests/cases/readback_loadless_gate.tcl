# ==============================================================================
# readback_loadless_gate.tcl : two drivers without a load that no class explains
# ==============================================================================
# Sourced by the parasitics read-back on the linked netlist, before the SPEF
# is read. A NAND2 of u_regs drives a net of its own with no load, as a gate
# whose load a netlist edit lost would, and an AND2 named as a spare of
# cluster 00 has its output open but no tie cell on its inputs. Neither net
# is in the SPEF, so both drivers are reported without parasitics, and
# neither falls in a class of loadless drivers.
set block [ord::get_db_block]
set db [ord::get_db]

set added {
    u_regs.readback_case_nand NAND2x1_ASAP7_75t_L u_regs.readback_case_y
    spare_c00_and2_9          AND2x2_ASAP7_75t_L  ""
}
foreach {name master_name net_name} $added {
    if {[$block findInst $name] ne "NULL"} { error "instance $name exists already" }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    if {$net_name eq ""} {
        puts "edit: $name ($master_name) added, output Y open, inputs unconnected"
        continue
    }
    set net [odb::dbNet_create $block $net_name]
    [$inst findITerm Y] connect $net
    puts "edit: $name ($master_name) added, output Y on $net_name with no load, inputs unconnected"
}
