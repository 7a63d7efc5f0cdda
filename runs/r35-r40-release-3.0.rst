.. ----------------------------------------------------------------------------
.. r35-r40-release-3.0.rst : release 3.0 flow, sign-off, release run and the
.. builds of the earlier releases beside it
.. ----------------------------------------------------------------------------

==============================================
r35 to r40: release 3.0 at 1.35168 GHz
==============================================

The design of the speed grade is the specification, section 16; the
analysis that planned it is run r34.

1 Flow runs in the working tree (r35)
=====================================

``make r3`` laid out ``rtl2/`` with the 3.0 constraints, high synthesis
effort and ``flow/zconv/setup_3.tcl`` on eight threads, in a build folder
of the working tree.

* First run: the clock stage stopped, since the tree builder left the
  mixer's phase clock gate ``u_chan.u_gate_phase`` beside a macro with no
  place within 21.6 um clear of the spares (design review, section 10,
  SF-4). The clear-place search now widens in steps of eight rows.
* Second run, first try: the clock stage stopped on its constraint check,
  since the function constraints, read once without a mode before the
  tree, were dropped when the mode was made (STA-3451, SF-3). The clock
  stage now reads them into the function mode before the tree.
* Second run: placement +24.2 ps (ideal clocks); clock stage +11.6 ps setup
  at SS and +10.0 ps hold, with 2,660 hold buffers at the tree against 3,530
  in the 2.0 flow; global route +10.0 ps with no overflow; detailed route in
  37 s with no marker; the ECO stage read +7.6 ps on extracted parasitics,
  changed 29 cells and ended at +7.6 ps setup and +10.1 ps hold. Every
  repair stage printed its clocks as propagated (ideal at placement), per
  mode and corner (SF-2).
* While that run went on, a make of the 2.0 targets with the 3.0 folder
  synthesized the 3.0 netlist again with the 2.0 options. The netlist was
  made again with the 3.0 options; placement came out identical, so the
  clock, route stages were kept and only the ECO and final stages ran again.
  The clean checkout of r36 repeats the whole build.

The hold buffer report (``make hold-buffers``) of the final DEFs:

=======================  =========  ========  =========  =========
Layout                   all        SI pins   links      buffers on
                                              across     links across
=======================  =========  ========  =========  =========
1.3 (r26)                2,613      1,354     610        --
2.0 (r30)                4,438      2,631     3,611      2,120
3.0 (r35)                3,255      952       350        183
=======================  =========  ========  =========  =========

Within a branch, 2.0 has 12,808 links with 529 buffers and 3.0 16,069 with
767. Ordering by branch lengthens the scan wiring from 30,588 to 47,788 um.

A quick sign-off of the r35 layout (``--only`` slack, clocks, electrical,
power, goals, sdc and constrained) gave the figures that the clean checkout
then repeated (section 2). The own checks of 3.0 (``make r3-checks``) passed.

2 Clean-checkout sign-off (r36)
===============================

A clean checkout of ``bca17c9``, with an empty ``build/`` (a link to a
cache folder) and HOME unset, ran ``make signoff-3.0 THREADS=8
SIGNOFF_FLAGS=--record``. The build from synthesis (63,147 cells) to the
views took about 20 minutes, the sign-off 24 minutes:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 90 s
    PASS  slack        36 of 36 items passed, 357 s
    PASS  power        4 of 4 items passed, 835 s
    PASS  clocks       16 of 16 items passed, 985 s
    PASS  bench        16 of 16 items passed, 1029 s
    PASS  mutants      2 of 2 items passed, 1307 s
    PASS  drc          3 of 3 items passed, 1334 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 105 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS zconv_3: 30 passed; not applicable: antenna, rebuilt, levels, record

Worst setup at SS is +11.3 ps (``tap_valid`` to ``u_seq.link_coef[17]``),
worst hold at FF +9.4 ps (a scan link in ``u_synth.u_ha0``), the shift mode
+496.4 ps setup. Power on the workload at TT is 82.498 mW against the goal
of 88.7 mW. Port skew of ``clk`` at SS is 9.9 ps of 37.0 allowed in the
function mode. The frozen check found no change of ports, pins, pin order
or outline against the 1.3 pins. The RTL proof leaves 959 of 50,281 compare
points to random cycles (965 in r30). The faults are the register write
bench's mutant 104 and the four clock gate faults of 2.0.

The own checks, then the spare check and its bad cases, all passed:
``FLOORPLAN CHECK PASS``, scan shift, ``VT MIX PASS: SLVT within 32%``
(12,101 of 72,198 cells, 16.8%), ``LEF CHECK PASS``, ``RESET XCHECK PASS``,
``CLOCK REPORT PASS``, ``HOLD NET REPORT PASS`` and ``SPARE CHECK PASS``
(greatest distance 33.2 um of 54.0), with both spare bad cases failing as
they must.

