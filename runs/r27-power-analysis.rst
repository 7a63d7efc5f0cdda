.. ----------------------------------------------------------------------------
.. r27-power-analysis.rst : power of release 1.3 by group and its enables
.. ----------------------------------------------------------------------------

===============================================
r27: power of release 1.3 and the enable census
===============================================

Release 1.3 draws 102.71 mW at the workload (release run r26 on the layout
built from commit ``aaec9c2``). Every register of the datapath is clocked
on every tick, the hold being the only gate, and every macro clock pin runs
on every tick as well. This run splits the sign-off power of r26 by cell
group, counts in the workload run how often each register group and each
macro really loads, and predicts the power of release 2.0, whose registers
and memories are clocked only by their load conditions (target 82.0 mW).

Two own checks were added. ``make power-groups POWER_DIR=...`` sums the
instance list of a sign-off power folder by group, telling flip-flops,
clock gates and macros apart by their Liberty and clock tree buffers by
tracing the netlist from every clock pin back to the clock ports. It fails
on a missing file, an unparsed line and an instance it cannot classify
(``make power-groups-case``), and on a sum that differs from the sign-off
figure. ``make enable-census`` binds a monitor into the top level of the
1.3 RTL, runs it with the locked testbench in the run ``+test=workload
+seed=1``, and counts the cycles on which each group of the table
``checks/census/zconv_eco3.groups`` loads. Given ``CENSUS_POWER``, it adds
each group's flops from the netlist of that run and their power. It fails
on a group whose signal the design lacks (``make enable-census-case``) and
on a flop of the netlist that no group or more than one group holds.

1 Power by group
================

The sign-off folder of r26 lists 539,594 instances with 88.71 mW. The
limits add a fixed 3 mW for each bank and 1 mW for each tap store, which
gives the figure of 102.71 mW. The groups are given below.

.. code-block:: text

    make power-groups POWER_DIR=.../signoff_eco3_release/power
    Sign-off figure 102.710 mW, groups 102.710 mW
    PASS power groups: 88.710 mW listed, 14.000 mW macro allowance, 102.710 mW in all

====================  ========  ========  =========  =======  ========  ======
Group                 Cells     Internal  Switching  Leakage  Total     Share
====================  ========  ========  =========  =======  ========  ======
Flip-flops            16,549    30.867    3.304      0.044    34.215    33.3%
Clock tree buffers    532       3.234     7.263      0.002    10.499    10.2%
Clock gates           13        0.028     0.022      0.000    0.050     0.0%
Macros                6         26.437    0.119      0.773    27.329    26.6%
Macro allowance       6                                       14.000    13.6%
Combinational         60,905    6.918     9.638      0.059    16.615    16.2%
All                   539,594   67.484    20.347     0.878    102.710   100%
====================  ========  ========  =========  =======  ========  ======

Powers are in mW. Fill, tap and tie cells draw nothing and are counted
with all cells only. The 15 delay buffers of ``cfg_clk`` are on its tree
and count as clock tree buffers.

Each macro draws 1.345 pJ on each edge of each clock pin, 3.305 mW a pin at
1.2288 GHz, and its clock pins run on every tick. The table gives each
macro.

=======================  =====================  ========  =======  =========
Instance                 Macro                  Internal  Leakage  Allowance
=======================  =====================  ========  =======  =========
``u_hist_a_even.u_ram``  ``fakeram_256x128``    3.305     0.129    3.0
``u_hist_a_odd.u_ram``   ``fakeram_256x128``    3.305     0.129    3.0
``u_hist_b_even.u_ram``  ``fakeram_256x128``    3.305     0.129    3.0
``u_hist_b_odd.u_ram``   ``fakeram_256x128``    3.304     0.129    3.0
``u_taps_a.u_regfile``   ``fakeregfile_64x64``  6.609     0.129    1.0
``u_taps_b.u_regfile``   ``fakeregfile_64x64``  6.609     0.129    1.0
=======================  =====================  ========  =======  =========

The flip-flops are spread over the units as follows. The rings of the
carrier A filters hold a third of them.

==========================  =======  ========  ==============
Unit                        Flops    mW        Per flop (uW)
==========================  =======  ========  ==============
``u_synth.u_ha0/1``         4,346    10.506    2.42
``u_chan.u_ha0/1``          2,751    6.895     2.51
``u_chan.u_hb0/1``          2,343    3.778     1.61
``u_synth.u_hb0/1``         2,032    3.472     1.71
``u_hist_wr``               1,248    1.780     1.43
``u_lane0`` to 3            1,136    2.881     2.54
``u_rot_a``, ``u_rot_b``    488      1.058     2.17
other units                 2,099    3.845     1.83
spare flip-flops            106      0.000     0.00
==========================  =======  ========  ==============

