.. ----------------------------------------------------------------------------
.. r41-r48-release-4.0.rst : release 4.0, its analysis, sign-off and hand-off
.. ----------------------------------------------------------------------------

==============================================
r41 to r48: release 4.0 in a smaller L
==============================================

The design of the release is the specification, section 17.

1 Area of the routed 2.0 layout (r41)
=====================================

``make area-report`` read the routed 2.0 layout built from ``c1dd4d3``,
whose views are those of the 2.0 hand-off (section 5 below), with the
global route's guides and each cell's setup slack at SS. It gave the cell
area by group of the specification, section 17.1, 54.5% of the L core, and
every region of the placement at 43 to 49% density. The routed signal wire
used 3 to 12% of the tracks on each layer (24% on M2 and 20% on M6 with the
supply straps and rails). Its bad case, a DEF with a latch that no group
holds, failed as it must:

.. code-block:: text

    FAIL  build/area_report/latch/final.def: cell master DHLx1_ASAP7_75t_R of u_regs.hold_latch cannot be classed

The estimate for a smaller box keeps each region's cells in it. For the
chosen outline it put the inside corner at 128% and the bank row at 110%,
which the trial of r43 did not bear out (design review, AF-3).

2 Release 3.0 rebuilt for its hand-off sums (r42)
=================================================

The hand-off folder of r38 was not kept, so the 3.0 layout was built again
from a tree whose layout inputs are those of ``bca17c9`` (``make r3 r3-views
THREADS=4``), and ``signoff run signoff/zconv_3.toml --release`` gave
SIGNOFF PASS with 31 checks and the figures of r38: setup +11.3 ps, hold
+9.4 ps, 82.498 mW. ``make handoff-3.0`` read back every view, and the
read-back's bad cases, now with the 3.0 clocks, failed on their faults
alone (before the change, each constraint case also failed with ``FAIL
clock clk period 739.799988 ps, constraints/zconv_func.sdc gives 813.8``).
The sums of that hand-off are the 3.0 lines of
``tests/fixtures/release_views.sha256``. The same tree placed 3.0 again
with the new ``scan_ends_at_pins`` code and the setting off, and the
placement was byte for byte that built before the code.

The cause of the ``scan_in[23]`` setup change of 3.0 is given in the
integration notes, section 12.7. With the branch order kept, a trial
placement of 3.0 with the chain ends taken at the pins cut the scan wiring
from 47,788 to 42,208 um.

3 Trial of the 4.0 outline (r43)
================================

The outline of ``ad8a2a9`` (arm 125.28 um, leg 45.90 um, box 270.896 x
173.36 um) was placed and routed globally on eight threads (``make
r4-groute``), with the 1.3 pins moved by ``make pins-4.0``. The floorplan
gave 62.4% over the L. The placement put every region at 59 to 61%
density, with the same cells as 2.0 within 0.4%:

.. code-block:: text

    region           free_um2  cells_um2  density  own_registers
    inside_corner        1057        644    60.9%        101/163
    west_strip           4421       2628    59.4%      3977/5599
    north_strip           697        405    58.1%        293/501
    bank_row             2640       1563    59.2%       1410/1770
    mac_field            5288       3151    59.6%       2031/6893
    lower_leg            5416       3206    59.2%       4781/7151

The trial against the same stages of 2.0 (r30, rebuilt from ``c1dd4d3``):

=====================================  =============  =============
Figure                                 2.0            4.0 trial
=====================================  =============  =============
setup at placement (ps)                +24.7          +25.2
hold buffers added at global route     844            532
setup, hold at global route (ps)       +15.8, +10.0   +13.5, +10.0
global route overflow                  0              0
global route wire (um)                 515,911        545,146
global route use of the tracks         15.0%          20.2%
design area at global route (um2)      18,284         18,124
=====================================  =============  =============

With no overflow and timing near closure, the outline went to detailed
routing unchanged.

4 First 4.0 layout (r44)
========================

