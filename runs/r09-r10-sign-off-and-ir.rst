.. ----------------------------------------------------------------------------
.. r09-r10-sign-off-and-ir.rst : first full sign-off and the static drop
.. ----------------------------------------------------------------------------

=========================================
r09 and r10: first sign-off and IR drop
=========================================

1 First full sign-off (r09)
===========================

The sign-off command ran every check once on the routed database of r08 (the
flow of commit ``47505aa``), in both modes. 27 checks passed, and two failed:
the static drop and the record of figures, which had no ``runs/signoff.csv``
yet. Drop is the only miss of the design. The summary lines are given below.

.. code-block:: text

    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    12 of 12 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.4241 % (at most 2), 17 mV at u_taps_a.u_regfile (139.396, 38.448)
            fail drop/VSS: 2.3349 % (at most 2), 16.3 mV at u_taps_a.u_regfile (139.396, 38.448)
    SIGNOFF FAIL zconv (not signed off): 27 passed; failed: ir, record

The main figures of the run are listed below. The macros have typical
Liberty only, so the power, the drop and the slack of paths through them are
estimates.

==========================================  ============
Figure                                      r09
==========================================  ============
Setup slack, func SS (ps)                   +19.1
Hold slack, func FF (ps)                    +7.8
Clock skew (ps)                             21.8
Port skew (ps)                              15.4
Power, workload (mW)                        102.6
Router violations, DRC markers              0, 0
Line and branch coverage                    99.6%, 99.2%
Mutants caught                              30 of 30, 20 of 20
==========================================  ============

2 Drop at the tap stores (r10)
==============================

A map of the drop in 20 um tiles puts every tile of the core at 11 mV or
less, except the two tiles that hold the tap stores, where the node of
``u_taps_a`` reaches 17 mV. The tap store's pins on M4 are 8.2 um wide, and
the core's M5 straps are 5.4 um apart, so each tap store meets one or two M5
straps a rail, and its current crowds into those few vias.

r10 added a grid of M5 straps at 1.08 um over each macro, joined to the
macro's M4 pins and to the core's M6, and ran the flow to GDS and the power
and drop checks again. The drop at the tap stores fell, but the VSS peak
moved to the row along the notch's south edge between the two tap stores,
where the macros' halos leave the rail without a via up over two strap
pitches (the grid generator warns of it, PDN-0257).

=================================  ==========  ==========
Figure                             r09         r10
=================================  ==========  ==========
VDD drop (%)                       2.42        1.81
VSS drop (%)                       2.33        2.77
Worst VSS place                    u_taps_a    notch edge, x = 152.9 um
=================================  ==========  ==========

The macro grid was not kept, and the drop stands open with r09's figures in
the pending list. The next attempt joins the notch-edge rail between the tap
stores to the straps above it and keeps the macro grid, or moves the tap
stores one strap pitch away from the notch edge.

3 Recorded run (r11)
====================

With the drop in the pending list, the whole sign-off ran again on the same
layout with ``--record``, which wrote ``runs/signoff.csv``. Its verdict is
given below, and its figures equal those of r09.

.. code-block:: text

    OPEN  ir           0 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN zconv (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
