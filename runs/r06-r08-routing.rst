.. ----------------------------------------------------------------------------
.. r06-r08-routing.rst : global and detailed routing of the L
.. ----------------------------------------------------------------------------

==============================
r06 to r08: routing to the GDS
==============================

1 Global route (r06, r07)
=========================

Signals are routed on M2 to M7 and clocks on M4 to M7, and repair then runs
again on the global routes. r06 held back the platform's 25% of capacity on
every layer, and five gcell edges over ``u_taps_a`` ended one track short:

.. code-block:: text

    violation type: Horizontal congestion
        comment: capacity:6 usage:7 congestion:1
        bbox = (141.3600, 31.3500) - (141.9300, 31.9200) on Layer -

The tap stores block M1 to M4, so wires that cross them from the MAC field
to the lower leg run along x on M6 alone. r07 holds back 10% on M6 and keeps
25% on the other layers, and its global route ends without overflow.

2 Detailed route (r07, r08)
===========================

r07 routed clean in five rounds, but the final check left 48 markers, all of
one kind:

.. code-block:: text

    Violations left: 48 Rect Only on M3.
      2 at ( 152.53 54.52 ) - ( 152.62 54.56 ): pins or wires hemmed in by obstructions or supply wires

They sit in pairs every 5.4 um along the notch's south edge, one pair for
each M5 strap there. The VSS rail on that edge stays when the grid is cut
back out of the notch, and so do the via stacks on it, but the cut had
removed the M3 fill patch that each stack needs to be a rectangle. The cut
now keeps a fill patch whenever it keeps its vias, which left no marker in
r08. Filling stopped in r07 as well (DPL-0050, no filler for LVT), because
only RVT fillers were named. Every Vt is named now.

3 Results
=========

The runs are compared below. Slack is that of the flow, the last column
after extraction.

==========================================  ==========  ==========  ==========
Figure                                      r06         r07         r08
==========================================  ==========  ==========  ==========
M6 capacity held back                       25%         10%         10%
Overflow (tracks)                           5           0           0
Setup WNS, func SS (ps)                     +11.6       +10.1       +6.4
Setup TNS (ps)                              0           0           0
Hold WNS, FF, before repair (ps)            -8.2        -7.8        n/a
Hold WNS, FF (ps)                           +10.0       +10.0       +7.2
Hold buffers at global route                601         484         484
Router markers                              n/a         48          0
Cell area (um2)                             12,468      12,459      12,459
==========================================  ==========  ==========  ==========

r08 has 391,370 um of signal wire and 728,361 vias, and 461,430 fill cells.
Detailed routing took 20 s on 8 threads, and the whole flow from the netlist
to the GDS about 13 minutes.

A sign-off run of slack and electrical checks on r08 passed (36 and 13
items). It read the worst setup slack at SS as +19.1 ps and the worst hold
slack as +7.8 ps at FF and +13.2 ps at TT, in both modes.

The routed clock report passes. At SS on the extracted wires, ``clk``
reaches its 16,242 registers at 283.0 to 308.4 ps, a skew of 25.4 ps, and
``cfg_clk`` its 191 registers at 336.2 to 338.1 ps. The registers on the
sample ports lie within 9.9 ps of the ``clk`` mean, those on the tap link
within 8.4 ps, and those on the register port within 1.0 ps of the
``cfg_clk`` mean, against a window of 30 ps.

Not checked here: DRC and LVS of the GDS and the drop, which the full
sign-off run covers.
