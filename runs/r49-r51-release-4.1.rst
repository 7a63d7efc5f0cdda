.. ----------------------------------------------------------------------------
.. r49-r51-release-4.1.rst : release 4.1, the register file repaired
.. ----------------------------------------------------------------------------

=============================================
r49 to r51: release 4.1, register file repair
=============================================

The design of the release is the specification, section 18, and its rules
are the interface, sections 2.4 to 4.

1 Cause of the three faults
===========================

All three sit in the register file of release 4.0 (``rtl2/zconv_regs.v``),
which 1.0 to 3.0 share in substance.

- The core side of the write crossing took no request between the end
  marker of the settings resend and tick 0 (``~configured_q | started_q``
  in ``core_open``). The host handshake waits for the core's acknowledge
  and has no other way out, so a write raised after ``sin_ready`` rose
  waited for beat 0 and for ``sout_ready``. The term is gone and with it
  ``started_q``.
- ``HOST_SEND`` moved to ``HOST_DONE`` and raised ``reg_ack`` on the
  crossing's acknowledge without looking at ``reg_req``, and the handshake
  is reset only from the third flip-flop after ``cfg_rst_n``. A request
  lowered before its acknowledge now returns the handshake to idle.
- The register file kept its last status word through a core reset,
  because the sending side is held in reset and only ``RUN`` was masked.
  The copy is now held at 0 while the register file sees the core down.

The same patterns were looked for in the other handshakes of the file. The
core side of the write crossing also raises its acknowledge for a request
withdrawn at a register-file reset, but the register file counts an
acknowledge only while its own request stands and launches nothing until
it falls, so it was left as it is (specification, section 18).

2 Working-tree layout (r49)
===========================

``make r41 THREADS=8`` on ``85fbda0`` synthesized 65,175 cells and built
the layout with the 4.0 settings in about 10 minutes, with 0 router
violations after the fifth iteration. The sign-off's layout checks alone
(``--only`` every check but lock, design, bench, coverage, mutants,
gatesim, rebuilt, faults and record, with ``--out build/signoff_41_layout``)
passed 22 checks. ``goals`` erred only because the bench had not run:

.. code-block:: text

    ERROR goals        3 of 4 items passed, 0 s
    figures: synth_cells=65175 die_area_um2=46963 ... power_mw=74.423 period_ns=0.8138 setup_slack_ns=0.022186 hold_slack_ns=0.009589

The own checks and the spare check passed on this layout, and the bad
cases failed on their targets.

3 Register port bench
=====================

The first draft of ``tests/zconv_regs_tb.sv`` (``800726d``) caught the
three faults and the 4.0 register file, and failed ``write_before_start``
on the 4.1 RTL: a write raised as ``sin_ready`` rose was acknowledged at
edge 8, against a draft bound of 5, because the end marker's transfer was
still finishing. A probe over about 10,000 accesses gave the edges below,
which the interface table now states.

=====================================================  ========
Write of a core register or flag clear                 Edges
=====================================================  ========
core in reset or clearing, seen by the register file   1
settings resend, a transfer in flight                  5 to 10
raised 0 to 34 ns after ``sin_ready`` rises            9 to 6
raised 36 ns or later after it, before tick 0          5
running                                                5 to 7
=====================================================  ========

The same draft failed its run with a change written while beat 0 waited,
at output beat 294, on the 1.3, 4.0 and 4.1 RTL alike. Probes traced it to
the bench: the change reached only a model made later (design review,
RF-2). The corrected bench (``bf731d6``) runs in 0.28 s of simulation and
also found that a request raised just after ``cfg_rst_n`` rises is taken at
the fourth edge after the rise, which the interface now gives. At 9.5 ns
of ``cfg_clk`` the ``withdrawn_write`` run fails on its own fixed delays in
ns, which put the reset after edge 4; CI and the sign-off run it at 10 ns
only.

``make fault-cases-4.1`` first stopped at its second fault, because the
expected words lost their underscores (design review, RF-1).

4 Clean-checkout sign-off (r50)
===============================

A clean checkout of ``ac0334e``, with an empty ``build/`` (a link to a
cache folder) and HOME unset, ran ``make signoff-4.1 THREADS=8
SIGNOFF_FLAGS=--record``, beside CI. The final DEF, SPEF and netlist equal
those of r49. The whole make took 93 minutes, slowed by CI beside it, the sign-off about
50 of them:

.. code-block:: text

    PASS  frozen       2 of 2 items passed, 407 s
    PASS  slack        36 of 36 items passed, 880 s
    PASS  power        4 of 4 items passed, 1553 s
    PASS  bench        16 of 16 items passed, 1864 s
    PASS  ir           2 of 2 items passed, 1919 s
    PASS  mutants      2 of 2 items passed, 2651 s
    PASS  drc          3 of 3 items passed, 2708 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       8 of 8 items passed, 266 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS zconv_41: 30 passed; not applicable: antenna, rebuilt, levels, record

