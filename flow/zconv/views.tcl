# ==============================================================================
# views.tcl : zconv Liberty view of one mode at one corner
# ==============================================================================
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_LIB)/flow.tcl

# One corner a session: with several loaded, the fast view would take the
# slow clock-to-output.
set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set views_dir $results_dir/views

# The shift view gets a library name of its own, so that the chip can read
# it beside the function view.
switch -- $mode {
    func    { set mode_sdc_files $sdc_files;       set library ${top}_$corner }
    shift   { set mode_sdc_files $shift_sdc_files; set library ${top}_shift_$corner }
    default { flow_fail "unknown view mode $mode (func or shift)" }
}

set ::clock_tree_built 1
read_db $results_dir/final.odb
foreach file [library_files $corner] { read_liberty $file }

# The model counts the driving cell of the clock port into every arc, so the
# constraints are read without set_driving_cell.
foreach sdc $mode_sdc_files {
    set file [open $sdc]
    set lines [split [read $file] "\n"]
    close $file
    set stripped $results_dir/[file rootname [file tail $sdc]]_undriven_$corner.sdc
    set file [open $stripped w]
    puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
    close $file
    read_checked_sdc $stripped
}
read_spef $views_dir/${top}_$corner.spef

write_timing_model -library_name $library -cell_name $top $views_dir/$library.lib
