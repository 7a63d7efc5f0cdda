# ==============================================================================
# views.tcl : zconv Liberty view at one corner
# ==============================================================================
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_LIB)/flow.tcl

# One corner a session: with several loaded, the fast view would take the
# slow clock-to-output.
set corner $::env(VIEW_CORNER)
set views_dir $results_dir/views

set ::clock_tree_built 1
read_db $results_dir/final.odb
foreach file [library_files $corner] { read_liberty $file }

# The model counts the driving cell of the clock port into every arc, so the
# function constraints are read without set_driving_cell.
foreach sdc $sdc_files {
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

write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib
