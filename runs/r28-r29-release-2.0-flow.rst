.. ----------------------------------------------------------------------------
.. r28-r29-release-2.0-flow.rst : release 2.0 flow, stand-in and gated RTL
.. ----------------------------------------------------------------------------

============================================
r28 and r29: release 2.0 layout of the gates
============================================

1 Set-up
========

Release 2.0 is a new layout of ``rtl2/`` made by the stages of release 1.0,
run by the 2.0 targets in ``build/r2`` with the settings of
``flow/zconv/setup_2.tcl`` on eight threads. r28 ran the flow on a stand-in,
the 1.3 sources copied into ``rtl2/``, in the working trees of ``9bc79e3``
and ``acecd6f``. r29 ran it on the gated RTL of ``cb65ac3``, whose synthesis
holds 108 clock gates: the seven region gates, 85 gates behind them and 16
more on the free clock, among them the gates of the six macro clock pins.
r29 first ran with the tree of ``785b6ca`` and then, after the fix of
section 4, with that of ``53680a2``.

2 Pins (r28)
============

The first 2.0 floorplan placed the pins with the pin placer, which orders
them by the netlist. On the stand-in netlist the frozen check against the
1.3 pins failed:

.. code-block:: text

    fail pins: 245 changes: cfg_clk (was M5 136.32 181.916 136.344 182.0, is M5 139.392 181.916 139.416 182.0), ...
    fail pin_order: 228 changes: cfg_clk (was top edge after reg_rdata[10], is top edge after reg_rdata[2]), ...

The 2.0 floorplan now copies the shape, place and status of every signal pin
from ``flow/zconv/zconv_1.3_pins.def``, which holds the outline, rows,
blockages, macros and pins of the 1.3 final DEF (``make pins-1.3``). The same
file is the start of the frozen check of ``signoff/zconv_2.toml``. A start
with pins alone was refused (``start.v holds no cell in zconv``), and one
without rows gave the die as the core (``outline: core (was 0.0 0.0 291.2
182.0, ...)``). With rows and macros the check passed 4 of 4 items on the
stand-in and on the gated layout.

3 Spare cells (r28)
===================

The placement stage places the 55 clusters of the 1.2 plan after the scan
chains are stitched and before legal placement, fixed and kept by
dont_touch with their tie nets. The 1.2 rule of four clusters for a square
of 50 control registers or more gave 57 clusters once the pins were copied,
since a new placement moves squares across that count. The squares are now
taken by their count of control registers, most first, until the clusters
number 55. On the gated RTL that gave four clusters, or as many as fit, to
the squares of 297, 102, 86, 84, 78, 67, 64 and 43 registers and to two of 3
and 0 registers, which the reach of 54 um does not need.

4 Clock gates and spares (r29)
==============================

The tree builder moved 107 of the 108 clock gates towards their registers,
up to 183 um (``u_synth.u_mix.u_gate_remix``, whose enable then missed setup
at SS by 73.4 ps before repair). Gates came to stand beside fixed spares,
and the spare check failed on the final DEF:

.. code-block:: text

    FAIL  placement  1375 spare cells on the site grid in the core; notch, 2.0 um macro halos and
          5.0 um clock-gate keep-outs clear, 0 overlaps, 497 faults spare_c02_and2_0 by
          u_synth.u_hb1.u_gate_wstore.u_cell; ...

The clock tree stage now moves each gate whose keep-out, widened by 1 um for
the later legal placement, holds a spare to the nearest place on the row
grid clear of them (``flow/zconv/gate_clearance.tcl``). It moved 33 gates,
at most 18.6 um, and the spare check passed on the routed layout with every
cell within 34.9 um of a cluster. The 1.0 placement and clock tree of this
tree equal those of ``aaec9c2`` byte for byte.

5 Results
=========

The runs are compared below. Slacks are the flow's, those after the ECO
stage on its own extraction.

==========================================  ============  ============  ============
Figure                                      r28 stand-in  r29 first     r29
==========================================  ============  ============  ============
Cells after synthesis                       70,249        64,857        64,857
Clock gates                                 13            108           108
Setup WNS at placement, func SS (ps)        +24.4         +24.7         +24.7
Setup WNS after the tree, func SS (ps)      +12.0         +19.6         +15.8
Hold endpoints before repair, tree stage    1,519         2,688         2,731
Hold buffers, tree stage                    2,422         3,517         3,530
Overflow after global route (tracks)        0             0             0
Wire at global route (um)                   555,656       515,009       515,911
Hold WNS before the ECO, FF (ps)            +4.8          +9.2          +2.5
Setup WNS, func SS, extracted (ps)          +26.0         +22.3         +21.0
Hold WNS, FF, extracted (ps)                +10.1         +10.0         +10.1
Router markers                              0             0             0
Cell area without macros (um2)              12,656        12,268        12,270
Spare check                                 pass          fail          pass
==========================================  ============  ============  ============

