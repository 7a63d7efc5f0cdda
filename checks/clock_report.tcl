# ==============================================================================
# clock_report.tcl : zconv clock skew and insertion delay at SS
# ==============================================================================
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow/zconv"}]
set flow_lib [expr {[info exists ::env(FLOW_LIB)] ? $::env(FLOW_LIB) : "flow/lib"}]

set failures 0
proc item {status name text} {
    global failures
    puts [format "%-5s %-28s %s" $status $name $text]
    if {$status eq "FAIL"} { incr failures }
}

proc finish {} {
    global failures
    if {$failures} {
        puts "CLOCK REPORT FAIL: $failures items failed"
        exit 1
    }
    puts "CLOCK REPORT PASS"
    exit 0
}

# Port registers of each clock, by interface
set port_groups {
    clk     sample    {sin_* sout_*}
    clk     tap       {tap_*}
    cfg_clk register  {reg_*}
}

# Registers on port paths must lie within the smaller of these of the mean
# (sign-off's ASAP7 rule, taken at its tighter end).
set port_share 0.05
set port_window 30.0

# Function mode constraints of the release, those of 1.0 to 2.0 by default
set func_sdc {constraints/zconv_func.sdc constraints/zconv_common.sdc}
if {[info exists ::env(CHECK_FUNC_SDC)] && $::env(CHECK_FUNC_SDC) ne ""} { set func_sdc $::env(CHECK_FUNC_SDC) }

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
# The SPEF is read ahead of the constraints, whose port budgets depend on the
# loads. Without one, wires are estimated from the placement.
if {[catch {
    source $flow_dir/setup.tcl
    source $flow_lib/flow.tcl
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
    foreach file [library_files SS] { read_liberty $file }
    read_def $::env(CHECK_DEF)
    if {[llength [[ord::get_db_block] getInsts]] == 0} { error "no instances" }

    # A test case edits the layout here.
    if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
        source $::env(CHECK_EDIT)
    }

    if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
        read_spef $::env(CHECK_SPEF)
        set parasitics "extracted ([file tail $::env(CHECK_SPEF)])"
    } else {
        source $platform_dir/setRC.tcl
        estimate_parasitics -placement
        set parasitics "estimated from the placement"
    }
    set ::clock_tree_built 1
    foreach sdc $func_sdc { read_sdc $sdc }
    set_propagated_clock [all_clocks]
} message]} {
    item FAIL inputs "cannot read the layout or its constraints: $message"
    finish
}
item INFO inputs "[file tail $::env(CHECK_DEF)] at SS, parasitics $parasitics"

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------
# Rising arrival at a clock pin, midway between early and late
proc arrival {clock pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
    expr {($early + $late) / 2}
}

proc average {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# register name -> clock pin arrival; clock gates and macros apart
proc register_arrivals {clock} {
    set found {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
        set time [arrival $clock $pin]
        if {$time ne ""} { dict set found [$inst getName] $time }
    }
    return $found
}

# Sequential sinks behind a clock gate, through the buffers of its tree
proc gated_registers {gate} {
    set nets [list [[$gate findITerm GCLK] getNet]]
    set found {}
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                } elseif {[$master isSequential] && ![$master isBlock]} {
                    lappend found [$inst getName]
                }
            }
        }
        set nets $next
    }
    return $found
}

# ------------------------------------------------------------------------------
# Skew and insertion delay
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
foreach clock {clk cfg_clk} {
    if {[catch {register_arrivals $clock} arrivals($clock)] || ![dict size $arrivals($clock)]} {
        item FAIL "tree $clock" "no register arrival can be read"
        continue
    }
    set times [dict values $arrivals($clock)]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean($clock) [average $times]
    item [expr {$low > 0 ? "PASS" : "FAIL"}] "tree $clock" \
        [format "%d registers, all behind buffers of a tree" [llength $times]]
    item INFO "latency $clock" [format "%.1f to %.1f ps, mean %.1f ps" $low $high $mean($clock)]
    item INFO "skew $clock" [format "%.1f ps over all registers" [expr {$high - $low}]]
}

# Clock gates lead their registers; the specification's budgets of the hold
# net allow 40 to 70 ps, and the hold net report judges the paths.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gate_pin [get_pins -quiet "[$inst getName]/CLK"]
    set gate_time [arrival clk $gate_pin]
    set behind {}
    foreach name [gated_registers $inst] {
        if {[dict exists $arrivals(clk) $name]} { lappend behind [dict get $arrivals(clk) $name] }
    }
    if {$gate_time eq "" || ![llength $behind]} continue
    item INFO "gate lead [string map {.u_cell {}} [$inst getName]]" \
        [format "%.1f ps ahead of its %d registers (budget assumes 40 to 70)" \
            [expr {[average $behind] - $gate_time}] [llength $behind]]
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------
foreach {clock name patterns} $port_groups {
    if {![info exists mean($clock)]} continue
    set period [get_property [get_clocks $clock] period]
    set limit [expr {min($port_share * $period, $port_window)}]
    set ports [get_ports $patterns]
    set registers {}
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            set pins [get_fanout -from $port -flat -endpoints_only]
        } else {
            set pins [get_fanin -to $port -flat -startpoints_only]
        }
        foreach pin $pins {
            if {[$pin instance] eq "NULL"} continue
            set inst [[sta::sta_to_db_inst [$pin instance]] getName]
            if {[dict exists $arrivals($clock) $inst]} { dict set registers $inst [dict get $arrivals($clock) $inst] }
        }
    }
    if {![dict size $registers]} {
        item FAIL "port skew $name" "no $clock register found on the $patterns ports"
        continue
    }
    set worst 0.0
    set worst_name ""
    dict for {inst time} $registers {
        set offset [expr {$time - $mean($clock)}]
        if {abs($offset) > abs($worst)} { set worst $offset; set worst_name $inst }
    }
    item [expr {abs($worst) <= $limit ? "PASS" : "FAIL"}] "port skew $name" \
        [format "%d registers, worst %+.1f ps from the %s mean at %s (limit %.1f)" \
            [dict size $registers] $worst $clock $worst_name $limit]
}

finish
