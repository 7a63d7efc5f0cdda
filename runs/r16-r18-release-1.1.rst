.. ----------------------------------------------------------------------------
.. r16-r18-release-1.1.rst : release 1.1 ECO, sign-off and hand-off
.. ----------------------------------------------------------------------------

=====================================
r16 to r18: release 1.1 by ECO
=====================================

1 The change (r16)
==================

Release 1.1 adds the sticky flags ``STATUS.CLIP`` and ``STATUS.MISS`` and
``ID`` 0x5A43_0002 (interface, section 3). ``rtl/``, ``tb/`` and ``model/``
stay as released, and ``eco/`` holds the patches. ``flow/zconv/eco1.tcl``
makes the change on the released final database: it creates the gates and
six scan flip-flops, connects them to nets and pins found by query (register
names from the new synthesis of the patched RTL), places them at the mean of
their connections and legalizes them with every released cell locked,
stitches each flip-flop into a chain, repairs the new nets with the repair
stage's settings, routes the touched nets incrementally and refills the
rows. The final stage then writes the 1.1 database, views and abstract.

The first layouts were judged in the working tree by the sign-off's logic,
timing, layout and deck groups, by the function group with the patched
bench, and by the own checks. Four faults came out and were fixed in the
stage (design review, section 6):

================================================  ==========================================
Seen                                              Fix
================================================  ==========================================
setup of the new status copy -531 ps in the       crossing constraints read again once the
stage, a repair on it and one released register   new registers exist (EC-1, EC-5)
moved
legalization left all nets on estimates           released extraction read again (EC-2)
``electrical``: 13 ports meet logic with no       inputs read behind their port buffer
buffer                                            (EC-3)
``electrical``: new net 0.3314 ns, then 0.3211    flags by the status word, new nets
ns of slew, limit 0.32                            buffered beyond 100 um, 20% margin (EC-4)
================================================  ==========================================

On the first layout every other check passed in those runs: frozen, equiv,
rtl, structure and crossings; bench (12 runs), coverage, gatesim and
mutants (30 of 30 and 20 of 20, one mutant in the new logic,
``status_clear`` inverted, caught by ``flag_events``); the rest of timing,
layout and decks, the drop among them. On the layout of commit ``e9d4799``
electrical, slack and frozen passed. A clean checkout of ``e9d4799`` then ran ``make signoff-eco1
THREADS=8 SIGNOFF_FLAGS=--record`` with HOME unset. It rebuilt the 1.0
layout, whose SPEF, netlist and abstract equal r15's manifest byte for byte,
made the change (the same final DEF as the working tree) and gave SIGNOFF
PASS with 29 checks passed. The first own check then failed:

.. code-block:: text

    FAIL  scan_chains        16439 of 16439 flops in 24 chains, core chains 706 to 710, cfg_clk chain 193 {core chains differ by 4 flops}
    FLOORPLAN CHECK FAIL: 1 items failed

All four ``clk`` flip-flops had joined the chain of their neighbour. The
stage now puts each one after the nearest flop of a shortest core chain
(EC-7), and commit ``37baab4`` holds that.

2 Clean-checkout sign-off (r17)
===============================

``make signoff-eco1 THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone
of ``37baab4`` with an empty ``build/`` and HOME unset, from 08:52. It built
the 1.0 layout from synthesis, whose SPEF, netlist and abstract again equal
r15's manifest, then the patched copy, its synthesis and the change, and ran
the whole sign-off (3,417 s, slower than r16's 2,712 s because CI ran
beside it) and the own checks. The sign-off wrote the ``zconv_eco1`` rows of
``runs/signoff.csv``.

The change stage reported the slacks below from the router's own
extraction. Before the repair the new paths from the register port and
``sin_valid`` missed hold by up to 3.8 ps, and eight hold buffers mended
them.

==========  ==============  ==============  ===============  ==============
Scene       Setup released  Hold released   Setup 1.1        Hold 1.1
==========  ==============  ==============  ===============  ==============
func SS     +10.4           +20.1           +10.5            +20.1
func FF     +229.6          +9.9            +228.9           +10.1
shift SS    +576.9          +20.1           +575.5           +20.1
shift FF    +699.6          +9.9            +699.1           +10.1
==========  ==============  ==============  ===============  ==============

