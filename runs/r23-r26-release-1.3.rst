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

3 Clean-checkout sign-off (r25)
===============================

A clean checkout of ``aaec9c2``, with an empty ``build/`` and HOME unset,
ran ``make signoff-eco3 THREADS=8 SIGNOFF_FLAGS=--record``. Its lock check
compared the project's copy of the locked limits with the locked originals
and found them equal. The run rebuilt the 1.0 layout, made the 1.1 change,
added the 1.2 spares, made the 1.3 change, and ran the sign-off and every
own check on the 1.3 layout:

.. code-block:: text

    PASS  frozen       17 of 17 items passed, 453 s
            note: placement: frozen.except allows 4 changes
    PASS  equiv        6 of 6 items passed, 383 s
    PASS  faults       2 of 2 items passed, 343 s
    figures: ... synth_cells=70243 ... cell_area_um2=12471 ... power_mw=102.71 period_ns=0.8138 setup_slack_ns=0.019509 hold_slack_ns=0.009306
    SIGNOFF PASS zconv_eco3: 30 passed; not applicable: antenna, rebuilt, levels, record
    chain lengths (netlist): 707 707 708 706 707 706 706 706 706 707 707 707 707 706 707 706 706 706 706 706 706 706 708 193

The frozen check found the base layers, the ports, the pins, their order,
the outline, every cell place and the layers V4 to V8 and M5 to M9
unchanged against the 1.2 DEF, with 4 cells added and 4 removed (the spare
flip-flops under their new and old names, excepted with their reason), 0
resized or moved, and 44 nets rerouted. The 1.3 layout is the working
tree's byte for byte (``eco.def`` and ``final.def``), so the route report
and the stage's timing of the working tree are those of r25.

The own checks passed on the 1.3 layout: floorplan (chains 706 to 708),
scan shift (16,443 flops through 24 chains, 106 spare flops apart), Vt mix
(SLVT 8.3%), abstract, four-state reset, clock report and hold-net report
(worst setup +151.6 ps, worst hold +13.6 ps, with the function mode timed
on ideal clocks; run r32 corrected the report, which gives +109.0 ps and
+13.6 ps on this layout). The spare check with the list
of used spares passed, and its three bad cases failed as they must:

.. code-block:: text

    PASS  used       16 of 16 listed spares found with their cell, 4 renamed, inputs off the spare ties and rails, outputs driving, 0 faults
    PASS  distance   34.2 um at most (54.0 allowed) from 55 clusters that keep spares, ...
    INFO  unused     and2 163, or2 164, nand2 108, nor2 107, inv 165, aoi22 53, oai22 53, ao22 55, xor2 55, buf2 55, buf4 55, flop 106; 1139 unused spares
    edit: u_synth.u_mix.out_sat\[0\]$_DFFE_PP_/D moved from eco3_n_sat_d0 to spare_c21_tie0_0_out
    FAIL  used       16 of 16 listed spares found with their cell, 4 renamed, ... 2 faults u_synth.u_mix.out_sat\[0\]$_DFFE_PP_/D is on spare tie net spare_c21_tie0_0_out; ...

The last step, ``make release-views``, failed: the 1.0 and 1.1 SPEF,
netlist and abstract and the 1.2 SPEF, netlist and abstract matched their
hand-off sums, but the 1.2 GDS and the eight 1.2 Liberty and constraint
files had not been built, because the 1.3 stage needs only the 1.2
database. The make file now builds them for that check (commit
``3a753fe``). In the same checkout the 1.2 Liberty and constraint files
then matched, but the 1.2 GDS did not: it differed from r21's in 1,488
bytes, all in the write-time fields of the stream's library and structure
headers. The check now sums a GDS with those fields zeroed
(``checks/release_views.py``, commit ``8ac07ab``), and then found all 18
files equal, and failed on its bad case of a wrong sum:

.. code-block:: text

    build/eco2/final.gds: OK
    ...
    RELEASE VIEWS PASS: 18 of 18 equal
    build/eco2/final.spef: FAILED, sum ecbea22befff3ab0 against ecbea22befff3ab0
    RELEASE VIEWS FAIL: 17 of 18 equal

The sign-off and the own checks took 87 minutes. The whole
``make signoff-eco3`` was not run again with the corrected make file.

4 Release run and hand-off (r26)
================================

In the same checkout, after the two corrections of the views check,
``signoff run signoff/zconv_eco3.toml --release -j 8 --out
build/signoff_eco3_release`` ran on the r25 layout in 54 minutes:

.. code-block:: text

    PASS  frozen       17 of 17 items passed, 481 s
    PASS  faults       2 of 2 items passed, 393 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=102.71 period_ns=0.8138 setup_slack_ns=0.019509 hold_slack_ns=0.009306 ...
    SIGNOFF PASS zconv_eco3: 31 passed; not applicable: antenna, rebuilt, levels

``make handoff LAYOUT=build/eco3 HANDOFF_DIR=build/eco3/handoff
SIGNOFF_REPORT=build/signoff_eco3_release/report.json
READBACK_CUT=flow/zconv/eco3_cut.tcl THREADS=8`` then built the 1.3
hand-off in 4 minutes and read every view back, one session for each mode
and corner, and its four bad cases failed as they must. The parasitics
read-back found every driver without a load in a class:

.. code-block:: text

    PASS  loadless                 1379 drivers without a load, each in a class: spare 1139, cut 2, unused output 148, zero bits 90
    READBACK parasitics PASS

The abstract and the four constraint files equal those of 1.2 byte for
byte. The manifest:

.. code-block:: text

    file                            bytes  sha256
    zconv.gds                   123927896  91c7091e59bfccb38eecb8f192918476cb72a066db6736df46625d77142f289b
    zconv.lef                       52127  baac673785586b58b85922231c42f52e94426e765738673a36c1d7e80da93fd4
    zconv.v                      10504108  4c310cf56603593c5a7d1e6f45eaf83e9eebbb3dfc14fe100bd180fe60593411
    zconv_SS.lib                   863330  ea7e6dbe90a70353f29af8502f754f058dccd7591d543bd7890e1747bf245a6f
    zconv_shift_SS.lib             868387  84242533cc50992c2f4e94d1523575805bc5e9645a33e931c1ddbcd8d1adfba8
    zconv_FF.lib                   823294  4c5f0fb568aed8fe28def148302189b7f56c00fe03942372ba4e896ed2162d1f
    zconv_shift_FF.lib             828244  dabbe0f6208e510a31919f8e2bd047cb1e47b474cd9d851721355458e2db0c17
    zconv_func_SS.sdc              147472  05c5bb0801d0588d88f68cd19cddf5f569714c034579526ceb02eabd55c1ac03
    zconv_func_FF.sdc              147472  e8f3a2efabe3fb21d6c90243ac7d5eab02aa6643125c3c39104ecb34abc5a9de
    zconv_shift_SS.sdc             148265  7926d56c0e92882c2f90679a7b1a89a3e85d45d44e2614e56f934dfea89c8575
    zconv_shift_FF.sdc             148265  22f9929517cd2000f9602e19a79272e2d23e79393f6a91da07b212b6307e912c
    zconv.spef                   76570811  b2ba4d01362b37fda48374d947481461fd19a01d415a35cbed0b4698dfdd7d11
    hold_net_endpoints.rpt          28495  1d151e1c18a737d09e4c5c94a40555ba504229406f2d31d677ed48025eedaba6

5 Figures
=========

The table compares the 1.3 figures with those of 1.2 (r21).

=====================================  ==================  ==================
Figure                                 1.2 (r21)           1.3 (r26)
=====================================  ==================  ==================
setup slack at SS (ps)                 +19.6               +19.5
hold slack at FF (ps)                  +9.3                +9.3
shift mode, setup at SS (ps)           +588.4              +588.4
clock skew, port skew (ps)             22.6, 16.3          22.6, 16.3
static drop, VDD and VSS (%)           1.81, 1.59          1.81, 1.59
power at the workload (mW)             102.699             102.710
cells added, removed, resized, moved   1375, 0, 0, 0       4, 4, 0, 0
nets rerouted                          332                 44
spares used, left                      0, 1155             16, 1139
masks remade                           all                 M1 to M4, V1 to V3
=====================================  ==================  ==================

The 4 cells added and removed are the spare flip-flops under their
register and spare names. The spares used are four flip-flops, three NOR2
and two each of AND2, AOI22, OAI22 and NAND2 and one OR2. The power rose by
11 uW: the flags and their gates switch with the beats, and the 1.1 compare
still switches without a load.

6 Not run
=========

The whole sign-offs of 1.0, 1.1 and 1.2 were not run again. Their layouts
were rebuilt in r25 with views equal to their hand-offs (the GDS with its
write times zeroed). The whole ``make signoff-eco3`` was not run again
after the two corrections of the views check. A fix that uses the
remaining spares was not tried.
