# ==============================================================================
# setup_2.tcl : release 2.0 settings over setup.tcl
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan: pins
# ------------------------------------------------------------------------------
# The pins of release 1.3, made from its final DEF by flow/lib/pins_def.py
set pin_plan [file join [file dirname [info script]] zconv_1.3_pins.def]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_spares 1

# A spare cell stays this much (um) further from a clock gate than the plan's
# keep-out, since the gates still move in legal placement after the spares
# are fixed.
set spare_gate_drift 1.0