.. code-block:: text

    eco1: cells 135 inserted, 0 removed, 0 resized, 0 moved, 266 nets rerouted
    router markers: 0
    scan links: chain, after, new, moved pin
      0  u_regs.st_hold_q\[24\]$_DFFE_PP_  u_regs.clip_q$_SDFF_PP0_  u_regs.st_hold_q\[21\]$_DFFE_PP_/SI
      10  u_regs.update_frame_q\[1\]$_SDFFE_PP0P_  u_regs.miss_q$_SDFF_PP0_  u_regs.update_frame_q\[12\]$_SDFFE_PP0P_/SI
      23  u_regs.st_copy_q\[26\]$_SDFFE_PP0P_  u_regs.st_copy_q\[27\]$_SDFFE_PP0P_  u_regs.st_copy_q\[8\]$_SDFFE_PP0P_/SI

The sign-off's lines, with the frozen figures (the sign-off counts 281
rerouted nets where the stage counts 266, since it also counts nets whose
wires the router moved):

.. code-block:: text

    PASS  frozen       5 of 5 items passed, 637 s
    PASS  equiv        6 of 6 items passed, 1015 s
    PASS  bench        16 of 16 items passed, 2108 s
    PASS  mutants      2 of 2 items passed, 3094 s
    PASS  ir           2 of 2 items passed, 2316 s
    PASS  drc          3 of 3 items passed, 3417 s
    figures: cells_added=135 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=281
    SIGNOFF PASS zconv_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The main figures against those of release 1.0 are given below.

==========================================  ============  ============
Figure                                      1.0 (r14)     1.1 (r17)
==========================================  ============  ============
Setup slack, func SS (ps)                   +20.5         +21.0
Hold slack, FF, both modes (ps)             +9.3          +9.3
Setup slack, shift SS (ps)                  +593.1        +588.5
Clock skew, port skew (ps)                  22.6, 16.3    22.6, 16.3
Static drop, VDD and VSS (%)                1.81, 1.59    1.81, 1.59
Power, workload (mW)                        102.7         102.7
Placed cells                                76,983        77,118
Cell area (um2)                             12,309        12,323
Line and branch coverage                    99.6%, 99.2%  100%, 99.5%
Mutants caught                              30, 20        30, 20
==========================================  ============  ============

Every own check passed on the 1.1 layout, with the patched RTL for the
reset check (``make own-checks LAYOUT=build/eco1
DESIGN_FILE=eco/zconv_eco1.json``, which ``make signoff-eco1`` runs). The
make call ended with exit 0 after 86 minutes.

.. code-block:: text

    PASS  scan_chains        16439 of 16439 flops in 24 chains, core chains 706 to 707, cfg_clk chain 193
    FLOORPLAN CHECK PASS
    chain lengths (netlist): 707 707 706 706 707 706 706 706 706 707 707 707 707 706 707 706 706 706 706 706 706 706 706 193
    SCAN SHIFT PASS
    VT MIX PASS: SLVT within 32%
    LEF CHECK PASS: zconv is the L with the notch free, every port with its pin on its edge
    RESET XCHECK PASS: 2348 clk cycles, 1501 after the ports became ready, 282 beats in, 233 out
    CLOCK REPORT PASS
    HOLD NET REPORT PASS                         (worst setup +151.6 ps, worst hold +13.6 ps)

The function mode of that report was timed on ideal clocks. The corrected
report of run r32 gives a worst setup of +109.0 ps and a worst hold of
+13.6 ps on the 1.1 layout.

3 Release run and hand-off (r18)
================================

On the layout of r17, in the same clean checkout of ``37baab4``, the sign-off
ran again with the release bars (``signoff run signoff/zconv_eco1.toml
--release -j 8 --out build/signoff_eco1_release``, 09:59 to 10:52, beside
the own checks of r17). Nothing was pending, and the record check compared
the run with the ``zconv_eco1`` rows that r17 wrote.

