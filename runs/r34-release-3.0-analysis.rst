.. ----------------------------------------------------------------------------
.. r34-release-3.0-analysis.rst : routed 2.0 layout timed at the 3.0 period
.. ----------------------------------------------------------------------------

===============================================
r34: the 2.0 layout at the 3.0 period
===============================================

Release 3.0 is the RTL of 2.0 clocked at 739.8 ps (1.35168 GHz) against
813.8 ps, with the same uncertainties and port budgets in ps. Before any
change, the routed layout of the 2.0 release run (r30) was timed with the
3.0 constraints to find which paths miss, why, and what each fix can gain.

1 Set-up
========

The layout is the final DEF of r30 with the sign-off's own extraction of it,
one SPEF for each corner. Each mode is timed in an OpenROAD session of its
own on two threads, with the clock tree taken as built, so every clock is
propagated and the port budgets count from the mean register arrival. The
libraries are those of the flow: LVT, RVT and SLVT at SS and FF and the
macros' views. Setup is read at SS and hold at FF. The run was:

.. code-block:: text

    make timing-classes TIMING_LAYOUT=<r30 layout folder> \
        TIMING_SPEF_SS=<sign-off parasitics>/SS.spef TIMING_SPEF_FF=<sign-off parasitics>/FF.spef

``TIMING_FUNC_SDC`` and ``TIMING_SHIFT_SDC`` default to the 3.0
constraints (``zconv_3_func.sdc`` or ``zconv_shift.sdc``, each with
``zconv_3_common.sdc``). The report checks that every clock is propagated
and that the worst path of each scene is captured through the tree. The
function mode read WNS -46.7 ps at SS, which is the +27.3 ps of r31 less
the 74.0 ps cut from the period, and +9.5 ps of hold at FF, as in r31, so
the session times the layout as the sign-off did.

2 Classes
=========

A class is a set of start and end points. Each endpoint counts with its
worst path from the class's start points, and an endpoint may fall in more
than one class. ``rest`` holds the endpoints of the mode that no class
holds. A pattern that matches nothing fails the report, and
``make timing-classes-case`` shows it on lane product registers renamed
``mult_``.

