.. ----------------------------------------------------------------------------
.. r23-r26-release-1.3.rst : release 1.3 metal change, sign-off and hand-off
.. ----------------------------------------------------------------------------

===============================================
r23 to r26: release 1.3 in the metal layers
===============================================

1 The change (r23)
==================

Release 1.3 sets ``CLIP`` on output saturation and reads ``ID`` as
0x5A43_0003 (specification, section 14). The RTL, model and bench patches
in ``eco/eco3/`` are applied to a copy of the 1.2 sources, which is
synthesized as the equivalence reference (70,243 cells). The released
decisions above 32767 and below -32768 were found by simulating the cone
of each word's output register inputs on 4,096 sums drawn around the clamp
points. ``flow/zconv/eco3.tcl`` then rewires 16 spare cells of clusters 19,
21 and 22 on the 1.2 final database.

The first trials of the stage in the working tree showed what the router
does on a routed database:

- With every net but the changed ones marked ``dont_touch``, the router
  moved no other wire: the route report found exactly the 44 changed nets
  in every trial.
- The change's nets, left to the signal range M2 to M7, put 15 shapes on
  M5 and one on M6. Held to M2 to M4 they stay there, but a clock leaf held
  so lost 13 M5 shapes, since a net held below wire that it has is routed
  anew. The clock leaves keep their own range.
- A flag flip-flop of cluster 24, 7 um from the nearest sink of leaf 153 or
  155, still drew one M5 wire and two V4 vias on its leaf. Words 0 and 2
  moved to cluster 21, whose flip-flops lie within 1 um of a sink of leaf
  151, and the change then drew on M1 to M4 only.

Parts of the sign-off on the working tree's layout then found two faults:

.. code-block:: text

    FAIL  frozen       16 of 18 items passed, 342 s
            fail layer/M1: 37 changes: _000344_ (VIA12 new at 282.015 34.911), ...
    FAIL  parasitics   0 of 3 items passed, 584 s
            fail SS: 14 of 81863 loaded nets have no or partial parasitics (unrouted or open?): _000344_, ...

The new V1 vias draw pads on M1, so M1 is a changed mask and the frozen
layers are V4 to V8 and M5 to M9. The four renamed flip-flops had their
brackets unescaped in the database, unlike every other register, and the
extraction named them differently from the netlist. The stage now escapes
them. The other parts (equivalence, RTL proof, structure, crossings,
slack, clocks, electrical, routing, sdc, constraints, exceptions) passed on
that layout.

2 First clean-checkout run (r24)
================================

A clean checkout of ``bcd4fe7``, with an empty ``build/`` and HOME unset,
ran ``make signoff-eco3 THREADS=8 SIGNOFF_FLAGS=--record`` in 75 minutes.
The sign-off passed (30 checks, setup +19.7 ps, hold +9.3 ps), but the
floorplan check among the own checks failed:

.. code-block:: text

    SIGNOFF PASS zconv_eco3: 30 passed; not applicable: antenna, rebuilt, levels, record
    FAIL  scan_chains        16443 of 16443 flops in 24 chains, core chains 706 to 710, cfg_clk chain 193, 106 spare flops on no chain {core chains differ by 4 flops}

Both flag pairs had joined chain 22. The pair of words 0 and 2 now joins
chain 2 between ``imag_part[0]`` and ``imag_part[29]``, so chains 2 and 22
hold 708 flip-flops and the others 706 or 707. The figures that r24 wrote
to ``runs/signoff.csv`` were not kept.
