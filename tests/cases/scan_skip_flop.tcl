# ==============================================================================
# scan_skip_flop.tcl : chain 5 rewired to skip its 99th flop
# ==============================================================================
set broken_chain 5
set broken_flop  100

# first SI pin reached from a net through buffers and inverters
proc next_scan_pin {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} { return $iterm }
        if {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
            set found [next_scan_pin [[$inst findITerm Y] getNet]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[$broken_chain\]"] getNet]
set previous ""
for {set count 1} {$count <= $broken_flop} {incr count} {
    set current [next_scan_pin $net]
    if {$current eq ""} { error "chain $broken_chain ends before flop $count" }
    if {$count < $broken_flop} {
        set previous $current
        set net [[[$current getInst] findITerm QN] getNet]
    }
}

set skipped_net [$previous getNet]
$current connect $skipped_net
puts "edit: [[$current getInst] getName] SI moved to [$skipped_net getName],\
    skipping [[$previous getInst] getName]"
