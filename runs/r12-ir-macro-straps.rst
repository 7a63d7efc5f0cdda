.. ----------------------------------------------------------------------------
.. r12-ir-macro-straps.rst : static drop closed at the tap stores
.. ----------------------------------------------------------------------------

=====================================
r12: static drop closed by macro grid
=====================================

1 Power by group
================

The sign-off power run of r09 lists every instance at the workload. Summed by
group, the registers draw the most, but they are spread over the whole L.
The two tap stores draw 6.75 mW each on 234 um2, about ten times the mean
density of the core, because the lanes read their coefficients every cycle.
The drop is local to them, so the grid over them was changed, not the clock
of the registers (RTL frozen at ``d6fd45f``).

The table below gives the groups of r09's instance list (88.6 mW in the
list, 102.6 mW in the sign-off figure, which adds what the list leaves out).

==========================  ==========  =========  ========
Group                       Power (mW)  Share      Cells
==========================  ==========  =========  ========
Registers                   34.2        38.6%      16,433
Macros (6)                  27.3        30.8%      6
Combinational               16.6        18.7%      59,947
Clock tree buffers          10.5        11.8%      532
Clock gates                 0.05        0.1%       13
==========================  ==========  =========  ========

2 Cause
=======

r10 had put M5 straps at 1.08 um over each macro, inside a macro grid with
the 2 um halo of the macros. The grid generator then removed the core's M5
straps from the halo as well, and the M1 and M2 rail along the notch's south
edge above ``u_taps_a`` lost its vias up (PDN-0257). A query of the supply
wires showed a second gap. The short rail between the two tap stores, on the
notch edge, had no M1 to M2 via at all, so its cells reached M2 only through
the M1 rail to the west. Together these made the 19.4 mV VSS peak of r10 at
x = 153.5 um on the notch edge.

3 Fix
=====

The macro grid of r10 stays (``macro_strap_plan``, M5 of 0.12 um at 1.08 um,
joined to the macros' M4 pins and to the core's M6), with a halo of 0
(``macro_grid_halo``), so the core's straps run up to the macro's edge and
every rail in the halo keeps its vias. After the grid is cut back at the
notch, ``join_rail_vias`` gives each M1 follow-pin rail without an M1 to M2
via the via of a rail of the same span, found by query. It added one, on the
VSS rail between the tap stores. The floorplan log no longer warns of a rail
without a via up.

The flow from the floorplan to the GDS ran again in ``build/zconv_ir2`` on
the flow of ``bf888f7`` less the ECO stage, and the sign-off
command ran the power and drop checks on it (``--only power,ir``).

.. code-block:: text

    PASS  ir           2 of 2 items passed, 1157 s
    pass  drop/VDD: 1.811 % (at most 2), 12.7 mV at u_taps_a.u_regfile (139.396, 38.448)
    pass  drop/VSS: 1.5889 % (at most 2), 11.1 mV at u_taps_b.u_regfile (159.808, 38.448)

=============================  ==========  ==========  ==========
Figure                         r09         r10         r12
=============================  ==========  ==========  ==========
VDD drop (%)                   2.42        1.81        1.81
VSS drop (%)                   2.33        2.77        1.59
Worst VSS place                u_taps_a    notch edge  u_taps_b
Power, workload (mW)           102.6       102.6       102.6
Setup slack at SS, router (ps) 6.4         n/a         10.4
Hold slack at FF, router (ps)  7.2         n/a         7.8
=============================  ==========  ==========  ==========

The drop map of ``make drop-map`` gives the worst node of each 20 um tile.
The tap stores' tiles still hold the peaks, with 1.3 mV left on VDD, and the
rest of the core stays at 11 mV or less. The west edge is the next place on
VSS (10 mV), as the nearest VSS bumps lie 50 um in.

.. image:: r12-drop-map.png

4 Not checked in this run
=========================

Only the power and drop checks ran on r12's layout. The whole sign-off ran
on the same grid in r14, on the flow with the ECO stage, and DRC, LVS,
routing, timing and the port and clock figures passed there (runs r13 and
r14).