2 Clock-pin and hold-multiplexer power
=======================================

A flop's power is split into the part of its clock pin and the part of its
data. The clock-pin part is the median power of the flops of the same cell
whose output never toggled (1.41 to 1.55 uW for ``SDFHx1``), scaled by the
clock rate for ``cfg_clk`` flops. Of the 34.2 mW of the flip-flops, 23.3 mW
is clock-pin power and 10.9 mW follows their data. The hold multiplexer of
a flop is every cell within two logic levels before its D pin, buffers not
counted, that reads the flop's own output. They draw 0.35 mW in all,
because their inputs toggle little. The leaf buffers of the clock tree are
charged to the flops that they drive, in proportion to their count (8.71 of
the 10.50 mW of the tree).

3 Enable census
===============

The census ran over the whole workload run, 13,223 ``clk`` and 1,076
``cfg_clk`` cycles, the window of the sign-off's activity (13,222 cycles in
r26). About 900 cycles of reset, memory clear and settings fall in it,
during which several groups load on every tick to clear. A group whose
slots are written in turn (``ways`` in the table) shows the share of one
slot. The table gives every group, with the two antennas of a unit and the
four lanes in one row.

The columns are the flops, the share of cycles on which the group loads,
the share on which its data changes where the group moves data every tick
(Data), and its clock-pin, hold-multiplexer and leaf-buffer power in mW.
Every group below half of its cycles is gated in the prediction (Gate).

