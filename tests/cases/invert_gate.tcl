# ==============================================================================
# invert_gate.tcl : sout_valid port buffer made an inverter
# ==============================================================================
set port sout_valid

set block [ord::get_db_block]
set net [[$block findBTerm $port] getNet]
set driver ""
foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
}
if {$driver eq ""} { error "nothing drives $port" }

set master [[$driver getMaster] getName]
if {![regexp {^BUFx[0-9]+f?_(ASAP7_75t_[A-Z]+)$} $master -> suffix]} {
    error "$port is driven by $master, not a buffer"
}
set inverter [[ord::get_db] findMaster INVx2_$suffix]
$driver swapMaster $inverter
puts "edit: [$driver getName] ($master) driving $port made INVx2_$suffix"
