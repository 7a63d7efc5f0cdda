.. ----------------------------------------------------------------------------
.. r22-reroute-trace.rst : setup change of release 1.2, traced net by net
.. ----------------------------------------------------------------------------

==================================================
r22: setup change of release 1.2
==================================================

Release 1.2 adds 1,375 spare and tie cells to the 1.1 layout in free sites
and routes the 220 tie nets incrementally. The router also rerouted 112
released nets, all of them over or beside the new cells, and setup at SS
fell from +21.0 to +19.6 ps (runs r18 and r20). ``make reroute-report``
compares the 1.1 final layout (r18) with the 1.2 final layout (r20) net by
net and times both, one OpenROAD session for each layout, corner and mode.
It was run twice in this run, on the layouts' own parasitics
(``PARASITICS=layout``) and on parasitics extracted as the sign-off
extracts them (``PARASITICS=signoff``). The second gives the sign-off's
figures to 0.01 ps, so the figures below are from it unless noted.

1 Setup change of release 1.2
=============================

The worst setup path of 1.1 runs from ``u_chan.u_ha1.coefficient[5]`` to
``u_chan.u_ha1.product_q[30]`` at +20.98 ps, and the spares leave it alone.
The tap link path from ``tap_valid`` to ``u_seq.link_coef[16]`` had +22.55
ps in 1.1 and lost 2.91 ps, so it became the worst path of 1.2 at +19.64
ps. Of the 2.91 ps, 1.82 ps comes from the port budget. The input delay of
``tap_valid`` counts from the clock arrival at the register nearest the
mean ``clk`` arrival at SS, and that register changed from
``u_regs.active_nco_b_q[6]`` to ``u_synth.u_ha1.ahead[5][98]``. The mean
moved by about 0.01 ps, but the late arrival at the two registers differs
by 1.81 ps. The other 1.13 ps comes from the one rerouted net on the path,
``net3749``, whose M2 track over cluster c17 the tie net
``spare_c17_tie0_0_out`` took. The router bridged it over the cluster on M3
and M4, with four vias more, and its capacitance rose from 7.88 to 8.02 fF.
Its driver and its slower edge cost 1.13 ps over the stages that follow.
Hold at FF did not change.

The table gives the figures of both layouts in the sign-off's extraction.

============================================  =========================  =========================
Figure                                        1.1 final layout (r18)     1.2 final layout (r20)
============================================  =========================  =========================
worst setup slack at SS (func), ps            +20.98                     +19.64
its path                                      ``coefficient[5]`` to      ``tap_valid`` to
                                              ``product_q[30]``          ``link_coef[16]``
``u_chan.u_ha1`` to ``product_q[30]``, ps     +20.98                     +20.98
``tap_valid`` to ``link_coef[16]``, ps        +22.55                     +19.64
register of the ``clk`` port budgets          ``active_nco_b_q[6]``      ``ahead[5][98]``
its late clock arrival at SS, ps              326.22                     328.04
``tap_valid`` arrival, ps                     611.22                     613.04
``net3749`` length, vias, capacitance         52.14 um, 125, 7.88 fF     52.15 um, 129, 8.02 fF
path delay from ``tap_valid``, ps             422.47                     423.60
worst hold slack at FF, both modes, ps        +9.31                      +9.31
released nets rerouted                        -                          112, besides 220 tie nets
============================================  =========================  =========================

On the layouts' own parasitics the same path goes from +13.47 to +11.98 ps
(-1.48 ps). It is the worst path of both layouts there, the register of the
port budgets changes too, and the port's arrival moves by 0.07 ps only, so
nearly all of that loss is the rerouted ``net3749``. The sign-off's
extraction sets its own cut resistances and takes the first model of the
rules, and the flow's gives slacks about 7.5 ps lower.

2 Rerouted released nets
========================

The frozen check of r20 counted 332 nets rerouted. The report finds the
same 332 in the final DEFs: the 220 tie nets, which are new, and 112
released nets whose wiring differs. No released net changed its pins, and
no released cell moved. In 105 of the 112 the changed wiring lies over a
spare or tie cell, and in the rest within 0.12 um of one. They are spread
over 38 of the 55 clusters, with ten at most (c34). The router's own log of
r20 shows the conflicts that it repaired, all but one of them on M2:

.. code-block:: text

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 178 violations.
    Metal Spacing      116      0
    NS Metal            38      0
    Short               23      0

The report takes the cause from the shapes that each net lost, in the order
of the table. The tie nets leave the tie cell on M1, come up to M2 and run
along the spare cells' rows to their inputs, which lie under the M2 tracks
that released nets used to cross the cluster.

================  =====  ======================================================================
Cause             Nets   What the geometry shows
================  =====  ======================================================================
tie-track         21     a tie net's wire or via lies on the net's old track (M2, once M3)
tie-adjacent      54     a tie net's wire or via lies within one track pitch of the old wire
over-pin          25     the old M2 wire or via lay over an M1 pin of a new cell
own-access        7      the net's own M1 to M2 via moved, 0.03 to 0.15 um from a new cell
repair            5      no conflict in the shapes; ripped up while the router repaired nearby
================  =====  ======================================================================

