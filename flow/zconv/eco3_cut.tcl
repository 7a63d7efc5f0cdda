# ==============================================================================
# eco3_cut.tcl : released cells whose load release 1.3 takes
# ==============================================================================
# The change moves the only load of each cell to a new net, and no cell is
# removed in the metal layers, so their outputs stay open.

# released cell -> what its output fed
set eco3_cut {
    eco1_clip_event  "CLIP set of 1.1 and 1.2, a beat loaded with a full-scale code"
    eco1_read0_d     "ID bit 0 of 1.1 and 1.2, forced to 0"
}
