# ==============================================================================
# setup_3.tcl : release 3.0 settings over those of 2.0
# ==============================================================================
source [file join [file dirname [info script]] setup_2.tcl]

# ------------------------------------------------------------------------------
# Timing from the clock tree on
# ------------------------------------------------------------------------------
set shift_mode_after_tree 1

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# In the 2.0 layout 3,604 of 16,368 scan links joined flops of two clock
# branches and took 2,119 of its 2,631 hold buffers on SI pins, against 529
# on the 12,764 links within a branch. The chains now keep to a branch.
set scan_order_by_branch 1
