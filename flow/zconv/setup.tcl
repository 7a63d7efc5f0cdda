# ==============================================================================
# setup.tcl : zconv flow settings by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Design and kit
# ------------------------------------------------------------------------------
# make passes the paths; the defaults serve scripts run by hand
set top           zconv
set platform_dir  /opt/orfs/flow/platforms/asap7
set results_dir   build/zconv
set netlist       build/zconv/synth/zconv.v
set sdc_files     build/zconv/synth/zconv.sdc
set shift_sdc_files {constraints/zconv_shift.sdc constraints/zconv_common.sdc}
foreach {name variable} {PLATFORM_DIR platform_dir RESULTS_DIR results_dir NETLIST netlist SDC_FILES sdc_files
                         SHIFT_SDC_FILES shift_sdc_files} {
    if {[info exists ::env($name)]} { set $variable $::env($name) }
}

set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs     [lmap flavour {L R SL} { set _ $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }]
set macro_masters {fakeram_256x128 fakeregfile_64x64}
set lib_corner    SS
set lib_flavours  {LVT RVT SLVT}

set site          asap7sc7p5t
set site_width    0.054
set row_height    0.270
set tap_cell      TAPCELL_ASAP7_75t_R
set tap_distance  25

# ------------------------------------------------------------------------------
# Floorplan: outline
# ------------------------------------------------------------------------------
# The box height is the one size setting; the notch, regions, macro places and
# bump sites all follow from it. The floorplan log gives the height that meets
# the target utilization.
set box_height    182.0
set box_width     [expr {1.6 * $box_height}]
set notch_x       [expr {0.5 * $box_width}]
set notch_y       [expr {0.3 * $box_height}]
set core_margin   1.08
set notch_gap     0.1
set target_utilization 53.0

# The core starts a whole number of sites and rows from the die corner, so
# the notch corner moves onto the site and row grid, into the L.
set notch_left    [expr {$core_margin + floor(($notch_x - $core_margin) / $site_width + 1e-9) * $site_width}]
set notch_bottom  [expr {$core_margin + floor(($notch_y - $core_margin) / $row_height + 1e-9) * $row_height}]

# ------------------------------------------------------------------------------
# Floorplan: macros
# ------------------------------------------------------------------------------
set macro_halo    2.0
set bank_channel  12.0
set bank_top_gap  10.0
set bank_top      [expr {$box_height - $bank_top_gap}]
set bank_row_west [expr {0.1 * $box_width}]
set bank_row_east [expr {0.5 * $box_width}]
set tap_gap       10.0

# instance suffix, master, orientation
set macro_plan {
    u_hist_a_even  fakeram_256x128    MY
    u_hist_a_odd   fakeram_256x128    R0
    u_hist_b_even  fakeram_256x128    MY
    u_hist_b_odd   fakeram_256x128    R0
    u_taps_a       fakeregfile_64x64  R0
    u_taps_b       fakeregfile_64x64  R0
}

# ------------------------------------------------------------------------------
# Floorplan: regions
# ------------------------------------------------------------------------------
# Guides for placement and for the density report, not fences. A cell counts
# in the first region that holds it.
set regions [list \
    inside_corner [list [expr {0.45 * $box_width}] [expr {0.1 * $box_height}] [expr {0.6 * $box_width}] [expr {0.4 * $box_height}]] \
                  {u_hold* u_taps*} \
    west_strip    [list 0 0 [expr {0.1 * $box_width}] $box_height] \
                  {u_sin* u_chan*} \
    north_strip   [list [expr {0.1 * $box_width}] $bank_top $notch_x $box_height] \
                  {u_regs* u_rstctl*} \
    bank_row      [list [expr {0.1 * $box_width}] [expr {0.4 * $box_height}] $notch_x $bank_top] \
                  {u_hist* u_rot*} \
    mac_field     [list [expr {0.1 * $box_width}] 0 [expr {0.45 * $box_width}] [expr {0.4 * $box_height}]] \
                  {u_lane* u_seq* u_chan*} \
    lower_leg     [list $notch_x 0 $box_width $notch_y] \
                  {u_synth* u_sout*} \
]

# ------------------------------------------------------------------------------
# Floorplan: pins
# ------------------------------------------------------------------------------
set pin_hor_layer M4
set pin_ver_layer M5
set pin_pitch     0.48
set pin_length    0.4

set north_pins    {clk cfg_clk rst_n cfg_rst_n reg_*}
set west_pins     {sin_*}
set scan_pins     {scan_*}
set east_pins     {sout_*}

# The tap link is split over the two notch edges, nearest the inside corner.
set notch_west_pins {tap_valid}
set notch_south_pins {}
for {set bit 0} {$bit < 24} {incr bit} {
    lappend notch_west_pins  "tap_data\[$bit\]"
    lappend notch_south_pins "tap_data\[[expr {$bit + 24}]\]"
}
lappend notch_south_pins tap_ready

