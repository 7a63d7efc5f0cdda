# ==============================================================================
# spares.tcl : zconv spare-cell plan of release 1.2
# ==============================================================================
# ------------------------------------------------------------------------------
# Cluster grid
# ------------------------------------------------------------------------------
# Clusters sit at the centres of a grid that splits the L into columns of
# one width, eight over the lower leg and four over the upper arm, with two
# rows in the leg and five in the arm. A square that holds this many
# registers of the control units takes four clusters, one a quarter.
set spare_prefix          spare_
set spare_columns         4
set spare_leg_rows        2
set spare_arm_rows        5
set spare_dense_units     {u_regs u_seq u_hold u_sin u_sout u_rstctl}
set spare_dense_registers 50

# Clearances (um): from the core edge, beyond a macro's halo, and around a
# clock gate. A cluster's cells are placed within the search box (um and
# rows either side) of its centre.
set spare_edge_clearance  2.0
set spare_macro_clearance 3.0
set spare_gate_keepout    5.0
set spare_search_x        12.0
set spare_search_rows     12

# ------------------------------------------------------------------------------
# Cluster contents
# ------------------------------------------------------------------------------
# kind, cell, count in each cluster, and the level of each input, which is
# the state in which the cell leaks least at SS. A spare flop's clock is tied
# as well: hung on the nearest leaf of clk that no gate drives, the spare
# flops took up to 96 um of clock wire and up to 14 sinks a leaf, and hold at
# FF fell by 5.8 ps. A change clocks the flop from the leaf of the logic that
# it joins.
set spare_vt L
set spare_mix {
    and2   AND2x2   3  {A 0 B 0}
    or2    OR2x2    3  {A 1 B 1}
    nand2  NAND2x1  2  {A 0 B 0}
    nor2   NOR2x1   2  {A 1 B 1}
    inv    INVx1    3  {A 0}
    aoi22  AOI22x1  1  {A1 0 A2 0 B1 0 B2 0}
    oai22  OAI22x1  1  {A1 0 A2 0 B1 0 B2 0}
    ao22   AO22x1   1  {A1 1 A2 1 B1 1 B2 1}
    xor2   XOR2x1   1  {A 0 B 0}
    buf2   BUFx2    1  {A 1}
    buf4   BUFx4    1  {A 1}
    flop   SDFHx1   2  {D 0 SI 0 SE 0 CLK 1}
}

# Tie cell and its output pin for each level, and the inputs that one tie
# cell drives at most
set spare_ties {
    0  TIELOx1  L
    1  TIEHIx1  H
}
set spare_tie_fanout 16

# Figures of the spare check
set spare_cluster_count 55
set spare_max_distance  54.0