========================  ========================  =========================  ======  ======  ======  =======  ======  ======  =====
Unit                      Group                     Load condition             Flops   Share   Data    Clock    Mux     Leaf    Gate
========================  ========================  =========================  ======  ======  ======  =======  ======  ======  =====
u_rstctl                  reset control             every cycle                18      1.000           0.028    0.000   0.024
u_rstctl.u_sync_rst       reset synchronizer        every cycle                2       1.000           0.003    0.000   0.002
u_hold                    hold copies               every cycle                8       1.000           0.011    0.001   0.008
u_hold                    beat phase                tick                       5       1.000           0.007    0.002   0.003
u_sin                     port state                every cycle                2       1.000           0.003    0.000   0.001
u_sin                     input beat                beat accepted              64      0.186           0.092    0.004   0.032   yes
u_chan                    beat counter              tick                       5       1.000           0.007    0.002   0.003
u_chan                    mix phases                beat phase 3               64      0.186           0.091    0.010   0.041   yes
u_chan                    beat word                 tick                       64      1.000   0.255   0.091    0.000   0.034
u_chan                    mixer pipeline            tick                       230     1.000           0.355    0.000   0.127
u_chan.u_sine_rom         mix sine table            tick                       45      1.000           0.068    0.000   0.028
u_chan.u_ha0/1            counters                  tick                       19      1.000           0.032    0.005   0.011
u_chan.u_ha0/1            sample rings              tick                       1984    1.000   0.221   2.813    0.000   0.982
u_chan.u_ha0/1            outer pair                carrier A sample           128     0.163           0.182    0.004   0.064   yes
u_chan.u_ha0/1            filter pipeline           tick                       572     1.000           0.838    0.036   0.293
u_chan.u_ha0/1            output sample             carrier A sample           48      0.093           0.068    0.002   0.027   yes
u_chan.u_hb0/1            counters                  tick                       21      1.000           0.039    0.006   0.012
u_chan.u_hb0/1            input lines, odd          carrier B input            256     0.162           0.362    0.008   0.141   yes
u_chan.u_hb0/1            input lines, even         carrier B input            128     0.162           0.182    0.004   0.069   yes
u_chan.u_hb0/1            HB1 output lines, I       HB1 output                 288     0.162           0.408    0.004   0.157   yes
u_chan.u_hb0/1            HB1 output lines, Q       HB1 output                 288     0.162           0.408    0.004   0.159   yes
u_chan.u_hb0/1            HB2 output lines, I       HB2 output                 480     0.115           0.680    0.004   0.262   yes
u_chan.u_hb0/1            HB2 output lines, Q       HB2 output                 480     0.116           0.680    0.004   0.261   yes
u_chan.u_hb0/1            filter pipeline           tick                       218     1.000           0.331    0.000   0.125
u_chan.u_hb0/1            main sum                  HB1 or HB2 product         68      0.686           0.096    0.012   0.038
u_chan.u_hb0/1            HB3 sum                   HB3 product                68      0.267           0.098    0.004   0.038   yes
u_chan.u_hb0/1            output sample             carrier B sample           48      0.023           0.069    0.000   0.032   yes
u_hist_wr                 frame position            tick                       8       1.000           0.011    0.003   0.005
u_hist_wr                 carrier A word count      carrier A sample           11      0.162           0.016    0.000   0.006   yes
u_hist_wr                 carrier A packing         carrier A sample, slot     960     0.005           1.360    0.002   0.522   yes
u_hist_wr                 carrier A write pointer   carrier A bank write       9       0.106           0.013    0.000   0.005   yes
u_hist_wr                 carrier B word count      carrier B sample           11      0.092           0.016    0.000   0.007   yes
u_hist_wr                 carrier B packing         carrier B sample, slot     240     0.005           0.340    0.000   0.128   yes
u_hist_wr                 carrier B write pointer   carrier B bank write       9       0.078           0.013    0.000   0.006   yes
u_rot_a                   bank words                tick                       244     1.000   0.814   0.347    0.000   0.126
u_rot_b                   bank words                tick                       244     1.000   0.093   0.347    0.000   0.127
u_taps_a                  active set                swap                       1       0.023           0.001    0.000   0.001   yes
u_taps_a                  first entries             tap link write             140     0.023           0.198    0.000   0.087   yes
u_taps_b                  active set                swap                       1       0.023           0.001    0.000   0.001   yes
u_seq                     read position             tick                       8       1.000           0.011    0.002   0.004
u_seq                     tap link port             every cycle                5       1.000           0.007    0.000   0.004
u_seq                     tap link word             tap word accepted          40      0.007           0.057    0.000   0.025   yes
u_seq                     tap word stage            tick                       13      1.000           0.019    0.000   0.007
u_seq                     window bases              frame boundary             22      0.075           0.031    0.000   0.012   yes
u_seq                     address stage             tick                       57      1.000           0.081    0.000   0.038
u_seq                     lane controls             tick                       66      1.000           0.094    0.000   0.041
u_seq                     window tags               window end                 8       0.185           0.011    0.000   0.005   yes
u_lane0 to 3               operands and products     tick                       776     1.000           1.155    0.000   0.422
u_lane0 to 3               accumulator               tick                       232     1.000           0.328    0.068   0.124
u_lane0 to 3               lane output               window end                 128     0.058           0.181    0.004   0.068  yes
u_synth                   tick counters             tick                       46      1.000           0.067    0.012   0.030
u_synth                   carrier A staging         carrier A window           133     0.047           0.189    0.002   0.070   yes
u_synth.u_ha0/1           window ring               tick                       2304    1.000   0.092   3.266    0.000   1.182
u_synth.u_ha0/1           phase decode              tick                       6       1.000           0.011    0.000   0.004
u_synth.u_ha0/1           delay rings               tick                       1280    1.000   0.162   1.814    0.000   0.660
u_synth.u_ha0/1           outer pair                carrier A sample           128     0.162           0.182    0.004   0.066   yes
u_synth.u_ha0/1           filter pipeline           tick                       564     1.000           0.836    0.047   0.308
u_synth.u_ha0/1           output half               output beat                64      0.255           0.092    0.004   0.034   yes
u_synth.u_hb0/1           sample store              carrier B window, slot     1024    0.019           1.448    0.000   0.560   yes
u_synth.u_hb0/1           HB3 output store          HB3 output, slot           256     0.014           0.362    0.000   0.138   yes
u_synth.u_hb0/1           HB2 output store          HB2 output, slot           256     0.020           0.362    0.000   0.134   yes
u_synth.u_hb0/1           slot decode               tick                       76      1.000           0.109    0.000   0.040
u_synth.u_hb0/1           filter pipeline           tick                       356     1.000           0.524    0.029   0.192
u_synth.u_hb0/1           output beat               output beat                64      0.140           0.091    0.007   0.034   yes
u_synth.u_mix             remix phases              beat phase 0               64      0.252           0.091    0.010   0.035   yes
u_synth.u_mix             remix pipeline            tick                       198     1.000           0.302    0.000   0.107
u_synth.u_mix             carrier sums              beat phases 0 to 3         136     0.407           0.194    0.026   0.074   yes
u_synth.u_mix             output word               output beat                68      0.183           0.096    0.007   0.035   yes
u_synth.u_mix             output strobe             tick                       1       1.000           0.001    0.000   0.001
u_synth.u_mix.u_sine      remix sine table          tick                       45      1.000           0.068    0.000   0.024
u_sout                    output register           output beat                64      0.252           0.091    0.003   0.035   yes
u_sout                    output valid              every cycle                1       1.000           0.001    0.000   0.000
u_regs                    register file             register write             73      0.011           0.008    0.000   0.004   yes
u_regs                    write crossing            register transfer          36      0.006           0.004    0.000   0.002   yes
u_regs                    read data                 register access            32      0.013           0.004    0.000   0.002   yes
u_regs                    status copy               status transfer            29      0.059           0.003    0.000   0.002   yes
u_regs                    register port state       every cfg_clk cycle        13      1.000           0.002    0.000   0.001
u_regs.u_sync_cfg_rst     synchronizer              every cfg_clk cycle        2       1.000           0.000    0.000   0.000
u_regs.u_sync_cfg_down    synchronizer              every cycle                2       1.000           0.003    0.000   0.001
u_regs.u_sync_core_down   synchronizer              every cfg_clk cycle        2       1.000           0.000    0.000   0.000
u_regs.u_sync_configured  synchronizer              every cfg_clk cycle        2       1.000           0.000    0.000   0.000
u_regs.u_sync_wr_ack      synchronizer              every cfg_clk cycle        2       1.000           0.000    0.000   0.000
u_regs.u_sync_st_req      synchronizer              every cfg_clk cycle        2       1.000           0.000    0.000   0.000
u_regs.u_sync_wr_req      synchronizer              every cycle                2       1.000           0.003    0.000   0.001
u_regs.u_sync_st_ack      synchronizer              every cycle                2       1.000           0.003    0.000   0.001
u_regs                    transfer capture          register transfer          35      0.000           0.050    0.000   0.022   yes
u_regs                    pending settings          register transfer          73      0.024           0.103    0.000   0.057   yes
u_regs                    active settings           frame boundary             73      0.075           0.104    0.000   0.055   yes
u_regs                    frame count               tick                       26      1.000           0.037    0.003   0.015
u_regs                    update record             settings change            24      0.069           0.034    0.000   0.013   yes
u_regs                    status hold               status transfer            29      0.002           0.041    0.000   0.018   yes
u_regs                    core port state           every cycle                16      1.000           0.023    0.003   0.010
========================  ========================  =========================  ======  ======  ======  =======  ======  ======  =====