# A release that keeps the pins of an earlier one names that release's pin
# DEF here, and its signal pins are copied from it.
set pin_plan ""

# ------------------------------------------------------------------------------
# Floorplan: power grid
# ------------------------------------------------------------------------------
set signal_layers    M2-M7
set clock_layers     M4-M7
set top_signal_layer M7
set supply_layers    {M8 M9}

# layer width spacing pitch offset
# M6 and M8 both run along x, so thin M7 straps under the M9 straps carry
# the via stack between them; M7 has no other supply wires.
set strap_plan {
    M5  0.120  0.072   5.40  0.300
    M6  0.288  0.096   5.40  0.513
    M7  0.544  3.456   8.00  2.000
    M8  1.600  2.400   8.00  2.000
    M9  1.600  2.400   8.00  2.000
}
# pdngen's default cut pitch breaks the V6 and V8 spacing rules.
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# Each macro gets M5 straps of its own, since the tap stores' supply pins
# met only one or two core straps a rail. The core straps run up to the
# macro's edge, so the rails in its halo keep their vias up.
set macro_strap_plan {
    M5  0.120  0.420   1.08  0.300
}
set macro_grid_halo 0

# bumps: one VDD and one VSS site every bump_pitch on M9, each fed over the
# straps under a pad of bump_pad
set bump_pitch      50.0
set bump_pad        16.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# Flops without a scan twin would stop the swap: the synthesis bars them.
set scan_swap {
    DFFHQNx1  SDFHx1
    DFFHQNx2  SDFHx2
    DFFHQNx3  SDFHx3
}
set scan_chains      24
set cfg_chain        23
set scan_enable      scan_en
set scan_cfg_clock   cfg_clk

# A synchronizer's stages stay together and in order in one chain, so no
# chain ends on a first stage and the first stage feeds only the second.
set sync_first_stage {*u_sync*stage1*}
set sync_stage_names {stage1 stage2}

# Core chains ordered by clock branch within each band (from release 3.0)
set scan_order_by_branch 0

# Each core chain starts and ends at the flops nearest its pins (from
# release 4.0)
set scan_ends_at_pins 0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density    0.62
set place_seed       1
set max_displacement 20
set place_setup_margin 10
set place_max_utilization 70
set port_buffer      BUFx4_ASAP7_75t_R

# Spare cells of the 1.2 plan, placed between global and legal placement
set place_spares     0

# repair may not use these: the cells barred in synthesis, the gates, and
# scan flops other than LVT
set layout_dont_use {*DFFHQx4_* *DFFLQx4_* DFFHQN* SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL DFFASR* DHLx* DLLx*
                     *x1p*_ASAP7* *xp*_ASAP7* ICG*}

# ------------------------------------------------------------------------------
# Timing from the clock tree on
# ------------------------------------------------------------------------------
# Setup binds at SS and hold at FF. The shift mode is timed beside func, so
# hold repair also reaches the scan paths, where scan_en switches.
set timing_corners {SS FF}

# The clock stage makes the shift mode only once the tree stands (from
# release 3.0; 1.0 to 2.0 made it before the tree).
set shift_mode_after_tree 0

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Clock wires are priced on M5, whose resistance is far below the platform's
# clock estimate, and the tree is built of LVT buffers.
set clock_wire_layer  M5
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew    25
set hold_margin       10

# A macro clock pin may lie this far (ps) from the register mean at SS.
set macro_clock_window 30

# The cfg_clk registers are delayed at their root to within this much (ps)
# of the clk mean at SS, by buffers of this cell.
set cfg_clock_lag      10
set clock_delay_buffer BUFx2_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Capacity held back from global routing, by layer: the platform's 0.25,
# less on M6. The tap stores block M1 to M4, so wires across them run on M6
# alone, and 0.25 left five gcell edges over u_taps_a one track short.
set route_layer_adjustments {
    M2  0.25
    M3  0.25
    M4  0.25
    M5  0.25
    M6  0.10
    M7  0.25
}

# Detailed routing starts only from a global route without overflow whose
# worst setup and hold slack (ps) in any scene is above these.
set route_setup_floor -20
set route_hold_floor  -5

set route_threads 8
if {[info exists ::env(THREADS)]} { set route_threads $::env(THREADS) }

# Rows are filled after routing with cells that hold no signal metal, in
# every Vt, since a gap takes the implant of its neighbours.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------
# Slack (ps) that the repair on extracted parasitics keeps at SS and FF in
# both modes. The hold margin matches that of the clock tree stage.
set eco_setup_margin 0
set eco_hold_margin  10

# Hold padding uses slow RVT buffers. The kit's HB cells are barred by the
# layout_dont_use list like every other xp67 cell.
set eco_hold_buffers {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}

# ------------------------------------------------------------------------------
# Release settings
# ------------------------------------------------------------------------------
# A release that make names by FLOW_SETTINGS overrides the settings above.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