Worst setup at SS is +22.2 ps (``u_lane0.sample_i[1]`` to
``u_lane0.prod_qi[20]``), worst hold at FF +9.6 ps (between two stages of
``u_chan.u_ha1.even_ring``), shift mode setup +564.0 ps. The goals read
``46963 (at most 47000)`` and ``74.423 (at most 76.4)``. Coverage is 100%
of lines and 99.8% of branches, mutants 30 of 30 and 20 of 20. Each fault
failed its run or command:

.. code-block:: text

    regs41_ack_withdrawn the command exited with 2 and printed 'reg_ack while reg_req low'
    regs41_wait_tick0 the command exited with 2 and printed 'write before tick 0 not acknowledged'
    regs41_status_kept the command exited with 2 and printed 'STATUS during a core reset'

The own checks passed: ``FLOORPLAN CHECK PASS`` (65.4% of the L core),
``SCAN SHIFT PASS`` (24 chains of 706 to 707 flops and the ``cfg_clk``
chain of 193), ``VT MIX PASS`` (8,671 cells SLVT, 11.9%), ``LEF CHECK
PASS`` with the notch and the 50 tap link pins held to 1.3, ``RESET XCHECK
PASS``, ``CLOCK REPORT PASS``, ``HOLD NET REPORT PASS`` (closest budget
+103.6 ps) and ``SPARE CHECK PASS`` (33.6 um of 54.0). The bad cases
failed on their targets, the boundary cases on the 4.1 netlist and
placement among them, and ``make fault-cases-4.1`` failed each of the
eight faults on its run or command:

.. code-block:: text

    FAIL  clusters   54 clusters of 55 planned, 1350 spare cells missing c05
    FAIL  port skew sample             140 registers, worst +98.5 ps from the clk mean ...
    FAIL  notch_size: notch 145.616 x 127.19 from 125.28 46.17, held to 145.616 x 127.46
    FLOW FAIL: 1 pins misplaced: {sin_valid off the die}
    FLOW FAIL: 1 pins misplaced: {sout_valid in the notch}
    BENCH FAIL at 2253.700 ns: write before tick 0 not acknowledged (NCO_A = 2468ace0): no reg_ack ...
    BENCH FAIL at 1778.700 ns: reg_ack while reg_req low (address 08, write 1)
    BENCH FAIL at 2393.700 ns: STATUS during a core reset reads 0004011e with rst_n low, ...

CI (``.ci/run``, no HOME) passed on a clean checkout of ``ac0334e`` in 67
minutes, beside this run and the release run, against 31 minutes alone for
4.0. It now runs the register port bench, the eight faults of 4.1 and the
4.1 flow through placement.

5 Release run and hand-off (r51)
================================

``signoff run signoff/zconv_41.toml --release -j 6 --out
build/signoff_41_release`` on the layout of r50, in the same checkout,
took 63 minutes beside the own checks of r50 and CI:

.. code-block:: text

    PASS  coverage     3 of 3 items passed, 1680 s
    PASS  bench        16 of 16 items passed, 2120 s
    PASS  mutants      2 of 2 items passed, 3443 s
    PASS  faults       8 of 8 items passed, 276 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS zconv_41: 31 passed; not applicable: antenna, rebuilt, levels

The figures are those of r50. By the locked bench alone, coverage is
99.8% of lines and 99.3% of branches: the branch that returns an
abandoned request to idle (``rtl41/zconv_regs.v`` lines 312 and 313) is
reached only by the register port bench. Mutants are 30 of 30 and 20 of
20. The RTL proof decided 858 of 16,450 register next states, against
15,500 in r50 on the same netlist, and the rest passed 64 random runs; why
it decided fewer here was not traced.

``make handoff-4.1 THREADS=8`` built ``build/r41/handoff/`` with the
release run's report and read every view back in under 3 minutes; the
parasitics read-back classed 1,420 drivers without a load (1,155 of them
spare outputs), and its bad cases failed on their faults. The port timing
against 4.0 (``make liberty-ports-4.1``) and the power by group were not
run, because no 4.0 views were built on this machine.

6 Before and after
==================

The figures of 4.1 against those of 4.0 are below.

=====================================  ============  ============
Figure                                 4.0 (r47)     4.1 (r51) 
=====================================  ============  ============
setup slack at SS (ps)                 +32.3         +22.2
hold slack at FF (ps)                  +7.7          +9.6
power at the workload (mW)             75.887        74.423
static drop, VDD and VSS (%)           1.18, 1.53    1.38, 1.59
cells after synthesis                  64,851        65,175
placed cells                           73,662        72,839
routed wire (um)                       392,400       385,738
SLVT share (%)                         13.9          11.9
=====================================  ============  ============

The register file changed by a few gates, yet the synthesis gave 324 more
cells, and the new placement took a different course through the same
flow, so the slack moved by some 10 ps either way. This was not traced
further.