On r29 the placement reaches 54.5% of the L (floorplan check), SLVT is 11.9%
of 74,669 cells (Vt check), the 24 chains hold 706 to 707 flip-flops and the
``cfg_clk`` chain 193, with the 110 spare flip-flops on no chain. The
abstract check passes.

6 Clock tree (r29)
==================

The clock report on the extracted routed layout at SS gives the figures
below. The macro clock pins lay within 4.2 ps of the register mean in the
stage's own check, against its window of 30 ps.

==========================================  ====================
Figure                                      r29
==========================================  ====================
``clk`` latency at 16,250 registers         304.4 to 328.7 ps
``clk`` skew                                24.3 ps
``cfg_clk`` latency at 193 registers        340.7 to 342.9 ps
Port skew: sample, tap, register            6.6, 5.2, 1.3 ps
Gate lead over its registers, 100 gates     26.5 to 195.8 ps
==========================================  ====================

The region gates lead their registers by 143 to 196 ps and the other gates
by 26 to 131 ps (median of all 67.4 ps), against the 40 to 70 ps that the
hold-net budgets assume. The tree builder balanced the branches behind
two levels of gates without a change to the flow.

7 Limiting paths (r29)
======================

At SS the worst setup paths run inside the half-band multipliers of the
synthesis filters, ``u_synth.u_ha0.g_rail[1].pair_q[1]`` to
``product[28]`` at +21.0 ps. At FF the worst hold paths are the delay-line
shifts of ``u_chan.u_hb1`` and ``u_hb0``, held at the ECO stage's margin of
10 ps (``w1i_even_line[0][3]`` to ``in_even_line[0][31]`` at +10.1 ps). The
worst hold before repair is, as in 1.0, at the scan enable pins of the
``clk`` registers in shift mode (-30.5 ps).

The gated design needed about 1,100 more hold buffers than the stand-in,
nearly all of them on scan links: the buffers that load an SI pin rose from
1,212 to 2,515, while those on D pins rose from 313 to 400 and none pads a
gate enable. The chains are stitched by place, so neighbouring flip-flops of
a chain now often hang behind different gates.

8 Sign-off parts and own checks
===============================

``signoff run signoff/zconv_2.toml --only slack,clocks,electrical,frozen
-j 4 --out build/so_r2`` ran on the r29 layout, and the same checks on the
r28 layout with a copy of the configuration that named it.

.. code-block:: text

    PASS  frozen       4 of 4 items passed, 275 s
    PASS  electrical   13 of 13 items passed, 1126 s
    PASS  slack        36 of 36 items passed, 1129 s
    PASS  clocks       16 of 16 items passed, 2178 s
    figures: period_ns=0.8138 setup_slack_ns=0.027344 hold_slack_ns=0.009539

Their figures against those of release 1.3 (run r26) are given below.

==========================================  ==========  ============  ==========
Figure                                      1.3 (r26)   r28 stand-in  r29
==========================================  ==========  ============  ==========
Setup slack, func SS (ps)                   +19.5       +33.2         +27.3
Hold slack, FF, both modes (ps)             +9.3        +9.5          +9.5
Setup slack, shift SS (ps)                  +588.4      +595.4        +549.9
Clock skew (ps)                             22.6        18.8          24.0
Port skew (ps)                              16.3        13.2          16.6
==========================================  ==========  ============  ==========

On the r29 layout the own checks passed: floorplan, Vt mix, abstract, clock
report, scan shift (24 chains and 16,443 flip-flops shifted through), the
four-state reset of ``rtl2/`` with ``design_2.json``, the hold-net report
(every group within budget, worst hold +13.8 ps at ``u_sout.sout_data_q[5]``
in shift mode) and the spare check with both bad cases failing as they must.
``make ci-2.0`` passed in 10.6 minutes: design and bench of 2.0, the flow
through placement, equivalence of the placed netlist with ``rtl2/`` (proved
in 136 s) and the early sign-off.

9 Not checked
=============

The whole sign-off and ``make signoff-2.0`` were not run, so power, drop,
DRC, LVS, equivalence of the final netlist and the gate-level bench of the
2.0 layout are not known.
