# ==============================================================================
# setup_4.tcl : release 4.0 settings over those of 2.0
# ==============================================================================
source [file join [file dirname [info script]] setup_2.tcl]

# ------------------------------------------------------------------------------
# Floorplan: outline
# ------------------------------------------------------------------------------
# The notch keeps the size and place of releases 1.0 to 3.0, so the outline
# is set by the west arm's width and the lower leg's height, on the site and
# row grid. The leg holds the sample outputs, whose pins stay 42.7 um above
# the south edge, so it gives up one step of 8.64 um (a whole number of rows
# and of M4 tracks), and the arm the rest, 20.304 um (sites and M5 tracks).
# The trial placement of this outline left every region at 59 to 61%.
set notch_width   145.616
set notch_height  127.46
set arm_width     125.28
set leg_height    45.90
set box_width     [expr {$arm_width + $notch_width}]
set box_height    [expr {$leg_height + $notch_height}]
set notch_x       $arm_width
set notch_y       $leg_height
set notch_left    $arm_width
set notch_bottom  $leg_height

# The 2.0 cells over the smaller L core, with the repair of 2.0 on top
set target_utilization 67.0

# ------------------------------------------------------------------------------
# Floorplan: macros
# ------------------------------------------------------------------------------
# The bank row stands between the west strip and the notch's west edge,
# since 0.5 W, where 2.0 ends it, lies 10.2 um inside this notch.
set bank_top       [expr {$box_height - $bank_top_gap}]
set bank_row_west  [expr {0.1 * $box_width}]
set bank_row_east  $notch_left

# ------------------------------------------------------------------------------
# Floorplan: regions
# ------------------------------------------------------------------------------
# The inside corner keeps its 2.0 size around the notch corner; the other
# regions follow the arm and the leg.
set regions [list \
    inside_corner [list [expr {$notch_left - 14.5}] [expr {$notch_bottom - 36.4}] [expr {$notch_left + 29.1}] [expr {$notch_bottom + 18.3}]] \
                  {u_hold* u_taps*} \
    west_strip    [list 0 0 $bank_row_west $box_height] \
                  {u_sin* u_chan*} \
    north_strip   [list $bank_row_west $bank_top $notch_left $box_height] \
                  {u_regs* u_rstctl*} \
    bank_row      [list $bank_row_west [expr {$notch_bottom + 18.3}] $notch_left $bank_top] \
                  {u_hist* u_rot*} \
    mac_field     [list $bank_row_west 0 [expr {$notch_left - 14.5}] [expr {$notch_bottom + 18.3}]] \
                  {u_lane* u_seq* u_chan*} \
    lower_leg     [list $notch_left 0 $box_width $notch_bottom] \
                  {u_synth* u_sout*} \
]

# ------------------------------------------------------------------------------
# Floorplan: pins
# ------------------------------------------------------------------------------
# The pins of release 1.3 moved with their edges, made by flow/lib/pins_move.py
set pin_plan [file join [file dirname [info script]] zconv_4.0_pins.def]

# ------------------------------------------------------------------------------
# Flow corrections of release 3.0
# ------------------------------------------------------------------------------
# Made before the tree, the shift mode was read again with the function
# constraints in one session, which had left a report's function mode on
# ideal clocks; in 2.0, 3,611 scan links across clock branches carried 2,120
# of the 2,631 hold buffers on scan inputs, against 183 of 952 in 3.0.
set shift_mode_after_tree 1
set scan_order_by_branch  1

# The branch order of 3.0 left the last flop of chains 2 to 4 about 85 um
# further from its scan output than the order of 2.0 did, so each chain's
# ends are taken nearest its pins.
set scan_ends_at_pins     1