The usual repair replaces a straight M2 run over the cluster by a bridge on
M3 or M4, or moves it to another M2 track with two short M3 jogs. The
lengths changed by -0.59 to +0.36 um, the via counts by -2 to +6 and the
capacitance by -0.04 to +0.28 fF (layouts' own extraction). The table lists
the nets of the least setup slack and those with the largest losses.
Slacks are those of the worst path through the net.

===========================  =============  =========  ===========  ===========================  =================  =================
Net                          Length, um     Vias       C, fF        Cause, nearest new cell      Setup SS, ps       Hold FF, ps
===========================  =============  =========  ===========  ===========================  =================  =================
``net3749``                  52.14 > 52.15  125 > 129  7.88 > 8.02  tie-track, spare_c17_flop_1  +22.55 > +19.64    +82.95 > +83.36
``_025645_``                 6.57 > 6.57    18 > 20    0.95 > 1.01  tie-adjacent, c17_flop_0     +35.09 > +34.82    +37.41 > +37.47
``_035926_``                 5.71 > 5.71    6 > 6      0.83 > 0.83  repair, c09_xor2_0           +35.06 > +35.00    +122.58 > +122.59
``_033234_``                 3.31 > 3.31    5 > 7      0.48 > 0.50  tie-adjacent, c48_and2_2     +47.80 > +47.63    +127.82 > +127.89
``_073529_``                 2.93 > 2.97    10 > 12    0.37 > 0.47  tie-adjacent, c15_flop_0     +50.55 > +48.84    +58.89 > +59.41
``net4614``                  42.38 > 42.70  90 > 96    6.36 > 6.50  tie-adjacent, c17_flop_1     +67.66 > +64.32    +67.29 > +67.99
``_054176_``                 2.07 > 2.36    4 > 6      0.32 > 0.45  over-pin, c14_flop_0         +143.75 > +141.80  +89.35 > +89.95
``_000465_``                 3.67 > 3.71    11 > 15    0.46 > 0.63  tie-adjacent, c22_flop_0     +416.98 > +414.86  +16.85 > +17.26
``net4922``                  52.73 > 52.73  73 > 75    7.46 > 7.47  tie-adjacent, c32_buf2_0     +363.33 > +363.04  +110.15 > +110.04
``clknet_leaf_9__017074_``   29.90 > 29.97  71 > 73    4.30 > 4.45  tie-track, c52_flop_0        clock net          clock net
``clknet_leaf_89__017075_``  46.97 > 47.02  133 > 134  6.15 > 6.30  over-pin, c18_flop_1         clock net          clock net
===========================  =============  =========  ===========  ===========================  =================  =================

Two clock leaves are among the 112. The endpoints that they reach lost
1.20 and 0.51 ps of setup slack at most and 0.38 and 0.19 ps of hold
slack. Five nets of the ``scan_en`` tree (``net168``, ``net208``,
``net211``, ``net428``, ``net54``) are timed in shift mode only. The whole list, with the slack of
every mode, is written to ``rerouted_nets.tsv`` in the report's folder.

3 Worst setup path
==================

The table gives the stages of the path from ``tap_valid`` to
``u_seq.link_coef[16]`` at SS in function mode. Cell rows give the cell's
delay and wire rows the net's delay to the next pin. Only ``net3749`` was
rerouted. ``_039100_`` was not, but it gained 0.11 fF of coupling to
``spare_c17_tie0_0_out``.

========================================  ======================  ========  ========  ======
Stage                                     Cell or net             1.1, ps   1.2, ps   Change
========================================  ======================  ========  ========  ======
``tap_valid``, input delay and clock      port                    611.217   613.036   +1.819
``input4154``                             ``BUFx4_ASAP7_75t_R``   41.631    41.632    0.000
``_083615_``                              ``AND2x2_ASAP7_75t_R``  37.116    37.116    0.000
``_083616_``                              ``INVx1_ASAP7_75t_SL``  41.539    41.539    0.000
``rebuffer1836``                          ``INVx1_ASAP7_75t_SL``  31.375    31.375    0.000
``rebuffer3749``, driver of ``net3749``   ``BUFx4_ASAP7_75t_R``   84.330    84.506    +0.176
``net3749`` to ``_096348_/B2``, rerouted  wire                    3.518     3.547     +0.029
``_096348_``                              ``AO32x1_ASAP7_75t_R``  65.561    66.210    +0.649
``_039100_``                              wire                    0.078     0.084     +0.006
``hold6755``                              ``BUFx4_ASAP7_75t_R``   42.138    42.389    +0.251
``hold6756``                              ``BUFx4_ASAP7_75t_R``   41.058    41.063    +0.006
``hold8234``                              ``BUFx2_ASAP7_75t_R``   30.241    30.254    +0.013
other wires (eight nets)                  wire                    3.884     3.884     0.000
data arrival                                                      1033.686  1036.635  +2.949
capture clock latency                                             281.789   281.815   +0.026
setup time                                                        14.852    14.842    -0.009
slack                                                             +22.551   +19.638   -2.913
========================================  ======================  ========  ========  ======

The slew at ``_096348_/B2`` rose from 69.99 to 70.39 ps and at its output
from 19.49 to 20.16 ps. The AO32 and the first hold buffer carry most of
the loss for that reason, not for their own wires. In the layouts' own
extraction the stages change by +0.347, +0.055, +0.757, +0.004 and +0.266
ps, and the port by +0.073 ps.

4 Margin for a metal-only change
================================

The report takes, for each rerouted released net, the worst path through
it in both layouts and the slack of every endpoint that the net reaches (a
clock net reaches the data pins of its registers and their fan-out), in
both modes. The table gives the largest loss in each extraction, and that
at endpoints that no rerouted net reaches.

====================================  ========================  ===================  =================  ===============
Largest slack loss, ps                Setup SS, sign-off        Setup SS, layout     Hold FF, sign-off  Hold FF, layout
====================================  ========================  ===================  =================  ===============
worst path through a rerouted net     3.34 (``net4614``)        2.82 (``_000465_``)  0.11               0.69
endpoint that a rerouted net reaches  2.91 (``link_coef[16]``)  2.21                 0.38               0.86
endpoints that none reaches           2.00                      1.74                 0.29               0.56
====================================  ========================  ===================  =================  ===============

The largest setup loss, 3.34 ps on the path from ``tap_valid`` through
``net4614``, holds the 1.82 ps of the port budget. On a path between
registers the largest is 2.82 ps, through ``_000465_``, which a weak flop
output (``SDFHx1`` ``QN``) drives. The 0.17 to 0.26 fF more made its
clock-to-output 1.0 to 1.5 ps slower. The largest hold loss, 0.86 ps, is
a shift-mode ``scan_en`` path to a register of the rerouted leaf
``clknet_leaf_9__017074_``, in the layouts' own extraction. Endpoints that no rerouted net reaches lost up to
2.00 ps (``u_regs.miss_q``), so the change reaches beyond the rerouted
nets, through the port budgets and coupling to the new wires as on
``_039100_``. The margin covers these losses as well.

The margin is the largest loss seen in either extraction, rounded up to
0.5 ps:

* setup at SS: 3.5 ps (3.34 ps seen),
* hold at FF: 1.0 ps (0.86 ps seen).

A later metal-only change keeps its routing off the released nets whose
worst setup slack at SS is below 3.5 ps or whose worst hold slack at FF is
below 1.0 ps, and takes no tap from them. In the 1.2 layout no path is
that close, since its worst slacks are +19.6 and +9.3 ps. Both figures come
from this one change, whose new wires are short tie nets. A change that
adds longer wires, or wires on M4 and above, can displace more, so its
report is to be read against this margin and not assumed from it.

5 The report
============

``make reroute-report`` takes the two layouts as ``BEFORE`` and ``AFTER``
(by default ``build/eco1`` and ``build/eco2``), reads each final DEF, lists
the rerouted released nets with their geometry and cause, runs the eight
timing sessions four at a time on one thread each, and prints the tables
above with the worst paths stage by stage. It ends with ``REROUTE REPORT
PASS`` and exits 0 when every input and every section was read. An
unreadable DEF, a missing folder or parasitics file, a session that fails
or ends without its last line, and a path missing from either layout make
it exit 1. In this run the two reports were made on the ``eco1`` and
``eco2`` folders that r20's clean checkout built:

.. code-block:: text

    make reroute-report BEFORE=<r20 build>/eco1 AFTER=<r20 build>/eco2 THREADS=4                     746 s
    make reroute-report BEFORE=<r20 build>/eco1 AFTER=<r20 build>/eco2 THREADS=4 PARASITICS=signoff  980 s

The sign-off extraction of the 1.2 DEF equals the sign-off's own
``SS.spef`` of r21 but for its header, and the session on it gives the
sign-off's worst setup slack, 19.6376 ps, with the same register for the
port budgets. ``make reroute-report-case`` runs the report on a DEF cut
inside its nets and on a missing layout folder, and both fail:

.. code-block:: text

    FAIL  inputs       cannot read a layout: tests/cases/reroute_cut_nets.def: no NETS section
    REROUTE REPORT FAIL: an input cannot be read
    FAIL  inputs       cannot read a layout: after: no layout folder build/no_layout
    REROUTE REPORT FAIL: an input cannot be read

The first complete run of the sessions crashed in all eight (signal 11)
after the launch clock arrival was read in the middle of the path listing.
The timer frees the path ends that it had found when an arrival is asked
for, so the sessions now read those arrivals after the last path.

6 Not run
=========

The cause of each reroute is read from the shapes, not from the router,
which does not log why it rips up a net. The five ``repair`` nets show no
conflict of their own. The margin rests on one change. The sessions time
the sign-off's corners and modes but not TT, and the report does not judge
its figures, so it cannot fail on a loss. The 1.1 layout used is the one
that r20 rebuilt, whose SPEF and netlist equal those handed off in r18.