``make signoff-4.0 THREADS=8`` in the working tree (``0050d33`` with the
boundary cases of ``bf9a91a``) routed the trial's placement with no
marker and gave 30 passed checks, with ``record`` failing only because
``runs/signoff.csv`` had no 4.0 row yet. Setup was +7.6 ps at SS, on the
``tap_valid`` budget path to ``u_seq.link_coef[18]`` through five hold
buffers; hold +9.4 ps at FF; 75.307 mW; drop 1.11% on VDD and 1.55% on
VSS; 65.5% of the L core. Every own check, the spare check and the 4.0
boundary cases passed, and each bad case failed on its target.

In the same tree the 2.0 layout was built again after the floorplan
changes of ``1096fd3``: its floorplan DEF was that built before them, and
its SPEF, netlist, abstract, Liberty views and constraints were 11 of 11
equal to the 2.0 hand-off sums.

5 Chain ends at their pins (r45)
================================

After ``c403f86`` set ``scan_ends_at_pins`` for 4.0, the placement log
gave:

.. code-block:: text

    scan links: 365 across clock branches, 47107 um between units
    scan links with ends at pins: 365 across clock branches, 44207 um between units
    scan chain ends: first flop at most 137.2 um from its scan input, last 153.4 um from its scan output

The flow's last figures moved from +3.4 to +25.9 ps of setup at SS, with
hold +10.1 ps at FF.

6 Clean-checkout sign-off (r46)
===============================

A clean checkout of ``8363865``, with an empty ``build/`` (a link to a
cache folder) and HOME unset, ran ``make signoff-4.0 THREADS=8
SIGNOFF_FLAGS=--record``. The build from synthesis (64,851 cells) to the
views took about 12 minutes, the sign-off 27 minutes, the own checks and
cases about 12:

.. code-block:: text

    PASS  frozen       2 of 2 items passed, 163 s
    PASS  slack        36 of 36 items passed, 392 s
    PASS  bench        16 of 16 items passed, 1012 s
    PASS  power        4 of 4 items passed, 1202 s
    PASS  ir           2 of 2 items passed, 1363 s
    PASS  mutants      2 of 2 items passed, 1459 s
    PASS  drc          3 of 3 items passed, 1549 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       5 of 5 items passed, 158 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS zconv_4: 30 passed; not applicable: antenna, rebuilt, levels, record

Worst setup at SS is +32.3 ps (``u_synth.u_mix.zq_q[0]`` to
``real_part[30]``), worst hold at FF +7.7 ps (``scan_in[18]`` to the first
flop of chain 18), the shift mode +572.5 ps setup. The goals read
``46963 (at most 47000)`` and ``75.887 (at most 76.4)``. The frozen check
found no change of ports or pin order against the 1.3 pins. The final DEF
equals that of r45 in the working tree, line for line but the header.

The own checks passed: ``FLOORPLAN CHECK PASS`` (65.7% of the L core,
pins north 79, west 66, scan 49, east 66, notch 25 + 25), scan shift
(24 chains), ``VT MIX PASS`` (10,249 of 73,662 cells SLVT, 13.9%),
``LEF CHECK PASS`` with the notch and the 50 tap link pins held to 1.3,
``RESET XCHECK PASS``, ``CLOCK REPORT PASS``, ``HOLD NET REPORT PASS``
(closest budget +128.6 ps) and ``SPARE CHECK PASS`` (31.0 um of 54.0).
The bad cases failed on their targets:

.. code-block:: text

    FAIL  clusters   54 clusters of 55 planned, 1350 spare cells missing c05
    FAIL  port skew sample             140 registers, worst +111.8 ps from the clk mean ...
    FAIL  budget                         hold copy to the farthest clock gate: 1121 ps over 0 um ...
    FAIL  notch_size: notch 145.616 x 127.19 from 125.28 46.17, held to 145.616 x 127.46
    FLOW FAIL: 1 pins misplaced: {sin_valid off the die}
    FLOW FAIL: 1 pins misplaced: {sout_valid in the notch}
      fail pin_order: 4 changes: sout_data[0] (was right edge after sout_data[2], ...
    FAIL  outline            die 291.20 x 182.00 um, box 270.90 x 173.36 um

CI (``.ci/run``, no HOME) passed on a clean checkout of ``8363865`` in
31 minutes, beside this run.

7 Release run and hand-off (r47)
================================

``signoff run signoff/zconv_4.toml --release -j 8 --out
build/signoff_4_release`` on the layout of r46, in the same checkout, ran
in 24 minutes:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 224 s
    PASS  bench        16 of 16 items passed, 587 s
    PASS  ir           2 of 2 items passed, 1010 s
    PASS  drc          3 of 3 items passed, 1289 s
    PASS  mutants      2 of 2 items passed, 1296 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       5 of 5 items passed, 143 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS zconv_4: 31 passed; not applicable: antenna, rebuilt, levels

The figures are those of r46: setup +32.3 ps at SS, hold +7.7 ps at FF,
power 75.887 mW, clock skew 24.9 ps, port skew 15.7 ps, mean clock arrival
297.1 ps at SS, static drop 1.18% on VDD and 1.53% on VSS, mutants 30 of
30 and 20 of 20 and lines 100% and branches 99.5% by the locked bench
alone. Nothing stands in ``signoff/pending``, so the release run had no
open row to fail on (design review, AR-4).

``make power-groups POWER_DIR=build/signoff_4_release/power`` split the
power as the integration notes, section 13.5, give it. ``make
liberty-ports-4.0``, with the 2.0 views built in the working tree and equal
to the 2.0 hand-off sums, gave the port timing of section 13.4 and passed.

``make handoff-4.0 THREADS=8`` wrote ``build/r4/handoff/`` (16 files) and
read every view back with every session passing: the abstract and the
constraints of both modes at SS and FF, with the 4.0 box, and the
parasitics with 1,401 drivers without a load, each in a class (1,155 spare
outputs, 156 unused second outputs, 90 memory bits above the stored
width). Its bad cases failed on their faults alone:

.. code-block:: text

    FAIL  sdc readback_unknown_port.sdc [WARNING STA-0366] port 'sin_parity' not found.
    FAIL  driving cell             zconv_func_SS.sdc names asap7sc7p5t_INVBUF_RVT_SS_nldm_211120, not loaded at FF
    FAIL  scan arcs                1 of 49 scan port bits without an arc: scan_en

``make doc-picture-4.0`` drew ``doc/zconv_4_routed.png`` and
``doc/zconv_4_placed.png`` from this layout. A first pair was drawn from a
working-tree folder that a make with ``RESULTS=build/r4`` and none of the
4.0 variables had filled with a 1.0 layout, and was replaced
(``ccd59d7``). Such a make rebuilds a release's folder with the settings
of 1.0; the named targets (``make r4``, ``make doc-picture-4.0``) set them.

8 Earlier releases beside 4.0 (r48)
===================================

Once 4.0 stood in main, a clean checkout of ``816baaa`` with HOME unset ran
``make signoff-3.0 THREADS=8 SIGNOFF_FLAGS=--record``, then ``make
release-views THREADS=8``, then ``make r4 THREADS=8``, in about 62 minutes:

.. code-block:: text

    SIGNOFF PASS zconv_3: 30 passed; not applicable: antenna, rebuilt, levels, record
    figures: ... synth_cells=63147 ... power_mw=82.498 period_ns=0.7398 setup_slack_ns=0.011328 hold_slack_ns=0.009425 ...
    RELEASE VIEWS PASS: 54 of 54 equal

The 3.0 figures are those of r36: setup +11.3 ps, hold +9.4 ps, 82.498 mW,
63,147 cells, and the static drop 1.51% on VDD and 1.65% on VSS on the
shared bump file, which 4.0 left unchanged (design review, AR-3).
``--record`` left ``runs/signoff.csv`` unchanged. Every own check of 3.0
and the spare check passed, and its bad cases failed. The views of 1.0 to
3.0, 54 files with the 3.0 GDS, SPEF, netlist, abstract, Liberty views and
constraints, equal their hand-off sums.

The 4.0 layout built at ``816baaa``, after the comments of ``5cda095``
changed the content stamps of ``flow/zconv/setup_4.tcl``, has the final DEF
(but its header), SPEF, netlist and abstract of r46 byte for byte.

CI (``.ci/run``, no HOME) passed on a clean checkout of ``bae8a95`` in
31 minutes, beside this run.
