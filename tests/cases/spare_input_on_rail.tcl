# ==============================================================================
# spare_input_on_rail.tcl : one spare input moved from its tie to VSS
# ==============================================================================
set moved_cell spare_c00_and2_0
set moved_pin  A

set block [ord::get_db_block]
set inst [$block findInst $moved_cell]
if {$inst eq "NULL"} { error "no instance $moved_cell" }
set iterm [$inst findITerm $moved_pin]
set tie_net [$iterm getNet]
set rail [$block findNet VSS]
if {$tie_net eq "NULL" || $rail eq "NULL"} { error "$moved_cell/$moved_pin or VSS has no net" }

$iterm connect $rail
puts "edit: $moved_cell/$moved_pin moved from [$tie_net getName] to VSS"
