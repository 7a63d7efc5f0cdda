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
    rest                     29609       22     -23.9     -237.4        0      +9.5
    all                      33680      591     -46.7   -14769.5        0      +9.5

The units that miss are the following. Every other unit keeps at least
+96 ps, but ``u_hold`` (+2.1 ps, the ``sout_ready`` budget).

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