=================  =====  ============================  ====================================================
Class              Mode   From                          To
=================  =====  ============================  ====================================================
mix_multiply       func   any                           ``u_chan.k1*/D``, ``k2*``, ``k3*``
lane_multiply      func   any                           ``u_lane*.prod_*/D``
halfband_multiply  func   any                           ``u_chan.u_ha*.product_*/D``,
                                                        ``u_chan.u_hb*.product[*/D``,
                                                        ``u_synth.u_ha*.product*/D``,
                                                        ``u_synth.u_hb*.product[*/D``
remix_multiply     func   any                           ``u_synth.u_mix.common*/D``, ``imag_part*``,
                                                        ``real_part*``
add_accumulate     func   any                           ``*.acc*/D``, ``*.sum*/D``, ``*_sum*/D``,
                                                        ``u_chan.*base*/D``, ``u_chan.mixed*/D``,
                                                        ``u_lane*.y*/D``
sine_lookup        func   any                           ``u_chan.u_sine_rom.*/D``,
                                                        ``u_synth.u_mix.u_sine.*/D``
pins_to_hold       func   ``sin_valid``, ``sout_ready``,  ``u_hold.hold_q*/D``
                          ``tap_valid``
hold_to_enables    func   ``u_hold.hold_q*``            ``*.u_cell/ENA``
region_enables     func   any                           ``u_icg_*.u_cell/ENA``
macro_enables      func   any                           ``u_hist_*.u_icg.u_cell/ENA``,
                                                        ``u_taps_*.u_icg.u_cell/ENA``,
                                                        ``u_taps_*.u_gate_write.u_cell/ENA``
load_enables       func   any                           ``*.u_gate_*.u_cell/ENA`` but the tap store write
                                                        gates
macro_in           func   any                           input pins of ``u_hist_*.u_ram``,
                                                        ``u_taps_*.u_regfile``
macro_out          func   ``u_hist_*.u_ram``,           any
                          ``u_taps_*.u_regfile``
port_sin           func   ``sin_valid``, ``sin_data*``  any; and any to ``sin_ready``
port_sout          func   ``sout_ready``                any; and any to ``sout_valid``, ``sout_data*``
port_tap           func   ``tap_valid``, ``tap_data*``  any; and any to ``tap_ready``
port_reg           func   ``reg_req``, ``reg_we``,      any; and any to ``reg_ack``, ``reg_rdata*``
                          ``reg_addr*``, ``reg_wdata*``
port_scan          func   ``scan_in*``                  any; and any to ``scan_out*``
scan_enable        shift  ``scan_en``                   any
shift_links        shift  any                           ``*/SI``, ``scan_out*``
=================  =====  ============================  ====================================================

3 Setup at SS and hold at FF
============================

The classes of the function mode are given below (``timing_classes.rpt``),
in ps.

.. code-block:: text

    class                endpoints  failing       WNS        TNS hold_fail  hold_WNS
    mix_multiply                99       50     -46.7    -1749.4        0     +25.0
    lane_multiply              384      155     -46.0    -3865.9        0     +29.3
    halfband_multiply          402      207     -45.1    -6094.6        0     +20.1
    remix_multiply              99       52     -45.9    -1666.6        0     +33.7
    add_accumulate            1470       29     -35.3     -436.2        0     +22.3
    sine_lookup                 90       22     -23.9     -237.4        0     +53.9
    pins_to_hold                 8        0      +2.1        0.0        0     +54.0
    hold_to_enables             13        0    +221.2        0.0        0     +89.0
    region_enables               7        0    +221.2        0.0        0    +129.5
    macro_enables                8        0    +127.5        0.0        0     +76.3
    load_enables                93        0    +138.3        0.0        0     +61.7
    macro_in                   614       50     -40.8     -619.8        0     +10.0
    macro_out                  515        0    +205.1        0.0        0    +157.2
    port_sin                    76       21      -7.8      -61.3        0     +18.5
    port_sout                   74        0      +2.1        0.0        0     +16.4
    port_tap                    46        5      -9.8      -38.3        0     +14.2
    port_reg                   144        0   +4575.3        0.0        0     +10.4
    port_scan                   48        0     +41.1        0.0        0     +10.3
    rest                     29519        0      +8.0        0.0        0      +9.5
    all                      33680      591     -46.7   -14769.5        0      +9.5

The units that miss are the following. Of the others, the carrier B banks
keep +18.9 ps, ``u_hold`` +2.1 ps (the ``sout_ready`` budget) and every
other unit at least +96 ps.

.. code-block:: text

    unit                 endpoints  failing       WNS        TNS hold_fail  hold_WNS
    u_chan                   10991      182     -46.7    -4962.7        0      +9.7
    u_synth                  14147      178     -45.9    -5221.5        0      +9.8
    u_lane0                    569       31     -35.7     -621.2        0     +10.7
    u_lane1                    569       42     -41.7    -1061.3        0     +10.0
    u_lane2                    569       41     -46.0    -1084.7        0     +10.5
    u_lane3                    569       41     -41.6    -1098.6        0     +11.2
    u_taps_a                   337        2     -40.8      -52.8        0      +9.7
    u_taps_b                    53        1     -19.4      -19.4        0     +10.0
    u_hist_a_even              130       21     -26.6     -273.6        0     +20.4
    u_hist_a_odd               130       26     -26.1     -274.0        0     +20.8
    u_seq                      439        5      -9.8      -38.3        0     +10.7
    u_sin                      132       21      -7.8      -61.3        0     +12.3

In shift mode nothing misses: setup +475.9 ps at SS (a crossing bound of
``u_regs``, which ``zconv_3_common.sdc`` takes from the 3.0 period in both
modes, against +549.9 ps in r31), ``scan_enable`` +2293.7 ps and
``shift_links`` +3077.1 ps, and hold +9.5 ps at FF. Hold at FF in both modes
is +9.5 ps, as in r31, since neither the period nor the port budgets move a
hold check.

4 Causes
========

The worst path of each failing class is given below, its delays in ps
from the launch clock pin, with its logic cells and their delay by Vt
(``L``, ``R``, ``SL`` as count/ps) and its largest load in fF.

.. code-block:: text

    class                slack   data  clk_q  cells  wires depth         L         R        SL   load
    mix_multiply         -46.7  730.4   64.3  661.0    5.1    22     9/283      2/76    11/303   11.2
    lane_multiply        -46.0  721.5   70.5  644.6    6.4    18    11/457      1/20     6/168    6.4
    halfband_multiply    -45.1  719.4   63.5  650.6    5.3    21      3/87      3/97    15/467    8.9
    remix_multiply       -45.9  736.0   61.5  671.8    2.7    24    10/308      2/52    12/312    3.0
    add_accumulate       -35.3  710.3   78.2  628.0    4.1    22     7/199      1/70    14/359    5.4
    macro_in             -40.8  678.5   76.3  596.4    5.8    18     8/294      1/34     9/269   13.5
    port_sin              -7.8  325.5    0.0  306.6   18.9     7       0/0     5/244      2/62   31.0
    port_tap              -9.8  368.3    0.0  362.2    6.1     8      2/76     5/225      1/61   10.6

The register-to-register paths miss by the whole cut of 74 ps less the
margin of 2.0. They are logic depth alone: 18 to 24 cells, 600 to 670 ps in
cells and at most 6.4 ps in wires, with no load over 13.5 fF. Placement and
wire can therefore gain almost nothing. Between 9 and 12 cells of each
worst path are LVT or RVT, with 280 to 480 ps of its delay. At SS, for a
20 ps slew and a 2 fF load, the kit's SLVT cells of the same types (full
and half adders, XOR, AO and OA gates, NAND, buffers) take 0.81 to 0.85 of
the LVT delay and 0.61 to 0.68 of the RVT delay. The mixer path's LVT and
RVT cells would thus gain about 0.18 x 283 + 0.37 x 76 = 79 ps if its
neighbours did not take over. The worst paths launch 7 to 17 ps after they
capture (an uncommon leaf of the tree, with its 5% derate), and the
flip-flops give 62 to 78 ps of clock-to-output.

The bank write data (``wd_in`` of the carrier A banks, -26.6 ps), the tap
store write data from the tap link (``u_seq.link_delay`` through the
division by five, -40.8 ps) and the sine look-ups of the mixer and remixer
(-23.9 ps) are the same kind of logic. The two port classes spend their
fixed budget of 330 or 285 ps at the pin and miss because the period after
it shrinks: ``sin_valid`` drives the load enable of 64 sample registers
(31 fF, five RVT cells), ``tap_valid`` that of the link registers. The
sample-out budget, ``sout_ready`` to the hold copies, still passes with
+2.1 ps, because the copies were placed 326 um of wire from the pin (r30).

5 Fixes
=======

The Vt fix was measured: the LVT and RVT logic cells on the eight worst
paths of every failing endpoint were swapped to SLVT in the session, in
rounds, until no failing path had one left (flip-flops, clock gates and
clock buffers kept their Vt). After 12 rounds 3,250 cells were swapped, so
SLVT rises from 8,914 to 12,164 cells (16.3% against the limit of 32%),
and hold at FF fell from +9.5 to +8.1 ps (``tap_data`` to ``link_coef``).
The report gives each round, as in the excerpt below, and the table after
it gives the class WNS after the last round (ps).

.. code-block:: text

    round  1   1948 cells  SLVT 10862 cells (14.5%)  WNS   -38.8   257 failing  hold +8.1
    round  3    311 cells  SLVT 11708 cells (15.7%)  WNS   -28.6   152 failing  hold +8.1
    round 12      6 cells  SLVT 12164 cells (16.3%)  WNS   -28.6    94 failing  hold +8.1

=================  ===========  ===========  ==================================
Class              3.0 now      SLVT swap    Left
=================  ===========  ===========  ==================================
lane_multiply      -46.0        +0.9         met
add_accumulate     -35.3        +0.1         met
sine_lookup        -23.9        +0.2         met
macro_in           -40.8        +5.3         met
port_sin           -7.8         +16.6        met
port_tap           -9.8         +37.6        met
mix_multiply       -46.7        -16.5        24 endpoints miss
remix_multiply     -45.9        -16.2        8 endpoints, every cell SLVT
halfband_multiply  -45.1        -28.6        62 endpoints miss
=================  ===========  ===========  ==================================

The worst paths of the three multipliers that are left run through SLVT
logic only (the half-band path of 28 cells after the swap), so a further gain must come
from the clock or the RTL. Their capture registers leave room for useful
skew, measured after the swap:

=================  ==================  ==================  ===============  ============
Multiplier         Downstream setup,   Hold at the D pin,   Capture delayed  Predicted
                   from its capture    FF                   by (SS)          WNS
=================  ==================  ==================  ===============  ============
mixer (``k*``)     +50.3               +70.3                20 ps            +3.5
remixer            +32.3               +70.6                20 ps            +3.8
half-band          +107.4              +44.3                35 ps            +6.4
=================  ==================  ==================  ===============  ============

A branch delayed by 35 ps at SS is about 21 ps later at FF (insertion 174
against 290 ps), so the half-band registers keep about +23 ps of hold, and
the next stage keeps at least +12 ps of setup. The delay is about 50 clock
buffers on the leaves of the product registers. Sizing gains little where
loads stay under 13.5 fF; the one large node is the mixer's partial
product select (``AO33x2``, fanout 17, 60.7 ps).

For a margin wider than a few ps the RTL can move the operand recoding
ahead of the operand registers, within the same latency: the registers
that launch the failing mixer and remixer paths have +526.6 and +324.1 ps
of setup slack upstream, and +115.2 ps in the half-band filters. On the
worst mixer path the decode of ``factor1`` takes six cells and 127 ps
before the select, which would then be driven from a register. That is
worth up to about 100 ps on paths from the recoded operand, for about 11
more flip-flops a multiplier, and was not tried. The hold copies can gain
about 30 ps on the ``sout_ready`` budget if they are placed as in 1.3
(+109.0 against +77.6 ps at 813.8 ps, r30).

6 Prediction
============

With the SLVT swap and the useful skew above, and no RTL change, release
3.0 is predicted to meet 739.8 ps with thin margins:

=================================  ==========
Class                              WNS (ps)
=================================  ==========
halfband_multiply                  +6.4
remix_multiply                     +3.8
mix_multiply                       +3.5
add_accumulate                     +0.1
lane_multiply                      +0.9
sine_lookup                        +0.2
macro_in                           +5.3
``sout_ready`` to the hold copies  +2.1
port_sin, port_tap                 +16.6, +37.6
gate enables, macro outputs        +127.5 or more
shift mode                         +475.9
hold at FF, both modes             +8.1
=================================  ==========

The swap stops where no failing path has an LVT or RVT cell left, so the
register classes that it closes keep under 1 ps. A repair that runs on past
zero, as the flow's does, is expected to give them some 5 ps more with a few
hundred cells.

The power at the workload at 1.35168 GHz is predicted below from the 2.0
figure of r31. Switching scales by 1.1, the macro allowance and leakage do
not (0.77 mW of the macros, 0.13 mW of the cells). An SLVT cell leaks about
ten times an LVT cell of its type at TT (FAx1 10.2 against 1.0 nW), so the
3,250 swapped cells add about 0.02 mW, and with about 5% more input
capacitance (XOR2xp5 1.08 against 1.03 fF) they add about 0.1 mW of
switching, taking them at twice the mean activity of the logic. The 50 skew
buffers are counted at the mean power of a tree cell.

====================  ==========  ============  ===========
Group (mW)            2.0 (r31)   3.0, scaled   3.0, fixed
====================  ==========  ============  ===========
Flip-flops            26.38       29.02         29.02
Clock tree buffers    8.66        9.53          9.93
Clock gates           0.14        0.15          0.15
Macros                10.24       11.19         11.19
Macro allowance       14.00       14.00         14.00
Combinational         16.28       17.90         18.02
All                   75.69       81.79         82.31
====================  ==========  ============  ===========

That is 6.4 mW under the 3.0 goal of 88.7 mW. The RTL recoding, if made,
adds about 0.3 mW for some 100 flip-flops that load on every tick.

7 Not checked
=============

The SLVT swap and the skew were tried in the timing session only, on the
2.0 parasitics. The swap was not legalized, and the new cells' pins and
wires, the skew buffers and the hold repair they may need were not laid
out or extracted. The useful skew was not built: its predicted WNS adds the
branch delay to the swapped layout's slack, and the downstream and hold
margins that allow it. The sizing of the mixer select and the RTL recoding
were not tried. The ports' hold at FF counts from reference registers
chosen over both corners of the session, which r32 found can differ from
the sign-off's by up to 3.7 ps. The macros have a typical view only.