.. code-block:: text

    PASS  frozen       5 of 5 items passed
    PASS  mutants      2 of 2 items passed, 2706 s
    PASS  drc          3 of 3 items passed, 3087 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=102.69 period_ns=0.8138 setup_slack_ns=0.020981 hold_slack_ns=0.009306 ...
    SIGNOFF PASS zconv_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure of its report equals that of r17. ``make handoff LAYOUT=build/eco1
HANDOFF_DIR=build/eco1/handoff SIGNOFF_REPORT=build/signoff_eco1_release/report.json``
then built the 1.1 hand-off from the same layout and read every view back,
one session for each mode and corner, and the three bad cases failed as
they must (an unknown port, the SS constraints read at FF, a function view
read as a shift view). The abstract equals that of 1.0 byte for byte, as
the pins, outline and obstructions are unchanged. The manifest:

.. code-block:: text

    file                            bytes  sha256
    zconv.gds                   123541872  4e4704418cf40bbcfaa6d2b5025ff5000e9dfca2029b4d934299ba68ce0072a5
    zconv.lef                       52127  baac673785586b58b85922231c42f52e94426e765738673a36c1d7e80da93fd4
    zconv.v                      10364213  637cc63051ea2d8a70fe7258fd45472c104deb6c89a111ebcf348d54f4e99ad0
    zconv_SS.lib                   863253  98f0e4902a261c725d7fb64bb856de7feaec16bb40c1b2d73ec0b1b816f6eb49
    zconv_shift_SS.lib             868311  7bb303b6fbce4f0c3716540aa18822e3d5752f20fdd0eab36f97a5375c6adff4
    zconv_FF.lib                   823817  c16d79e1419b4c212cf06c55e7ff654abe2320ab238535ad2ae8aeddeb828153
    zconv_shift_FF.lib             828769  43bd596797aff5b31858bda887b29e7f27c5250e2d3198118154ed56e62cbed7
    zconv_func_SS.sdc              147472  05c5bb0801d0588d88f68cd19cddf5f569714c034579526ceb02eabd55c1ac03
    zconv_func_FF.sdc              147472  e8f3a2efabe3fb21d6c90243ac7d5eab02aa6643125c3c39104ecb34abc5a9de
    zconv_shift_SS.sdc             148265  7926d56c0e92882c2f90679a7b1a89a3e85d45d44e2614e56f934dfea89c8575
    zconv_shift_FF.sdc             148265  22f9929517cd2000f9602e19a79272e2d23e79393f6a91da07b212b6307e912c
    zconv.spef                   76014418  fde5f26711fb2381cf0a671156f9dd811e2e27379b87bcf6bfe4d7a634523744
    hold_net_endpoints.rpt          28356  1f4a573439423432c6c38dff2ea0e4d9aa16e678537d0ff19450cb6f1dbc2653
    signoff_report.json             62685  3dc0e31263f1b5632cb41d0b183d2fb2c883933b5765b18fd1928fffa6f7a328
    signoff_summary.txt              2017  be5deb71402393eabb6014c4839b261eef2f26a4540a3054d63c856a6e10b864

.. code-block:: text

    READBACK abstract func SS PASS
    READBACK constraints func SS PASS
    READBACK abstract shift SS PASS
    READBACK constraints shift SS PASS
    READBACK abstract func FF PASS
    READBACK constraints func FF PASS
    READBACK abstract shift FF PASS
    READBACK constraints shift FF PASS
    READBACK parasitics PASS

4 Not checked
=============

The whole 1.0 sign-off was not run again. Its layout was rebuilt in r16 and
r17 with the SPEF, netlist and abstract equal to r15's hand-off, which is
what ``make signoff`` judges. In the same checkout, after the release run,
``signoff run signoff/zconv.toml --only slack,electrical,record`` judged that
layout with the refactored configuration:

.. code-block:: text

    PASS  electrical   13 of 13 items passed, 541 s
    PASS  slack        36 of 36 items passed, 546 s
    PASS  record       4 of 4 items passed, 0 s
    figures: period_ns=0.8138 setup_slack_ns=0.020549 hold_slack_ns=0.009306

The bench weaknesses of the design review, section 5, stand: a clear that won over a set in the same cycle would pass the
bench, and no test pins an empty slot during an output hold.
