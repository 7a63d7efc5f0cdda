# ==============================================================================
# ideal_repair_clocks.tcl : repair on a placement with ideal function clocks
# ==============================================================================
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_LIB)/flow.tcl

# Both modes as a stage after the tree reads them, then the function mode's
# clocks set back to ideal, as a reading in the wrong order would leave them.
set ::clock_tree_built 1
load_timed_stage place
unset_propagated_clock [all_clocks]
check_repair_clocks case propagated
puts "the check let repair run on ideal clocks"
