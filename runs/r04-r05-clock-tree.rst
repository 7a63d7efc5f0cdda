.. ----------------------------------------------------------------------------
.. r04-r05-clock-tree.rst : clock trees and repair in both modes
.. ----------------------------------------------------------------------------

==================================
r04 and r05: clock tree and repair
==================================

1 Set-up
========

From the clock tree on, the flow times both modes at both corners in one
session: func and shift, each at SS and FF, with the macros' typical view
read for both. The tree is built of LVT buffers with clock wires priced on
M5 and a skew bound of 25 ps. The constraints are read again once the tree
stands, so the port budgets count from the mean register arrival, and setup
and hold are then repaired with a hold margin of 10 ps. Both runs start from
the r03 placement with the working tree of ``5a960db``.

2 Tree (r04)
============

The tree builder balanced the macros' clock pins with the registers, the
gated bank and tap store clocks included, so they are left on the tree as
built. Each pin lies within 8 ps of the register mean at SS.

========================================  ==========  =================
Clock                                     Sinks       Latency at SS
========================================  ==========  =================
``clk``                                   16,250      327.7 to 340.9 ps
``cfg_clk``                               191         68.9 to 69.9 ps
========================================  ==========  =================

The shift mode failed hold by 268 ps at the SE pins of the ``clk``
registers before repair:

.. code-block:: text

    u_chan.u_ha1.odd_new[4][17]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  370.42  102.87 -267.54 (VIOLATED)

The shift constraints give ``scan_en`` a budget on each clock, counted from
that clock's mean register arrival. Both clocks come from the tester in step,
and the ``cfg_clk`` tree is 260 ps shorter, so the ``cfg_clk`` budget reaches
the ``clk`` registers far too early. Repair padded the enable instead, and
its tree grew to 36 levels.

3 Root delay (r05)
==================

Buffers at the ``cfg_clk`` root now bring its registers up to the ``clk``
mean at SS. Fifteen ``BUFx2_ASAP7_75t_L`` gave a mean of 331.5 ps against
328.7 ps, and the worst shift hold before repair fell to -30 ps. The enable
tree keeps 17 levels. Most of the 2,026 hold buffers that remain sit on the
scan links, whose hold is now repaired in the shift mode.

The two runs are compared below.

==========================================  ===========  ===========
Figure                                      r04          r05
==========================================  ===========  ===========
``cfg_clk`` root buffers                    0            15
Worst hold before repair (ps)               -267.5       -30.4
Hold buffers                                2,068        2,063
``scan_en`` tree levels                     36           17
Setup WNS, func SS (ps)                     +17.1        +11.1
Setup TNS (ps)                              0            0
Hold WNS, FF (ps)                           +9.9         +10.0
Cell area (um2)                             12,435       12,417
==========================================  ===========  ===========

Not checked at this stage: routed wires, extraction and sign-off. Clock
gates lead their registers by about 110 to 170 ps, against the 40 to 70 ps
that the budgets of the hold net assume (specification, section 10). The
routed report of the hold net judges what that costs.
