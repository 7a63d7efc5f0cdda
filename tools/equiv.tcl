# ==============================================================================
# equiv.tcl : eqcheck proof of a netlist against the RTL
# ==============================================================================
package require json

set top        $::env(TOP)
set netlist    [file normalize $::env(EQUIV_NETLIST)]
set expect     $::env(EQUIV_EXPECT)
set stages_dir [file normalize $::env(STAGES_DIR)]
set clocks     $::env(EQUIV_CLOCKS)
set held       $::env(EQUIV_HELD)
set removed    $::env(EQUIV_REMOVED)
set threads    $::env(EQUIV_THREADS)
set lib_dir    $::env(PLATFORM_DIR)/lib/NLDM

proc env_or {name default} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}

# A mutant's proof names its mode, its reset, what unreset registers may
# power up as and the top's parameters
set mode         [env_or EQUIV_MODE replace]
set resets       [env_or EQUIV_RESET {}]
set reset_cycles [env_or EQUIV_RESET_CYCLES 0]
set unset        [env_or EQUIV_UNSET {}]
set parameters   [env_or EQUIV_PARAMETERS {}]

proc fail {message} {
    puts "equivalence: $message"
    exit 1
}

foreach input [list $netlist $stages_dir] {
    if {![file exists $input]} { fail "$input is missing" }
}

# ------------------------------------------------------------------------------
# Working folder
# ------------------------------------------------------------------------------
# eqcheck refuses a path through a symbolic link (build/ is one) and inputs
# in its own folder, so it runs in the resolved folder with its inputs in in/.
file mkdir $::env(EQUIV_DIR)
set work [exec realpath $::env(EQUIV_DIR)]
set in   $work/in
foreach old [list $in $work/job.yaml $work/report.json $work/equiv.log $work/detail.log $work/ref.log] {
    file delete -force $old
}
file mkdir $in

# ------------------------------------------------------------------------------
# Libraries, as in synthesis
# ------------------------------------------------------------------------------
set libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend libs [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    }
}
foreach macro $::env(MACROS) {
    lappend libs $lib_dir/$macro.lib
}

# ------------------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------------------
set ref_args [list --top $top --threads $threads --findings $in/findings.txt -o $in/ref.v]
foreach lib $libs {
    lappend ref_args --lib $lib
}
foreach port $removed {
    lappend ref_args --remove-port $port
}
foreach parameter $parameters {
    lappend ref_args -G $parameter
}
if {[catch {exec $::env(SYNTH_TOOL) ref {*}$ref_args {*}$::env(RTL_FILES) >& $work/ref.log}]} {
    puts [exec tail -20 $work/ref.log]
    fail "the reference could not be written"
}

# ------------------------------------------------------------------------------
# Netlist copy without the removed ports
# ------------------------------------------------------------------------------
set file [open $netlist]
set text [read $file]
close $file

if {![regexp -indices {module\s+\S+\s*\(([^;]*)\);} $text -> header]} {
    fail "no module header in $netlist"
}
set ports [lmap port [split [string range $text {*}$header] ,] { string trim $port }]
foreach port $removed {
    set at [lsearch -exact $ports $port]
    if {$at < 0} { fail "$netlist has no port $port" }
    set ports [lreplace $ports $at $at]
}
set text [string replace $text {*}$header [join $ports ",\n    "]]

# A removed output stays as a wire, so its drivers keep their load.
foreach port $removed {
    set declaration [string cat {^(\s*)output(\s*\[[0-9]+:[0-9]+\])?(\s+)} $port {\s*;}]
    if {![regsub -line $declaration $text "\\1wire\\2\\3$port;" text]} {
        fail "$netlist declares no output $port"
    }
}

# Cells without pins (taps) are dropped by the checker and counted.
set pinless [regexp -all -line {^\s*\S+\s+\S+\s*\(\s*\);} $text]

set file [open $in/netlist.v w]
puts -nonewline $file $text
close $file

file copy $stages_dir $in/stages

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------
proc quoted {items} {
    join [lmap item $items { format '%s' $item }] ", "
}

set constants [join [lmap pair $held { string map {= ": "} $pair }] ", "]

set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[quoted $libs]\]"
puts $job "mode: $mode"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[[quoted $clocks]\]"
if {[llength $clocks] > 1} {
    puts $job "control_rule: off"
}
if {[llength $held]} {
    puts $job "constants: {$constants}"
}
if {[llength $resets]} {
    puts $job "reset: {[join [lmap pair $resets { string map {= ": "} $pair }] ", "]}"
    puts $job "reset_cycles: $reset_cycles"
}
if {$unset ne ""} {
    puts $job "unset_registers: $unset"
}
puts $job "hints: \['in/stages'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: $::env(EQUIV_BUDGET)"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'detail.log'"
close $job

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------
# Exit 0 is equivalent, 1 a difference; 2 (no answer) and above never pass.
cd $work
set code 0
if {[catch {exec $::env(EQUIV_TOOL) --config job.yaml >& equiv.log} result options]} {
    lassign [dict get $options -errorcode] kind pid code
    if {$kind ne "CHILDSTATUS"} { fail "the checker did not run: $result" }
}
set file [open equiv.log]
foreach line [split [read $file] "\n"] {
    if {[regexp {Verdict: (.*)$} $line -> verdict]} { puts $verdict }
}
close $file

if {![file exists report.json]} { fail "no report (exit $code), see $work/equiv.log" }
set file [open report.json]
set report [json::json2dict [read $file]]
close $file
puts [format "wall %.0f s, peak %s MB" [dict get $report resources wall_s] [dict get $report resources peak_rss_mb]]

switch -- $expect {
    equal {
        if {$code != 0} { fail "not proved (exit $code), see $work/equiv.log" }
        set dropped [dict get $report counted instances_dropped]
        if {$dropped ne [list 0 $pinless]} {
            fail "instances dropped $dropped, but the netlist has $pinless cells without pins"
        }
        puts "equivalence: proved"
    }
    different {
        if {$code != 1} { fail "the damaged netlist gave exit $code, not a difference" }
        set points [lmap difference [dict get $report comparison differences] { dict get $difference golden }]
        puts "equivalence: difference at [join $points { }]"
    }
    default {
        fail "unknown expectation $expect"
    }
}
