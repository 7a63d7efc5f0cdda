.. ----------------------------------------------------------------------------
.. r30-r31-release-2.0.rst : release 2.0 sign-off, release run and hand-off
.. ----------------------------------------------------------------------------

==========================================
r30 and r31: release 2.0 signed off
==========================================

1 Trial on the working tree
===========================

Before the clean checkout, the gated RTL of ``cb65ac3`` was laid out in the
working tree with the 2.0 targets of ``785b6ca`` (before the gates were
moved clear of the spares, section 4 of runs r28 and r29) on four and
eight threads, from synthesis to the final stage in 11 minutes. A whole
sign-off of that layout passed every check but ``record``, which had no
row for the new configuration yet: setup +26.3 ps at SS, hold +9.6 ps at
FF, power 75.62 mW, 29 checks passed in 70 minutes. Its power folder gave
the first split of the 2.0 power (section 3), and its DEF the first count
of gates and the port timing, which the clean checkout confirmed.

2 Clean-checkout sign-off (r30)
===============================

A clean checkout of ``6fdd207``, with an empty ``build/`` (a link to a
cache folder) and HOME unset, ran ``make signoff-2.0 THREADS=8
SIGNOFF_FLAGS=--record`` in 74 minutes beside the CI run of section 5. It
synthesized ``rtl2/`` (64,851 cells), laid it out in ``build/r2`` and gave:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 756 s
    PASS  power        4 of 4 items passed, 1445 s
    PASS  ir           2 of 2 items passed, 1838 s
    PASS  clocks       16 of 16 items passed, 1904 s
    PASS  mutants      2 of 2 items passed, 2665 s
    PASS  drc          3 of 3 items passed, 2810 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       4 of 4 items passed, 207 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS zconv_2: 30 passed; not applicable: antenna, rebuilt, levels, record

The goal ``power_mw`` read 75.691 against 82.0, and the frozen check found
no change of the ports, the pins, their order or the outline against the
1.3 pins. All four faults on the gates were caught: the carrier B line gate
without its reset term by ``reset_core``, the history slot gate opened a
tick late by ``workload``, and the two reset-term faults of ``u_regs`` and
the tap cache by ``make gate-bench-2.0``. Every own check passed on the
2.0 layout:

.. code-block:: text

    FLOORPLAN CHECK PASS    utilization 54.5%, chains 706 to 707 and 193, 110 spare flops on no chain
    SCAN SHIFT PASS         16443 flops shifted through, 16443 in the netlist
    VT MIX PASS             SLVT 8914 cells, 11.9%
    LEF CHECK PASS          312 pins on their planned edges, notch free on 16 layers
    RESET XCHECK PASS       2348 clk cycles, 1501 after the ports became ready
    CLOCK REPORT PASS
    HOLD NET REPORT PASS    worst setup +77.6 ps, worst hold +13.8 ps, 93 load gates
    SPARE CHECK PASS        55 clusters, 1375 cells, every cell within 34.9 um

The two bad cases of the spare check failed as they must, on the missing
cluster 05 and on a spare input on VSS. The abstract is the 1.3 abstract
byte for byte (``cmp`` against the 1.3 views of r25).

3 Figures
=========

The main figures are given below against release 1.3.

===============================  ============  ============
Figure                           1.3 (r26)     2.0 (r30)
===============================  ============  ============
setup slack at SS, func          +19.5 ps      +27.3 ps
hold slack at FF                 +9.3 ps       +9.5 ps
setup slack at SS, shift         +588.4 ps     +549.9 ps
clock skew, port skew            22.6, 16.3    24.0, 16.6 ps
static drop, VDD and VSS         1.81, 1.59    1.06, 1.17 %
power at the workload            102.710       75.691 mW
cells after synthesis            70,243        64,851
placed cells                     78,493        74,669
clock gates                      13            108
===============================  ============  ============

Setup gained 7.8 ps and hold 0.2 ps against 1.3. The worst path at SS is
the mixer's multiplier in ``u_chan`` (``factor1[1]`` to ``k1[30]``,
+27.3 ps), and the multipliers of lane 2 and of the remixer follow within
1.2 ps. The worst hold at FF (+9.5 ps) runs between two packing slots of
the history writer, which now sit behind different gates, and stays at the
10 ps margin that the ECO stage repairs to, less the difference between
the router's extraction and the sign-off's. The path that spent the most
margin against 1.3 is ``sout_ready`` to the hold copies, which keeps
+77.6 ps at SS against +109.0 ps in 1.3 (run r32), because the copies were
placed at 326 um of wire from the pin against 236 um, still inside the
budget of section 10 of the specification. The gate enables of the hold
gained margin (+286.3 ps against +271.5 ps at the region gates).

