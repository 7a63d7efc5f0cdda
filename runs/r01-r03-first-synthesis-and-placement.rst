.. ----------------------------------------------------------------------------
.. r01-r03-first-synthesis-and-placement.rst : first synthesis and placed trial
.. ----------------------------------------------------------------------------

==========================================
r01 to r03: first synthesis and placement
==========================================

1 Synthesis (r01)
=================

The full-size RTL at LANES = 4 was synthesized at SS with all three Vt,
registers kept and flip-flops mapped to DFFHQN so that placement can swap
them for scan flip-flops. The netlist has 70,342 cells, 16,433 of them
registers, and 10,359 um2 of cells besides 6,086 um2 of macros. The estimate
missed the clock by 17 ps on the ``sout_valid`` port path, because synthesis
counts the port budget from the clock source.

A second synthesis with the hierarchy kept counts the cells by unit. Its
total (71,078) differs from the flat run by 1%. The counts against the plan
are listed below.

===========================================  =======  ========
Part                                         Plan     r01
===========================================  =======  ========
Channelizer                                  12,000   21,378
History writer and rotators                  3,000    6,342
Sequencer, hold, tap link                    2,000    1,501
MAC array at 4 lanes                         10,000   8,862
Synthesis                                    12,000   30,627
Register file, crossings, ports, reset       2,000    2,278
Clock gates, bank wrappers, top              none     90
===========================================  =======  ========

The filters are over plan for two reasons. Their delay lines hold about
4,000 bits in the channelizer and 5,000 in the synthesis, which the fixed
240-tick latency and the arrival bounds of the specification (section 12)
force. The kit's usable flip-flops have an inverted output only, so each held
bit takes a flip-flop and an inverter or a hold multiplexer. The nine
time-shared 17-bit multipliers of each unit add about 7,000 cells. Nothing was
padded and nothing was cut. The planned size in the specification (section
11) was corrected to these figures.

2 Placement (r02, r03)
======================

The box was set from the synthesized area to 291.2 x 182.0 um (a height of
182 um at 1.6:1), which gives 53.2% utilization over the L at the floorplan
and 54.1% after placement. The placed design has 74,024 standard cells,
5,279 taps and the six macros.

r02 placed without setup repair and missed the func clock at SS by 47.5 ps
(ideal clocks, 5% OCV, 24.5 ps uncertainty), beyond the 5% of the period
(41 ps) that this stage allows. Its paths were not kept. r03 adds ``repair_timing``
with a 10 ps margin after ``repair_design``. It resized 10,332 cells (8,113
of them by Vt) and inserted 128 buffers.

=================  ========  ========
Figure             r02       r03
=================  ========  ========
Setup WNS (ps)     -47.5     +25.1
Setup TNS (ps)     n/a       0
Hold WNS (ps)      +11       +28.3
Cell area (um2)    12,103    12,148
SLVT cells         n/a       8.6%
=================  ========  ========

The density by region of r03 is listed below (DR-9). The regions are guides.
Seeding cells into them raised wire length by 40% and setup from -47 to
-168 ps in a trial, so placement is steered only by macro and pin places. No
region exceeds 54%, and the west strip, which the plan feared at 67%, is at
44%, because the register file sits in the north strip and carrier B's stages
spread into the MAC field.

=============  =========  ==========  =======  ==============
Region         Free um2   Cells um2   Density  Own registers
=============  =========  ==========  =======  ==============
Inside corner  1,061      536         50.5%    153 of 157
West strip     5,042      2,240       44.4%    3,055 of 5,568
North strip    858        388         45.2%    150 of 489
Bank row       4,382      2,105       48.0%    1,325 of 1,740
MAC field      7,320      3,640       49.7%    2,458 of 6,857
Lower leg      6,663      3,105       46.6%    3,929 of 7,130
=============  =========  ==========  =======  ==============

The picture of r03 is ``doc/zconv_placed.png``. The setup repair left buffer
and inverter pairs on some scan nets, so the floorplan check now follows
inverters as well as buffers when it traces the chains.

Not checked at this stage: clock tree, routing, parasitics, the FF corner and
the shift mode.
