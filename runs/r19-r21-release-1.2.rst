.. ----------------------------------------------------------------------------
.. r19-r21-release-1.2.rst : release 1.2 spare cells, sign-off and hand-off
.. ----------------------------------------------------------------------------

=======================================
r19 to r21: release 1.2 by ECO
=======================================

1 The spare cells (r19)
=======================

Release 1.2 adds 55 clusters of spare cells to the 1.1 layout
(specification, section 13). ``flow/zconv/eco2.tcl`` reads the 1.1 final
database, lays the cluster grid over the L, places each cluster's cells in
free sites nearest its centre with every released cell where it was,
removes the fill under them only, ties every input to the cluster's tie
cells, routes the tie nets incrementally and refills the gaps. The final
stage then writes the 1.2 database, views and abstract.

The first layout hung each spare flip-flop on the nearest leaf of ``clk``
that no clock gate drives. The sign-off's timing group on it
(``--only frozen,structure,equiv,constrained,clocks,slack,electrical``)
failed two checks:

.. code-block:: text

    FAIL  frozen       5 of 6 items passed, 282 s
            fail logic: 110 changes: spare_c00_flop_0 (added), spare_c00_flop_1 (added), ...
    FAIL  clocks       14 of 16 items passed, 1588 s
            fail slew/func/TT: 82.113 ps (at most 60), spare_c43_flop_0/CLK; 15 of 16549 pins over
    figures: period_ns=0.8138 setup_slack_ns=0.019517 hold_slack_ns=0.000381

The leaves that no clock gate drives hold 510 registers, all in the control
units, so the spare flip-flops of the other clusters were hung up to 96 um
from their leaf, and one leaf took 14 of them. The clock slew broke its
limit, the skew rose from 22.6 to 43.5 ps, and hold at FF fell from +9.3 to
+0.4 ps. The spare flip-flops now have ``CLK`` tied high, the level at which
they leak least, like their other inputs (specification, section 13.2). On
that layout the flow's timing equals that of 1.1 at FF (hold +10.1 ps in
both), and the sign-off's structure, frozen (with the spares excepted from
the logic check), electrical, slack, crossings checks passed.

The logic check of ``[frozen]`` accepts spare gates that drive nothing but
counts each spare flip-flop as an added register. The configuration keeps
``logic`` with ``except = ["spare_*"]`` and its reason, and keeps
``clock_tree``, which the tied flip-flops leave alone.

The cluster search first reached 10 um and 6 rows either side of a centre,
and the stage stopped on the second flip-flop of the cluster by the tap
stores (``no room for spare_c17_flop_1``). With 12 um and 12 rows every
cluster fits, and its cells lie within 5.2 um of its centre.

2 The bench corrections (r19)
=============================

The 1.2 patches in ``eco/eco2/`` are applied to a copy of the patched 1.1
sources. A count of same-cycle sets and clears in the RTL, made once and not
kept, found that the 1.1 bench raced ``MISS`` twice and ``CLIP`` never, so
``flag_clears`` gained a ``CLIP`` race. On a copy with both clears winning
(``make flag-rule-case``) the run fails on both assertions, while its port
checks still pass:

.. code-block:: text

    %Error: zconv_regs.v:543: Assertion failed in zconv_tb.dut.u_regs.miss_set_wins: MISS not set in the cycle after a missed slot
    race: MISS cleared up to offset 16 and kept from 17, 26 passes at phase 0.30
    %Error: zconv_regs.v:541: Assertion failed in zconv_tb.dut.u_regs.clip_set_wins: CLIP not set in the cycle after a clipped beat
    race: CLIP cleared up to offset 15 and kept from 16, 25 passes at phase 0.64
    BENCH PASS
    FAIL  bench        0 of 1 items passed, 140 s

The new ``miss_held`` part of ``flag_events`` passes on the patched RTL. A
temporary edit that left held slots uncounted (``in_miss`` and-ed with the
output stop) passed all twelve runs of the 1.1 bench and failed the 1.2
bench:

.. code-block:: text

    BENCH FAIL at 58397.277 ns: STATUS 00000007 shows MISS = 0, expected 1

The twelve runs take 3.7 s together, against 3.4 s for 1.1. Coverage and
mutants of the 1.2 bench, run with ``--only coverage,mutants`` in the
working tree, gave 100% of lines and 99.5% of branches, and 30 of 30 and 20
of 20 mutants caught, as in 1.1.

3 Clean-checkout sign-off (r20)
===============================

A clean checkout of ``c15ab87``, with an empty ``build/`` and HOME unset,
ran ``make signoff-eco2 THREADS=8 SIGNOFF_FLAGS=--record`` in 67 minutes.
Its lock check compared the project's copy of the locked limits with the
locked originals and found them equal, as ``signoff lock`` reports it
(0 of 1 locked files missing or changed). The run rebuilt the 1.0 layout,
made the 1.1 change, added the spares and ran the sign-off and every own
check on the 1.2 layout:

.. code-block:: text

    PASS  frozen       8 of 8 items passed, 477 s
            note: logic: frozen.except allows 110 changes
            note: clock_tree: frozen.except allows 110 changes
    figures: ... cell_area_um2=12471 ... power_mw=102.7 period_ns=0.8138 setup_slack_ns=0.019638 hold_slack_ns=0.009306
    SIGNOFF PASS zconv_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  distance   34.2 um at most (54.0 allowed), from u_hist_wr.a_ring0\[108\]$_DFFE_PP_ at (40.8, 180.5) to c48 at (19.0, 168.1), over 77118 cells
    INFO  cells      and2 165, or2 165, nand2 110, nor2 110, inv 165, aoi22 55, oai22 55, ao22 55, xor2 55, buf2 55, buf4 55, flop 110, tie0 110, tie1 110; 1375 cells, 147.5 um2
    SPARE CHECK PASS

The frozen check found 1,375 cells added and none removed, resized or
moved, and 332 nets rerouted. The floorplan, scan-shift, Vt, abstract,
four-state reset, clock and hold-net checks passed, the first two with the
110 spare flip-flops counted apart, and both bad cases of the spare check
failed as they must (a missing cluster, a spare input on VSS). The record
check wrote 14 figures of ``zconv_eco2`` to ``runs/signoff.csv``.

In the same checkout the builds of the earlier releases gave their
recorded views byte for byte: the 1.0 SPEF, netlist and abstract equal
r15's manifest, and the 1.1 SPEF and netlist equal r18's. The 1.2 abstract
equals both.

The table compares the 1.2 figures with those of 1.1 (r18).

=====================================  ============  ============
Figure                                 1.1 (r18)     1.2 (r20)
=====================================  ============  ============
setup slack at SS, ps                  +21.0         +19.6
hold slack at FF, ps                   +9.3          +9.3
shift setup at SS, ps                  +588.5        +588.4
clock skew, port skew, ps              22.6, 16.3    22.6, 16.3
static drop, VDD and VSS, %            1.81, 1.59    1.81, 1.59
power at the workload, mW              102.693       102.699
placed cells                           77,118        78,493
coverage, lines and branches, %        100, 99.5     100, 99.5
mutants caught                         30/30, 20/20  30/30, 20/20
=====================================  ============  ============

Setup fell by 1.4 ps. The worst path of 1.2 runs from ``tap_valid`` to
the tap link register, as the worst path of 1.0 did (integration notes,
section 4.3). The router rerouted released nets beside the new cells, and
the stage's own extraction gave a worst setup of 10.5 ps at SS before the
spares and 9.1 ps after. Which released nets moved on that path was not
traced.

4 Release run and hand-off (r21)
================================

In the same checkout, ``signoff run signoff/zconv_eco2.toml --release -j 8
--out build/signoff_eco2_release`` ran on r20's layout in 50 minutes, beside
a CI run, and gave the figures of r20:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 2949 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS zconv_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The DRC deck ran on 114 of the die's 570 windows, as the check draws them.
``make handoff LAYOUT=build/eco2 HANDOFF_DIR=build/eco2/handoff
SIGNOFF_REPORT=build/signoff_eco2_release/report.json THREADS=8`` then built
the 1.2 hand-off in 5 minutes and read every view back, one session for
each mode and corner, and the three bad cases failed as they must. The
abstract and the eight constraint files equal those of 1.1 byte for byte.
The parasitics read-back passed with 1,393 drivers that have no load and no
wire, which were not listed one by one. The manifest:

.. code-block:: text

    file                            bytes  sha256
    zconv.gds                   123912212  5450763a4d9bbe222719088196c8e8535d184ef4a6d1e969a30a6eb738dc9b6f
    zconv.lef                       52127  baac673785586b58b85922231c42f52e94426e765738673a36c1d7e80da93fd4
    zconv.v                      10503638  c0a8cb0bd62cd5eac10d6f1bf4e2b59d88e62e2d1bfad68889a6d3955db3067e
    zconv_SS.lib                   863194  82a58ebe6985ccc3996ffc6e1845b09cad988d2b5e3c1565d5ce762d8e43200f
    zconv_shift_SS.lib             868250  d46965def088853460e557613f89668a9e332f207168adb486b7b85003e3885c
    zconv_FF.lib                   823682  ccaa733b995b783aae1b938588fb7ec99866d9b82a446aabbe54a46bc9f14aff
    zconv_shift_FF.lib             828629  2f25989830e4618134adce1e51d034c7aa0025cb624b41d63bb5a33889a0abf8
    zconv_func_SS.sdc              147472  05c5bb0801d0588d88f68cd19cddf5f569714c034579526ceb02eabd55c1ac03
    zconv_func_FF.sdc              147472  e8f3a2efabe3fb21d6c90243ac7d5eab02aa6643125c3c39104ecb34abc5a9de
    zconv_shift_SS.sdc             148265  7926d56c0e92882c2f90679a7b1a89a3e85d45d44e2614e56f934dfea89c8575
    zconv_shift_FF.sdc             148265  22f9929517cd2000f9602e19a79272e2d23e79393f6a91da07b212b6307e912c
    zconv.spef                   76539151  ecbea22befff3ab09c3059e04a145d73b7a1694757b53541fb5759c448fc6b4a
    hold_net_endpoints.rpt          28356  4513dadbc196ba55842dca3943a9008499f6f7cddf2c668d0e2bdb714ab52430

5 Not run
=========

The whole sign-offs of 1.0 and 1.1 were not run again. Their layouts were
rebuilt in r20 with views equal to their hand-offs. The spares' use in a
metal-only change, with ``base_layers`` kept, was not tried.