The power splits as below (``make power-groups`` on the power folder of
the run), against the prediction of run r27.

====================  ==========  ==========  ==========
Group (mW)            1.3 (r26)   predicted   2.0 (r30)
====================  ==========  ==========  ==========
Flip-flops            34.22       25.88       26.38
Clock tree buffers    10.50       7.25        8.66
Clock gates           0.05        0.52        0.14
Macros                27.33       10.28       10.24
Macro allowance       14.00       14.00       14.00
Combinational         16.62       16.49       16.28
All                   102.71      74.4        75.69
====================  ==========  ==========  ==========

The macros match the census pin by pin (2.753 mW for a carrier A bank,
0.387 for a carrier B bank, 2.732 and 0.380 for the tap stores). The tree
holds 1,211 cells against 532 and draws 1.4 mW more than predicted. The 93
load gates pass 9.7% of the clock edges over the 6,429 flip-flops behind
them (``make gate-shares`` on the activity of the run).

No power recovery stage was run. Leakage is 0.90 mW, 0.77 mW of it in the
macros, and logic and clock cells of drive strength 3 or 4 draw 3.0 mW, 4%
of the figure, so Vt swaps or downsizing on the routed layout could take
back a part of 3 mW at most, at the cost of setup margin, with the goal
already met by 6.3 mW.

4 Release run and hand-off (r31)
================================

The release run on the layout of r30, ``signoff run signoff/zconv_2.toml
--release -j 8 --out build/signoff_2_release`` in the same checkout, gave
SIGNOFF PASS in 50 minutes:

.. code-block:: text

    PASS  faults       4 of 4 items passed, 211 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS zconv_2: 31 passed; not applicable: antenna, rebuilt, levels

Its figures equal those of r30. At a release the mutants count the locked
bench alone, which caught 30 of 30 and 20 of 20. ``make handoff
LAYOUT=build/r2 HANDOFF_DIR=build/r2/handoff
SIGNOFF_REPORT=build/signoff_2_release/report.json THREADS=4`` then built
the 2.0 hand-off with the summary of that report (verdict PASS, 39 input
files unchanged since the run) and read back every view, each in its own
session: the abstract and the function and shift Liberty views at SS and
FF, each constraints file with only its corner loaded, and the SPEF on the
netlist. Every read-back passed, and its three bad cases failed as they
must. The SPEF read-back found 1,403 drivers without a load, each in a
class: 1,155 spare outputs, 158 unused outputs of full adders (157 ``CON``
and one ``SN``) and 90 memory bits above the stored width.

5 CI
====

``.ci/run`` passed on a clean checkout of ``16a134f`` with HOME unset in 32
minutes, beside the sign-off of r30 and at a lower priority. It ran the
function checks of the 2.0 RTL with the restart bench (coverage 100% of
lines and 99.8% of branches, mutants 30 of 30 and 20 of 20), the design and
bench checks of 1.0 to 1.3, the two bad bench designs and the four gate
faults (each failing as it must), the 2.0 flow through placement with the
equivalence of its placed netlist and the early sign-off, the floorplan
check, and the bad cases that need no layout. Its first two tries stopped
because ``make ci`` did not make the 1.3 bench sources, which the 2.0 design
file names, and then because the make variable that names them was read
before it was set. A second clean checkout, of ``b53727d``, passed in 30 minutes with HOME
unset, beside the release run.

6 Not run or not checked
========================

The equivalence tool was asked to prove 2.0 against 1.3 with the gates read
as enables and answered not equivalent at the intended differences (the
eight macro clock pins and the carrier B rotator), with 16,247 points
undecided, so the locked bench carries the function. A second mutant draw
(``--seed 2``) left four survivors without a new test (design review,
section 5). The flow's repair stages read both modes' constraints again in
one session, and whether they saw ideal clocks in the function mode was not
checked. The 1.x views were not compared in this checkout, which builds
2.0 alone; run r33 did that.