The macro clock pins read or write on the shares below. A bank reads in
the ticks whose address stage holds a tap of its carrier, and a tap store
reads in its carrier's slots. The workload uses all taps, so the tap count
removes no read.

=======================  ======  ================================  ======  =======
Instance                 Pin     Load condition                    Share   Gated
=======================  ======  ================================  ======  =======
``u_hist_a_even.u_ram``  clk     carrier A read or write           0.833   2.753
``u_hist_a_odd.u_ram``   clk     carrier A read or write           0.833   2.752
``u_hist_b_even.u_ram``  clk     carrier B read or write           0.117   0.387
``u_hist_b_odd.u_ram``   clk     carrier B read or write           0.117   0.387
``u_taps_a.u_regfile``   rclk    carrier A tap slot                0.803   2.652
``u_taps_a.u_regfile``   wclk    tap link write or clear           0.024   0.080
``u_taps_b.u_regfile``   rclk    carrier B tap slot                0.093   0.308
``u_taps_b.u_regfile``   wclk    tap link write or clear           0.022   0.072
=======================  ======  ================================  ======  =======

The last column is the internal power of the pin, in mW, if it is clocked
only on those edges.

4 Delay lines clocked faster than their data
============================================

Five structures are clocked on every tick while their data changes far
less often. They are listed with what a lower-rate form would keep.

``u_chan.u_ha0/1`` sample rings (1,984 flops, 2.81 mW of clock pins, 0.98
mW of leaf buffers and about 2.2 mW of data). Each ring rotates one place a
tick, so that fixed read points pair the odd samples of ages ``a`` and
``21 - a`` without a read multiplexer, and a new sample enters every fifth
tick (share 0.19 to 0.26 with the reset). A line that shifts only when its
sample arrives, read through a 10-to-1 multiplexer indexed by the slot
counter, gives the pre-adds the same operands in the same slots. The
output sample still loads in slot 2, so the latency is kept. The
multiplexers add combinational power, but the flops would load on 1 tick
of 10 and their outputs would stop toggling on every tick.

