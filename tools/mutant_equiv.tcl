# ==============================================================================
# mutant_equiv.tcl : eqcheck proof of a mutant against the RTL
# ==============================================================================
set top     $::env(TOP)
set threads $::env(EQUIV_THREADS)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set work    [file normalize $::env(EQUIV_DIR)]/candidate

# ------------------------------------------------------------------------------
# Candidate
# ------------------------------------------------------------------------------
# The mutant copy is synthesized with its registers kept by name, and its
# stages guide the proof as in the flow.
file delete -force $work
file mkdir $work

set args [list --top $top --threads $threads --registers keep --same-polarity --stages $work/stages \
              -o $work/$top.v]
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend args --lib [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    }
}
foreach macro $::env(MACROS) {
    lappend args --lib $lib_dir/$macro.lib
}
foreach parameter [expr {[info exists ::env(EQUIV_PARAMETERS)] ? $::env(EQUIV_PARAMETERS) : {}}] {
    lappend args -G $parameter
}
if {[catch {exec $::env(SYNTH_TOOL) {*}$args {*}$::env(MUTANT_FILES) >& $work/synth.log}]} {
    puts [exec tail -20 $work/synth.log]
    puts "equivalence: the mutant could not be synthesized"
    exit 1
}

# ------------------------------------------------------------------------------
# Proof against the unchanged RTL
# ------------------------------------------------------------------------------
set ::env(EQUIV_NETLIST) $work/$top.v
set ::env(STAGES_DIR)    $work/stages
source [file join [file dirname [file normalize [info script]]] equiv.tcl]
