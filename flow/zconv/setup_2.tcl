# ==============================================================================
# setup_2.tcl : release 2.0 settings over setup.tcl
# ==============================================================================

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_spares 1

# A spare cell stays this much (um) further from a clock gate than the plan's
# keep-out, since the gates still move in legal placement after the spares
# are fixed.
set spare_gate_drift 1.0