``u_synth.u_ha0/1`` window ring (2,304 flops, 3.27 mW of clock pins, 1.18
mW of leaf buffers). Nine 128-bit windows rotate a place a tick, so that
lane ``l`` of window ``u`` reaches its tap in tick ``40u + 218 + 10l``. A
window enters on 0.025 of the ticks in steady operation (0.092 with the
reset fill). A store of nine windows written in place, with a 36-to-1 read
multiplexer whose index steps as the ring does, delivers every sample in
the same tick and keeps the latency. The same holds for the folded delay
rings ``newer`` and ``older`` (1,280 flops, 1.81 mW), which take a sample
every tenth tick and could shift only on ``insert`` with a read
multiplexer indexed by the phase.

Carrier B lines of ``u_chan.u_hb0/1`` (1,920 flops, share 0.12 to 0.16)
already shift only on their write events through hold multiplexers, so
their form is kept and only their clock changes. Their enables include the
datapath reset, because the lines clear by shifting zeros while it lasts.
A gate enabled by the same events gives the same values, so the latency is
unchanged.

History packing of ``u_hist_wr`` (960 flops for carrier A, 240 for carrier
B). Each 24-bit slot of the four words of carrier A is written on one
carrier A sample in twenty (share 0.005 a slot) and is otherwise held. A
gate a word, enabled by the strobe and the word's turn, gives each word a
share of 0.023, and the bank writes keep their ticks.

The rotator registers ``u_rot_b`` (244 flops) load on every tick but carry
a carrier B word only after a carrier B read (share 0.093). A gate enabled
by that read one tick earlier keeps every word that a lane uses in the tick
it uses it. ``u_rot_a`` carries a carrier A word on 0.81 of the ticks and
is not worth a gate.

The prediction of section 5 gates the carrier B lines, the packing slots
and the stores of ``u_synth.u_hb0/1``, which load rarely already. It
leaves the three rings and ``u_rot_b`` as they are, because their load
condition in 1.3 is every tick. Rewritten as above, the rings and
``u_rot_b`` would save up to about 10 mW of clock pins and leaf buffers
more, and part of the 5.7 mW that the rings' outputs draw by moving on
every tick, less the power of their read multiplexers, which was not
estimated.

5 Prediction for release 2.0
============================

The prediction assumes a gate on each macro clock pin that passes only the
edges where it reads or writes, and a gate on every register group that
loads on fewer than half of its cycles, enabled by its load condition. A
gated group draws clock-pin power on its load cycles only, and its hold
multiplexers go. Leaf buffers below the gates save in the same proportion,
and the rest of the tree, the data power of the flops and all other cells
stay as in r26. Each of the 126 gates (one a slot of the written-in-turn
groups) draws 3.70 uW, the median of the 13 clock gates of r26.

.. code-block:: text

    make enable-census CENSUS_POWER=.../signoff_eco3_release/power
    PASS enable census: 137 groups over 13223 clk and 1076 cfg_clk cycles

====================  ========  ========  ========
Group                 r26       Saved     2.0
====================  ========  ========  ========
Flip-flops            34.215    8.334     25.882
Clock tree buffers    10.499    3.246     7.253
Clock gates           0.050     -0.466    0.516
Macros                27.329    17.047    10.282
Macro allowance       14.000    0         14.000
Combinational         16.615    0.122     16.493
All                   102.710   28.283    74.427
====================  ========  ========  ========

Release 2.0 is predicted at 74.4 mW, 7.6 mW below the target of 82.0 mW.
The macros give 17.0 mW of the 28.3 mW saved, most of it from the carrier
B banks and both write clocks and the carrier B read clock of the tap
stores. The 64 gated register groups hold 6,581 flops.

The figure is uncertain by about 3 mW either way. The clock-pin power per
flop varies by 10% with the slew at the pin. The new layout will build a
new tree, in which the gates move the leaf buffers and may add levels,
and the 2.0 RTL will not have the same cells. Each gate adds insertion
delay before its flops, which at the thin hold margin of 1.0 (+9.3 ps at
FF) can add hold buffers (2,613 in r26). The allowance of 14 mW is
fixed by the limits and is not reduced by any gate.

6 Not checked
=============

The 2.0 RTL was not read, and no gate was simulated or built. The
prediction rests on the power list of r26 and the census of the 1.3 RTL in
one run. The census ran on the RTL, not the final netlist that gave the
activity, and its cycle count differs from that run's by one. The power of
the read multiplexers of section 4 was not estimated. Glitch power is left
out, as the sign-off's activity has no cell delays. Only the workload run
was counted, and the other bench runs were not.
