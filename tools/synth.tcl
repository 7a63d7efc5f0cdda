# ==============================================================================
# synth.tcl : gatesyn synthesis of zconv for ASAP7
# ==============================================================================
set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set out_dir      $::env(SYNTH_DIR)

set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The first file sets the time unit (ps), so the standard cells come first and
# the macros, whose views are in ns, last.
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    }
}
foreach macro $::env(MACROS) {
    read_liberty $lib_dir/$macro.lib
}

# DFFHQx4 has no scan twin, so every flop must stay a DFFHQN that the
# floorplan stage can swap for an SDFH, and flops are LVT as the timing
# budgets assume. Scan flops, latches and the smallest drive strengths are
# kept out, as in the platform.
set_dont_use {*DFFHQx4_* *DFFLQx4_* DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL SDF* DFFASR* DHLx* DLLx*
              *x1p*_ASAP7* *xp*_ASAP7*}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
# Registers keep their names and polarity, so the sign-off register checks
# can pair them with the RTL. Instantiated clock gates are kept as written.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_reset_inputs {rst_n cfg_rst_n}
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
link_design

foreach sdc $::env(SDC_FILES) {
    read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc
}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The stages guide the equivalence proof, which found no answer in 13 minutes
# without them. A release may ask for more effort through SYNTH_OPTIONS.
set options {}
if {[info exists ::env(SYNTH_OPTIONS)]} { set options $::env(SYNTH_OPTIONS) }
synthesize -stages $out_dir/stages {*}$options

report_results
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 5 > $out_dir/timing.rpt

write_netlist $out_dir/$::env(TOP).v

# the constraints the netlist was built for, as one file for the layout
set sdc_out [open $out_dir/$::env(TOP).sdc w]
foreach sdc $::env(SDC_FILES) {
    set sdc_in [open $sdc]
    puts $sdc_out "# ---- $sdc"
    puts $sdc_out [read $sdc_in]
    close $sdc_in
}
close $sdc_out