3 Release run and hand-off (r38)
================================

``signoff run signoff/zconv_3.toml --release -j 8 --out
build/signoff_3_release`` on the layout of r36, in the same checkout, ran
in 27 minutes beside CI:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 455 s
    PASS  bench        16 of 16 items passed, 609 s
    PASS  ir           2 of 2 items passed, 1323 s
    PASS  mutants      2 of 2 items passed, 1608 s
    PASS  drc          3 of 3 items passed, 1628 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 113 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS zconv_3: 31 passed; not applicable: antenna, rebuilt, levels

The figures are those of r36: setup +11.3 ps at SS, hold +9.4 ps at FF,
power 82.498 mW, clock skew 24.9 ps, port skew 14.9 ps, static drop 1.51%
on VDD and 1.65% on VSS, mutants 30 of 30 and 20 of 20 by the locked bench
alone, lines 100% and branches 99.5% by the locked bench alone.

``make power-groups POWER_DIR=build/signoff_3_release/power`` split the
power as the integration notes, section 12.4, give it: flip-flops 29.45 mW,
clock tree 9.28, clock gates 0.16, macros 11.24, macro allowance 14.00,
combinational 18.36 mW, leakage 0.93 mW.

``make handoff-3.0 THREADS=4`` first failed its read-back: the function
constraints at SS and FF were judged against the clock of the 1.0 to 2.0
constraints (``period 739.799988 ps, constraints/zconv_func.sdc gives
813.8``), so the read-back was right to fail and its clock source was
wrong for 3.0. After ``b227154`` each mode's clocks come from the release's
own constraints, and the hand-off of ``build/r3/handoff/`` (16 files) read
back with every session passing: the abstract and the constraints of both
modes at SS and FF, and the parasitics with 1,495 drivers without a load,
1,155 of them spare cell outputs, each in a class. Its bad cases failed as
they must. The abstract's sum (``baac6737...``) is that of 1.3 and 2.0.

``make liberty-ports-3.0 BEFORE_VIEWS_3=<the 2.0 views of r40>`` gave the
port timing of the integration notes, section 12.3, and passed.
``make doc-picture-3.0`` drew ``doc/zconv_3_routed.png`` with the 12,101
SLVT cells of the r36 layout marked.

4 Views of the earlier releases (r37)
=====================================

A clean checkout of ``7e09517`` with HOME unset ran ``make release-views
THREADS=8``: the 1.0 to 1.2 and 2.0 views (30 files) were equal to their
hand-off sums in 26 minutes. With the fixture extended to 42 files
(``71b7038``), the 1.3 build added its GDS, SPEF, netlist, abstract,
Liberty views and constraints, and all 42 were equal. The commits after
``7e09517`` change no flow, constraint or RTL file of those releases (the
equivalence script takes new options only from the environment).

5 Second mutant draw with the register write bench (r39)
========================================================

In the working tree at ``3e492a3``, ``signoff run signoff/zconv_3.toml
--only mutants --seed 2 -j 6`` drew the second 2.0 draw again, now with the
register write bench as an extra bench of 3.0 (261 s):

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 261 s
    all      28 of 30 caught (0 others proved equivalent)
    control  19 of 20 caught (1 others proved equivalent)
    104,control,caught,"zconv_mutant_tb.test=resend_taps,seed=1",rtl2/zconv_regs.v:227: u_regs.resend_step inverted

Mutant 104 is caught by the new bench. Mutants 5, 18 and 90 still survive
the draw, since no output shows them and the sign-off's own proof does not
decide them; ``make mutant-equiv-2.0`` proves each equal to the RTL in its
proof context and finds each bad copy different (run in the working tree
and in CI). The locked bench alone catches 93.3% and 90.0% of this draw.

6 Release 2.0 from a checkout that holds 3.0 (r40)
==================================================

Once the 3.0 flow and sign-off configuration stood in main, a clean
checkout of ``bca17c9`` with HOME unset ran ``make signoff-2.0 THREADS=8
SIGNOFF_FLAGS=--record`` (about 30 minutes, after the release run of
section 3). It synthesized ``rtl2/`` to 64,851 cells and gave
``SIGNOFF PASS zconv_2: 30 passed``, with the figures of r30: setup
+27.3 ps (0.027344 ns), hold +9.5 ps (0.009539 ns), power 75.691 mW,
wire 369,950 um; ``--record`` left ``runs/signoff.csv`` unchanged. Every
own check and the spare check passed. Its GDS, SPEF, netlist, abstract,
Liberty views and constraints, checked against the 2.0 hand-off sums of
``tests/fixtures/release_views.sha256`` by ``checks/release_views.py``,
were 12 of 12 equal, so the 2.0 layout is that of r30.
