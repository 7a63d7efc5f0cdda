.. ----------------------------------------------------------------------------
.. r13-r14-eco-and-clean-signoff.rst : ECO stage and clean-checkout sign-off
.. ----------------------------------------------------------------------------

=============================================
r13 and r14: ECO stage and clean sign-off
=============================================

1 ECO stage (r13)
=================

The flow gained a stage between routing and the final database
(``flow/zconv/eco.tcl``). It extracts the routed database, times both modes
at SS and FF, and repairs slew, capacitance, fanout, setup below
``eco_setup_margin`` (0 ps) and hold below ``eco_hold_margin`` (10 ps), the
hold margin of the clock tree stage. Only new and resized cells are
legalized, the touched nets are routed again, and the rows are filled anew.

r13 ran the flow of ``782b752`` from the floorplan to the views in the working
tree, on eight threads. The routed layout held 7.8 ps of hold at FF in both
modes, below the margin, so the stage changed the layout. It inserted 59
RVT buffers and resized 3, touched 123 nets, and routed them with no marker.
Its change list names each cell with the endpoint that called for it, for
example:

.. code-block:: text

    eco: repair for func_FF hold 7.8 ps, shift_FF hold 7.8 ps
    hold   resized   input3999   BUFx2_ASAP7_75t_R -> BUFx4_ASAP7_75t_R   endpoint u_regs.nco_a_q[19]$_SDFFE_PP0P_/D (14.3 ps)
    hold   inserted  hold8368    BUFx2_ASAP7_75t_R                        endpoint u_synth.u_hb1.ya[3]$_DFF_P_/SI (28.7 ps)
    eco: 62 cells changed (3 resized, 59 inserted)
    eco: 123 nets touched, 0 of them still had wires
    router markers: 0

The router's hold repair pads every endpoint within about 2 ps of the margin
unless it is told to take only missed endpoints. Without that option a trial
on the layout of r08 inserted 1,511 buffers for 51 endpoints below the margin,
and with it 52. The option is set in the tool folder.

The slacks of the router's own extraction before and after the stage are
given below. The stage ends 0.1 ps short of its hold margin, because it
judges new wires by estimate before they are routed.

==========  ================  ===============  ================  ===============
Scene       Setup before      Hold before      Setup after       Hold after
==========  ================  ===============  ================  ===============
func SS     +10.4             +19.1            +10.4             +20.1
func FF     +229.6            +7.8             +229.6            +9.9
shift SS    +576.9            +19.1            +576.9            +20.1
shift FF    +699.6            +7.8             +699.6            +9.9
==========  ================  ===============  ================  ===============

The stage took 41 s on eight threads in r14. When nothing is below its margins
it writes the routed database unchanged, which a trial with a 5 ps margin
showed (the DEF equal to the routed one). Its retry after DRT-1231 was not
met in any run.

2 Clean-checkout sign-off (r14)
===============================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
``782b752`` with an empty ``build/`` and HOME unset, from 02:42 to 03:48. It
built every stage from synthesis (8 minutes to the views, the same layout as
r13), ran the whole sign-off in both modes (2,694 s) and then the own checks
(12 minutes). The sign-off wrote ``runs/signoff.csv``.

.. code-block:: text

    PASS  slack        36 of 36 items passed, 815 s
    PASS  clocks       16 of 16 items passed, 2122 s
    PASS  ir           2 of 2 items passed, 2009 s
    PASS  routing      6 of 6 items passed, 2098 s
    PASS  drc          3 of 3 items passed, 2694 s
    PASS  lvs          7 of 7 items passed, 812 s
    pass  drop/VDD: 1.811 % (at most 2), 12.7 mV at u_taps_a.u_regfile (139.396, 38.448)
    pass  drop/VSS: 1.5889 % (at most 2), 11.1 mV at u_taps_b.u_regfile (159.808, 38.448)
    SIGNOFF PASS zconv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures against those of the last recorded run are given below.

==========================================  ============  ============
Figure                                      r11           r14
==========================================  ============  ============
Verdict                                     OPEN          PASS
Setup slack, func SS (ps)                   +19.1         +20.5
Hold slack, FF, both modes (ps)             +7.8          +9.3
Clock skew (ps)                             21.8          22.6
Port skew (ps)                              15.4          16.3
Static drop, VDD and VSS (%)                2.42, 2.33    1.81, 1.59
Power, workload (mW)                        102.6         102.7
Cell area (um2)                             12,305        12,309
Router violations, DRC markers              0, 0          0, 0
Line and branch coverage                    99.6%, 99.2%  99.6%, 99.2%
Mutants caught                              30, 20        30, 20
==========================================  ============  ============

Every own check passed on r14's layout. Their result lines are listed below.

.. code-block:: text

    PASS  utilization        55.0% of the L's core (target 53%, within 5 points)
    PASS  pin_sides          north 79, west 66, scan 49, east 66, notch 25 + 25; 0 misplaced
    FLOORPLAN CHECK PASS
    chain lengths (netlist): 706 707 706 706 707 706 706 706 706 707 706 706 706 706 707 706 706 706 706 706 706 706 706 191
    SCAN SHIFT PASS
    VT MIX PASS: SLVT within 32%                 (SLVT 8.4% of 76,983 cells)
    LEF CHECK PASS: zconv is the L with the notch free and every pin on its edge
    RESET XCHECK PASS: 2348 clk cycles, 1501 after the ports became ready, 282 beats in, 233 out
    CLOCK REPORT PASS                            (clk 282.9 to 308.6 ps at SS, mean 301.2)
    HOLD NET REPORT PASS

The drop map of r14 equals that of r12, since the grid and the placement of
the macros did not change.

.. image:: r14-drop-map.png

3 Not checked
=============

The clock gates still lead their registers by 106 to 170 ps, against the
40 to 70 ps that the hold-net budgets assume (clock report). The routed
slacks of the hold and coefficient nets meet their budgets with room, so
this was left as it is.
