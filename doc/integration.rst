.. ----------------------------------------------------------------------------
.. integration.rst : zconv integration notes for the chip
.. ----------------------------------------------------------------------------

========================
zconv integration notes
========================

1 Design
========

``zconv`` is the channel convolver of the channel emulator, a flat ASAP7 block
in an L-shaped outline with four ``fakeram_256x128`` history banks and two
``fakeregfile_64x64`` tap stores. It runs on ``clk`` at 1.2288 GHz and has a
register port on ``cfg_clk``. The chip places eight copies. Each copy has the
fading-profile generator in its notch, the deframer to the west and the
framer to the east. The ports work as the interface, section 2, describes.

Every figure below names the run of the runs record that produced it.
Sections 2 to 7 give release 1.0, whose clean-checkout sign-off (run r14)
gave SIGNOFF PASS with nothing pending. Release 1.1 is an ECO on that
layout, and section 8 gives all that it changes for the chip. Release 1.2
adds spare cells to the 1.1 layout, and section 9 gives them. Release 1.3
changes the rule of ``CLIP`` in the metal layers of the 1.2 layout, and
section 10 gives the change. Release 2.0 is a new layout of the 1.3
function with its registers and memories clock-gated, in the outline and
with the pins and abstract of 1.3, and section 11 gives what it changes for
the chip.

The hand-off folder ``build/zconv/handoff/`` is written by ``make handoff``
and holds the files below.

==========================  ======================================================
File                        Contents
==========================  ======================================================
``zconv.gds``               layout with fill. The macros are empty cells named
                            after their masters, because the kit has no layout
                            of either fake memory
``zconv.lef``               abstract
``zconv_SS.lib``            function mode timing model at SS, for setup
``zconv_FF.lib``            function mode timing model at FF, for hold
``zconv_shift_SS.lib``      scan shift timing model at SS, for setup
``zconv_shift_FF.lib``      scan shift timing model at FF, for hold
``zconv.v``                 netlist without fill cells
``zconv.spef``              parasitics, one extraction for every corner
``zconv_func_SS.sdc``       function mode constraints as the layout was timed,
                            input driver from the SS library
``zconv_func_FF.sdc``       the same, input driver from the FF library
``zconv_shift_SS.sdc``      shift mode constraints as the layout was timed,
                            input driver from the SS library
``zconv_shift_FF.sdc``      the same, input driver from the FF library
``hold_net_endpoints.rpt``  slack at every endpoint of the hold and coefficient
                            nets, setup at SS and hold at FF in both modes
``signoff_report.json``     report of the sign-off run
``signoff_summary.txt``     verdict, checks, open items and main figures
``manifest.txt``            size and SHA-256 of every file above
==========================  ======================================================

``make handoff-readback`` reads the LEF and each Liberty view under a
one-instance top, each constraints file on the netlist with only the
libraries of its corner loaded, and the SPEF on the netlist, each in a
session of its own. It fails on any pin, object or net that does not match,
on a library named other than its file, on a scan port without an arc in a
shift view, on constraints that name a library of another corner, and on a
driver without a load that no class below explains.

A driver whose net has no load, or that has no net, has no wire, so the
SPEF leaves it out. The parasitics read-back reports such drivers by class,
with their cells and units, and lists them one by one in
``loadless_drivers.txt`` beside its log. Each class is a rule on the cell,
its pins and its connections, not a list of instances. The unit of a cell
is its instance name less the last level. A cell that synthesis named
without a level takes the unit of the first named cells in its fan-out.
The classes are given below with their counts in the read-back of the 1.1
hand-off (r18 layout), in that of the 1.2 hand-off (r21), in that of the
1.3 hand-off (r26) and in that of the 2.0 hand-off (r31).

=============  ==========================================================  =====  =====  =====  =====
Class          Rule and reason                                             1.1    1.2    1.3    2.0
=============  ==========================================================  =====  =====  =====  =====
spare          Output of an instance named ``spare_cNN_KIND_N`` that has   0      1,155  1,139  1,155
               no net, while every input of the instance is driven by a
               tie cell ``spare_cNN_tie0_N`` or ``spare_cNN_tie1_N`` of
               the same cluster. The output stays open until a metal-only
               fix takes the spare (section 9). In 1.2 these are ``Y`` of
               the 1,045 gates and ``QN`` of the 110 flip-flops.
cut            Output of a released cell that the change file of a         0      0      2      0
               metal-only release (``flow/zconv/eco3_cut.tcl``) names,
               because the change moved its only load. In 1.3 these are
               the 1.1 gates that set ``CLIP`` and forced ``ID`` bit 0
               (section 10.3).
unused output  Output of a standard cell with two or more outputs,         148    148    148    158
               another of which drives a load. Synthesis used the cell
               for one output only. In 1.1 to 1.3 all are ``CON`` of
               ``FAx1`` (141 RVT, 7 LVT) whose sum ``SN`` is used, 61 in
               the four MAC lanes, 55 in ``u_synth`` (28 of them in
               ``u_mix``), 31 in ``u_chan`` and 1 in ``u_seq``. In 2.0
               they are 157 ``CON`` and one ``SN`` of ``FAx1``.
zero bits      Bit k of ``rd_out`` of ``fakeram_256x128`` or of            90     90     90     90
               ``rdata_out`` of ``fakeregfile_64x64`` whose write bit k
               is driven by a ``TIELO`` cell. The RTL stores 120 of a
               bank word's 128 bits and 35 of a tap entry's 64, writes
               the others as 0 and never reads them. These are bits 127
               to 120 of each history bank and 63 to 35 of each tap
               store.
Total                                                                      238    1,393  1,379  1,403
=============  ==========================================================  =====  =====  =====  =====

The 1.2 hand-off has the 238 drivers of 1.1, instance for instance, and
adds the 1,155 spare outputs. The 1.3 hand-off has 16 spare outputs fewer,
the spares that the change uses, and the two cut gates. The 2.0 hand-off is
a new synthesis with all 1,155 spare outputs open and 158 unused carries or
sums of full adders. No read-back found
a driver of no class. A gate whose output drives nothing, and a cell named
as a spare whose inputs no tie cell drives, fail the read-back
(``make handoff-readback-loadless-case``).

2 Outline
=========

The box is 1.6 times as wide as it is high, and the notch takes its part east
of half the width and north of 0.3 of the height (specification, section 9).
The notch corner lies on the site and row grid at (145.584, 54.54) um, 16 nm
west and 60 nm south of the nominal corner. The L area below is that of the
nominal notch, so the L as built is 11 um2 smaller. The core area is that of
the L as built. Coordinates count from the lower-left corner of the box.
These sizes hold for releases 1.0 to 3.0. Release 4.0 keeps the notch and
has a smaller box (section 13.1).

=================================  ============================================
Size                               Value
=================================  ============================================
Box, width x height                291.2 x 182.0 um
Die area                           52,998 um2
Notch                              x from 145.584 to 291.2 um, y from 54.54 to
                                   182.0 um
L area                             34,449 um2
L core area                        33,710 um2
Core margin                        1.08 um on every outer edge
Utilization over the L core        53.2% at the floorplan, 55.0% routed (r14)
=================================  ============================================

The abstract declares the L with an overlap shape. Its OBS section holds the
lower leg (0 0 291.2 54.54) and the upper arm (0 54.54 145.584 182.0) on the
layer ``OVERLAP``, and the same two rectangles on every layer that the block
uses (the Vt implants and M1 to M9), so the notch is free on every layer. The
size stays the box. The kit's technology LEF has its overlap layer commented
out, so the chip must add this line to its copy of the technology LEF, among
the layers:

.. code-block:: text

    LAYER OVERLAP TYPE OVERLAP ; END OVERLAP

A separate LEF holding only this line does not serve, because a technology
that has been read takes no new layers. Without the line, the abstract is
still read, with a warning, and the overlap shape is dropped. The routing
obstructions are read either way, but a placer then sees only the box, and
the generator must be placed in the notch by hand. ``make lef-check`` fails
the abstract if an obstruction enters the notch, a pin lies off its planned
edge, a port of the final DEF has no pin, or the size differs from the box.

The block keeps the notch free as follows, so the generator can be placed and
routed in it.

=================================  ============================================
Keep-out                           Extent
=================================  ============================================
Placement blockage                 the whole notch
Routing obstruction, M1 to M9      the notch less a band of 0.1 um along both
                                   notch edges, from (145.684, 54.64) um to the
                                   box corner
=================================  ============================================

The band is left open so that the generator's wires can reach the tap link
pins from the notch. The block's M1 and M2 rails on the notch's south edge
reach 9 nm into the notch, so the chip's M1 and M2 shapes must keep their
spacing from that edge.

3 Pins
======

Every signal pin is listed below, buses in one row. Coordinates are those of
the pin centres along the edge, from the routed layout of run r14. The pins on
the outer edges are 0.024 x 0.084 um and touch the box edge. The tap link
pins are 0.024 x 0.4 um and end on the notch edge. Bits of a bus are not
placed in index order, so the abstract gives each bit's place.

====================  ===  ==============  =====  ===============================  ======================
Port                  Dir  Edge            Layer  Centres (um)                     Neighbour
====================  ===  ==============  =====  ===============================  ======================
``clk``               in   north           M5     x 135.372                        chip clock tree
``cfg_clk``           in   north           M5     x 136.332                        chip clock tree
``rst_n``             in   north           M5     x 113.388                        chip reset
``cfg_rst_n``         in   north           M5     x 125.388                        chip reset
``reg_req``           in   north           M5     x 127.596                        register host
``reg_we``            in   north           M5     x 128.556                        register host
``reg_addr[7:0]``     in   north           M5     x 128.748 to 129.516             register host
``reg_wdata[31:0]``   in   north           M5     x 130.188 to 143.340             register host
``reg_ack``           out  north           M5     x 127.692                        register host
``reg_rdata[31:0]``   out  north           M5     x 130.668 to 143.532             register host
``sin_valid``         in   west            M4     y 44.076                         deframer
``sin_data[63:0]``    in   west            M4     y 29.484 to 45.324               deframer
``sin_ready``         out  west            M4     y 43.980                         deframer
``scan_en``           in   west            M4     y 111.660                        test controller
``scan_in[23:0]``     in   west            M4     y 109.932 to 112.236 (bits 9     test controller
                                                  to 3), 173.676 to 179.916
``scan_out[23:0]``    out  west            M4     y 109.260 to 112.140             test controller
``sout_valid``        out  east            M4     y 42.060                         framer
``sout_data[63:0]``   out  east            M4     y 28.716 to 41.100               framer
``sout_ready``        in   east            M4     y 42.732                         framer
``tap_valid``         in   notch west      M4     y 55.548                         fading generator
``tap_data[23:0]``    in   notch west      M4     y 56.028 to 67.068               fading generator
``tap_data[47:24]``   in   notch south     M5     x 146.604 to 157.644             fading generator
``tap_ready``         out  notch south     M5     x 158.124                        fading generator
====================  ===  ==============  =====  ===============================  ======================

The outer edges lie at x = 0 (west), x = 291.2 (east) and y = 182.0 (north),
and the notch edges at x = 145.584 (notch west) and y = 54.54 (notch south).
``tap_data`` bits 34 to 39 and 45 are reserved and read by nothing (interface,
section 2.3). VDD and VSS are the block's M9 straps (section 7).

4 Timing at the boundary
========================

4.1 Port budgets
----------------

Each budget is the part of the period that the neighbour may use, counted
from the mean clock arrival at the block's port registers. An input budget
covers the neighbour's clock-to-output and the wire to the pin, and an output
budget the wire from the pin and the neighbour's setup. The minimum delay is
0 on every port, so a neighbour must not launch before, or capture after, the
block's port registers are clocked. The neighbours' registers must therefore
be clocked with the block's port registers, which sit one insertion delay
(section 4.2) behind the ``clk`` pin. The budgets of each mode are given
below.

=============================================  ============  ===============  ===============
Ports                                          Clock         Function (ps)    Shift (ps)
=============================================  ============  ===============  ===============
``sin_valid``, ``sin_data``, ``sin_ready``     ``clk``       330              1,500
``sout_valid``, ``sout_data``, ``sout_ready``  ``clk``       410              1,500
``tap_valid``, ``tap_data``, ``tap_ready``     ``clk``       285              1,500
``reg_*``                                      ``cfg_clk``   4,500            1,500
``scan_in``, ``scan_out``, chains 0 to 22      ``clk``       410              1,500
``scan_in[23]``, ``scan_out[23]``              ``cfg_clk``   410              1,500
``scan_en``                                    both          held low         1,500 on each
``rst_n``, ``cfg_rst_n``                       none          813.8 maximum    813.8 maximum
=============================================  ============  ===============  ===============

The clocks are ``clk`` at 813.8 ps and ``cfg_clk`` at 10 ns in the function
mode, and both at 5 ns in the shift mode. Setup uncertainty is 24.5 ps on
``clk`` and 300 ps on ``cfg_clk`` in the function mode and 150 ps in the shift
mode, and hold uncertainty 8 ps throughout. Every input is taken as driven by
``BUFx4_ASAP7_75t_R``, every output drives 5 fF, and the sample outputs
10 fF. The resets are asynchronous at the pins and bounded only by the
maximum delay to the first synchronizer stage, with no hold check.

4.2 Clock arrival
-----------------

The insertion delay from each clock pin to its registers (16,242 on ``clk``
and 191 on ``cfg_clk``) is given below. The SS figures come from the routed
clock report, and the FF figures from the sign-off, which extracts the layout
again and reports the mean only.

============  ======  ===============  ==========  ======
Clock         Corner  Range (ps)       Mean (ps)   Run
============  ======  ===============  ==========  ======
``clk``       SS      282.9 to 308.6   301.2       r14
``cfg_clk``   SS      336.3 to 338.3   337.3       r14
``clk``       FF                       184.2       r14
``cfg_clk``   FF                       187.8       r14
============  ======  ===============  ==========  ======

The port registers lie close to their clock's mean, as given below, and the
port budgets of section 4.1 count from that mean. The sign-off counts the
port registers of ``clk`` together.

======================  ============  ======  ==========  ==================  ======
Interface               Clock         Corner  Registers   Worst from mean     Run
======================  ============  ======  ==========  ==================  ======
samples                 ``clk``       SS      139         -8.8 ps             r14
tap link                ``clk``       SS      45          -8.6 ps             r14
register port           ``cfg_clk``   SS      111         +1.0 ps             r14
samples and tap link    ``clk``       FF      219         +7.8 ps             r14
register port           ``cfg_clk``   FF      113         +0.8 ps             r14
======================  ============  ======  ==========  ==================  ======

The Liberty views carry the insertion delay of ``clk`` and ``cfg_clk`` as
clock tree path arcs, against which the chip's tree can be balanced.

4.3 Margins at the ports
------------------------

The worst slack of the paths through the ports is given below. No input hold
figure is reported apart from the hold net, so the block's worst hold slack
bounds the other inputs.

================================================  ==========  ===========  ======
Path                                              Corner      Slack (ps)   Run
================================================  ==========  ===========  ======
``tap_valid`` to the tap link register, setup     SS          +20.5        r14
worst output, setup (``scan_out[4]``)             SS          +163.5       r14
worst output, hold (``scan_out[13]``)             FF          +45.6        r14
``sout_ready`` and ``sin_valid`` to the hold      FF          +39.5        r32
copies, hold
any path of the block, hold                       FF          +9.3         r14
================================================  ==========  ===========  ======

The setup path from ``tap_valid`` is the worst of the whole block, so the
generator must keep to the tap link's budget.

4.4 Liberty views
-----------------

The block has a Liberty view of each mode at each corner, as listed below.
The SS views (0.63 V, 100 C) are used for setup and the FF views (0.77 V,
0 C) for hold, one corner each, and never two together in one corner. Each
view was written from the routed layout in a session of its own with one
mode and one corner loaded, because with both corners loaded the fast view
would take the slow clock-to-output. Each library is named after its file,
so the views of both modes can be read side by side.

======================  ==================  ======  ======  ==========================================
File                    Library             Mode    Corner  Ports with arcs
======================  ==================  ======  ======  ==========================================
``zconv_SS.lib``        ``zconv_SS``        func    SS      every port but ``scan_en``, at the
                                                            function clocks
``zconv_FF.lib``        ``zconv_FF``        func    FF      as ``zconv_SS.lib``
``zconv_shift_SS.lib``  ``zconv_shift_SS``  shift   SS      every port, with both clocks at 5 ns
                                                            (200 MHz)
``zconv_shift_FF.lib``  ``zconv_shift_FF``  shift   FF      as ``zconv_shift_SS.lib``
======================  ==================  ======  ======  ==========================================

The reserved ``tap_data`` bits 34 to 39 and 45 are read by nothing and have
no arc in any view. The function views hold ``scan_en`` low, so it has no
arc there. The shift views leave it free and give its setup and hold against
both clocks, the setup and hold of each ``scan_in`` bit and the
clock-to-output of each ``scan_out`` bit against the clock of its chain
(``cfg_clk`` for chain 23). They serve the chip's shift mode only, because
their arcs of the other ports follow the shift constraints and not the
function budgets. The models leave out the input driver, so the chip's own
driver counts at each input. The macros have typical views only and carry a
10% derate, so every figure through them is an estimate.

The constraints come in one file for each mode and corner. The two files of
a mode differ only in ``set_driving_cell``, which names the
``BUFx4_ASAP7_75t_R`` of that corner's library
(``asap7sc7p5t_INVBUF_RVT_SS_nldm_211120`` or
``asap7sc7p5t_INVBUF_RVT_FF_nldm_211120``), so each can be read with only
its own corner's libraries loaded.

5 Clocks and resets
===================

The two clocks are unrelated, and each domain has its own reset. ``rst_n``
and ``cfg_rst_n`` are active low and asynchronous at the pins, and each
passes a two-stage synchronizer in its own domain. No flip-flop has an
asynchronous reset, so each clock must run while its reset is asserted. A
core reset (``rst_n`` low) runs as follows (specification, section 7):

1. ``sin_ready``, ``tap_ready`` and ``sout_valid`` fall, and beats in the
   input and output registers are dropped. The hold is forced low, so the
   gated clocks run even with ``sout_ready`` low.
2. When the reset ends, the four banks and both tap stores are written to
   zero over 256 ``clk`` cycles (208 ns).
3. The core asks the register file for its settings, which resends every
   writable register and an end marker over the register crossing, so the
   programmed settings survive a core reset.
4. When the clear is over and the end marker has arrived, ``sin_ready`` and
   ``tap_ready`` rise in the same cycle.

The ports are ready only after both the clear and the resend, and the resend
runs at the pace of ``cfg_clk``. The neighbours must wait for ``sin_ready``
and ``tap_ready`` and not count cycles. A register-file reset
(``cfg_rst_n`` low) returns the registers to their reset values and leaves
the core running on the settings it holds. Each reset must be low for at
least three rising edges of its own clock. Each port behaves as below during
and after each reset (interface, section 4). In the table, edge N is the
N-th rising edge of the port's clock after its reset falls.

==============  =======================================  ==================================  ======================================
Port            ``rst_n`` low                            After ``rst_n`` rises               ``cfg_rst_n`` low
==============  =======================================  ==================================  ======================================
``sin_ready``   low from edge 5                          low until the clear and resend end  unaffected
``tap_ready``   low from edge 5                          low until the clear and resend end  unaffected
``sout_valid``  low from edge 5, a waiting beat is       low until the first output beat     unaffected
                dropped
``sout_data``   0 from edge 5                            0 until the first output beat       unaffected
``sout_ready``  ignored, may be low throughout           advance permission                  unaffected
``reg_ack``     core register writes acknowledged at     normal                              low from edge 4, requests not
                once                                                                         accepted
``reg_rdata``   normal                                   normal                              0 from edge 4
``scan_out``    undefined                                undefined in the function mode      undefined
==============  =======================================  ==================================  ======================================

``sout_ready`` is an advance permission, not a reply to ``sout_valid``. A low
``sout_ready`` holds the whole datapath in the next cycle, whether a beat is
waiting or not. The framer must raise it without waiting for ``sout_valid``
and keep it high between beats to take one beat every five cycles. A framer
that raises it for one cycle per beat holds the block for four cycles of
every five (interface, section 2.2).

6 Test
======

Every flip-flop is scanned. The scan ports are listed below.

==================  ===  =====  ======================================================
Port                Dir  Width  Use
==================  ===  =====  ======================================================
``scan_en``         in   1      shift enable of every chain and test enable of every
                                clock gate, low in the function mode
``scan_in[23:0]``   in   24     chain inputs
``scan_out[23:0]``  out  24     chain outputs
==================  ===  =====  ======================================================

The chains are stitched in placement order, and no chain changes clock. Their
lengths from the routed layout are given below (``make scan-shift``).

===============  ============  =====================================  ======
Chains           Clock         Flip-flops                             Run
===============  ============  =====================================  ======
0 to 22          ``clk``       706 each, 707 on chains 1, 4, 9, 14    r14
23               ``cfg_clk``   191                                    r14
===============  ============  =====================================  ======

In the shift mode both clocks come from the tester at 5 ns, and ``rst_n`` and
``cfg_rst_n`` are held inactive. Every port has the 1.5 ns budget of
section 4.1, and ``scan_en`` is timed on both clocks. The shift mode has
+593.1 ps of setup slack at SS and +9.3 ps of hold slack at FF (r14). The
shift views of section 4.4 let the chip time the shift paths through its
scan ports.
``scan_out`` has no defined value during a reset or in the function mode,
because some chains end on data registers without reset.

7 Power
=======

VDD and VSS run on M1 and M2 rails on every row and on the straps below. M5
straps of their own cross each macro's M4 supply pins, M7 carries only the via stack under
the M9 straps, and the M8 and M9 mesh is joined to M6 through via stacks.
M8 and M9 carry no signal.

=====  =========  ==========  ============  ==========  ======================================
Layer  Direction  Width (um)  Spacing (um)  Pitch (um)  Notes
=====  =========  ==========  ============  ==========  ======================================
M1     along x    0.018                     0.54        on every row edge, VDD and VSS in turn
M2     along x    0.018                     0.54        over the M1 rails
M5     along y    0.120       0.072         5.40
M5     along y    0.120       0.420         1.08        over each macro, across its M4 pins
M6     along x    0.288       0.096         5.40
M7     along y    0.544       3.456         8.00        under the M9 straps only
M8     along x    1.600       2.400         8.00
M9     along y    1.600       2.400         8.00        VSS at x = 3.08 + 8k, VDD at 7.08 + 8k
=====  =========  ==========  ============  ==========  ======================================

The drop analysis takes the bump sites below as ideal supplies. Each site is
fed over the M9 straps of its net that lie under its pad, at three heights
5.33 um apart, which gives 90 VDD and 66 VSS points (``make power-sources``).
No site lies in the notch.

=========  ===============================  ======  =====  ======
Net        Sites (um)                       Pad     Layer  Count
=========  ===============================  ======  =====  ======
VDD        (25 + 50i, 25 + 50j)             16 um   M9     15
VSS        (50 + 50i, 25 + 50j)             16 um   M9     11
=========  ===============================  ======  =====  ======

The block's own static drop and power at the workload are given below. The
drop is that of the block alone. The chip's drop from the supply to the bump
sites adds to it.

======================================  =====================================  ========
Figure                                  Value                                  Run
======================================  =====================================  ========
Static drop, VDD                        1.81% (12.7 mV) at ``u_taps_a``,       r14
                                        limit 2%
Static drop, VSS                        1.59% (11.1 mV) at ``u_taps_b``,       r14
                                        limit 2%
Power at the workload, TT               102.7 mW                               r14
Of which macros                         41.3 mW                                r14
Of which clock network                  10.5 mW                                r14
======================================  =====================================  ========

The workload is the bench run ``workload`` (seed 1) in the function mode at
the function mode's clock periods. Its activity comes from a simulation
without cell delays, so glitch power is left out. The drop adds
3 mW for each bank and 1 mW for each tap store. Both the power and the drop
rest on the macros' typical views and are estimates.

8 Release 1.1
=============

8.1 Registers
-------------

Release 1.1 adds two sticky flags to ``STATUS`` and a new ``ID`` value
(interface, section 3). Software tells the releases apart by ``ID``.

==========  ===============  ===============  ===========================================
Register    1.0              1.1              Change
==========  ===============  ===============  ===========================================
``ID``      0x5A43_0001      0x5A43_0002      new value
``STATUS``  bits 4:3 read 0  bit 3 ``CLIP``,  set by a full-scale output word and by a
            writes ignored   bit 4 ``MISS``   missed input slot, cleared by a core reset
                                              or a write of 1 (write-one-to-clear)
==========  ===============  ===============  ===========================================

A write of ``STATUS`` that clears a flag is acknowledged like a write of
``CTRL``, once the core has cleared the flag, and a read shows the change
within 80 ``cfg_clk`` cycles. The ports, their timing and the reset
behaviour are otherwise those of 1.0.

8.2 Layout
----------

The change was made on the released final database, so the outline, the
pins, their order and every released cell's place are unchanged, and the
sign-off's frozen check confirms it against the 1.0 layout (run r17). The
power grid and the bump sites are the same, and the chip's power sources
stay as in section 7. The cells added are listed below by group.

==============================  =====  ==============================================
Group                           Cells  Place (um, lower-left corner of the die)
==============================  =====  ==============================================
full-scale detect and load      52     by the output data registers at the east
                                       edge (x 272 to 286, y 26 to 44), and the load
                                       gate at x 153 to 257, y 47 to 54
missed-slot detect              10     between the input port and the hold copies
                                       (x 51 to 150, y 48 to 101)
flags, clear decode, status     29     by the status word in the register file
word and copy, six scan flops          (x 116 to 146, y 129 to 177)
register port decode, read      35     by the register port at the north edge
data, write of ``STATUS``              (x 126 to 137, y 169 to 181)
buffers of the repair           9      one length buffer on the load gate's net
                                       and eight hold buffers, on the new scan
                                       links, the register port and ``sin_valid``
==============================  =====  ==============================================

The six new flip-flops are scan flip-flops on the existing clock leaves of
the status word. The four of ``clk`` sit one each in chains 0, 10, 11 and
12, which grow to 707 flops, and the two of ``cfg_clk`` in chain 23, which
grows to 193 (``make scan-shift``, run r17). The core chains are 706 or 707
flops long, as in 1.0.

8.3 Figures
-----------

The figures of release 1.1 are given below against those of 1.0. The
routed hold at FF, the drop and the power are those of 1.0 to within their
last digit.

=====================================  ============  ============  ======
Figure                                 1.0 (r14)     1.1 (r18)     Unit
=====================================  ============  ============  ======
setup slack at SS                      +20.5         +21.0         ps
hold slack at FF                       +9.3          +9.3          ps
shift mode, setup at SS                +593.1        +588.5        ps
clock skew, port skew                  22.6, 16.3    22.6, 16.3    ps
static drop, VDD and VSS               1.81, 1.59    1.81, 1.59    %
power at the workload                  102.7         102.7         mW
placed cells                           76,983        77,118
=====================================  ============  ============  ======

The hand-off folder of release 1.1 is ``build/eco1/handoff/``, written by
``make handoff LAYOUT=build/eco1 HANDOFF_DIR=build/eco1/handoff`` with the
report of its release run. It holds the files of section 1, made from the
1.1 layout.

9 Release 1.2
=============

9.1 Spare cells
---------------

Release 1.2 adds spare cells to the 1.1 layout and changes nothing else in
the function, the ports or the timing at the boundary. The cells wait for a
fix that is made in the metal layers alone (specification, section 13).
There are 55 clusters, each with the cells below, on a grid of 36.13 um
columns over both legs of the L, with four clusters in each of the seven
squares that hold the register file, the hold and sequencer, the tap link
and the two sample ports. The table gives the cells over all clusters.

=========  ===========  =====  =================================================
Kind       Cell         Total  Inputs
=========  ===========  =====  =================================================
``and2``   ``AND2x2``   165    tied low
``or2``    ``OR2x2``    165    tied high
``nand2``  ``NAND2x1``  110    tied low
``nor2``   ``NOR2x1``   110    tied high
``inv``    ``INVx1``    165    tied low
``aoi22``  ``AOI22x1``  55     tied low
``oai22``  ``OAI22x1``  55     tied low
``ao22``   ``AO22x1``   55     tied high
``xor2``   ``XOR2x1``   55     tied low
``buf2``   ``BUFx2``    55     tied high
``buf4``   ``BUFx4``    55     tied high
``flop``   ``SDFHx1``   110    ``D``, ``SI``, ``SE`` tied low, ``CLK`` tied high
``tie0``   ``TIELOx1``  110    drives up to 16 spare inputs
``tie1``   ``TIEHIx1``  110    drives up to 16 spare inputs
Total                   1,375  147.5 um2 of cell area
=========  ===========  =====  =================================================

All are LVT, and every output is open. A cell is found by its name,
``spare_cNN_KIND_N``, with ``NN`` the cluster from 00 to 54 and ``KIND`` one
of ``and2``, ``or2``, ``nand2``, ``nor2``, ``inv``, ``aoi22``, ``oai22``,
``ao22``, ``xor2``, ``buf2``, ``buf4``, ``flop``, ``tie0`` and ``tie1``. The
tie nets are named after their tie cell with ``_out`` appended. The spare
flip-flops are on no scan chain and carry no clock, so the chains, the
clock tree and its arrival at the ports are those of 1.1. By the kit's state
tables the spares leak 10.8 uW at SS (specification, section 13.5), and the
power on the workload rose by 6 uW at TT (runs r18 and r20).

9.2 Layout
----------

The spares were added on the 1.1 final database. The ports, the pins and
their order, the outline and every released cell's place are unchanged,
and so are the logic and the clock tree, which the sign-off's frozen check
confirms against the 1.1 layout (run r20). The abstract is that of 1.0
and 1.1 byte for byte. The power grid and the supply sources are those of
1.1, so the chip's bump sites stay as in section 7. Fill was removed under
the spares only (5,369 fill cells), and the router rerouted 332 nets, the
220 tie nets and released nets beside the new cells.

A fix in the metal layers takes a spare by cutting the branch of its tie
net at the input and wiring the input and the output to the logic. A spare
flip-flop also needs its ``CLK`` moved from the tie net to the clock leaf
of the logic that it joins, and that leaf's hold and skew must be timed
again. Such a change is judged with the base layers frozen.

9.3 Figures
-----------

The figures of release 1.2 are given below against those of 1.1.

=====================================  ============  ============  ======
Figure                                 1.1 (r18)     1.2 (r21)     Unit
=====================================  ============  ============  ======
setup slack at SS                      +21.0         +19.6         ps
hold slack at FF                       +9.3          +9.3          ps
shift mode, setup at SS                +588.5        +588.4        ps
clock skew, port skew                  22.6, 16.3    22.6, 16.3    ps
static drop, VDD and VSS               1.81, 1.59    1.81, 1.59    %
power at the workload                  102.693       102.699       mW
placed cells                           77,118        78,493
cell area                              12,323.2      12,470.8      um2
=====================================  ============  ============  ======

Setup at SS fell by 1.4 ps. The block's worst path in release 1.2 runs
from ``tap_valid`` to the tap link register (section 4.3), so the
generator's margin on that input is 19.6 ps. The hand-off folder of release 1.2 is
``build/eco2/handoff/``, written by ``make handoff LAYOUT=build/eco2
HANDOFF_DIR=build/eco2/handoff`` with the report of its release run.

10 Release 1.3
==============

10.1 Change at the ports and registers
--------------------------------------

Release 1.3 changes one rule and one constant, and no port. ``STATUS.CLIP``
is set by a beat loaded into the output register whose output narrowing
saturated in any of its four words, that is whose rounded value lay above
32767 or below -32768. A beat that rounds to exactly 32767 or -32768 leaves
it alone, and the narrowings upstream of the carrier sum do not count
(interface, section 3). ``ID`` reads 0x5A43_0003. Every other rule of
``CLIP`` is that of 1.2. The core gains four registers, one saturation flag
for each word, which load with the beat and hold with it:

=========================================  ============================  ===========
Register                                   Clock                         Scan chain
=========================================  ============================  ===========
``u_synth.u_mix.out_sat[0]``, ``[2]``      ``clknet_leaf_151__017075_``  2
``u_synth.u_mix.out_sat[1]``, ``[3]``      ``clknet_leaf_155__017075_``  22
=========================================  ============================  ===========

Both leaves belong to the gated clock of ``u_synth``, which also clocks
``out_data``. Chains 2 and 22 grow from 706 to 708 flip-flops, so a scan
load takes 708 shifts, one more than in 1.2. The other chains are unchanged.

10.2 Spares used and left
-------------------------

The change is made from spare cells of clusters 19, 21 and 22, which lie
in the east half of the lower leg (x 198 to 283 um, y 33 to 42 um). The
table gives the spares used and left by kind (``make spare-check``, run r25).

=========  ====  =====
Kind       Used  Left
=========  ====  =====
``and2``   2     163
``or2``    1     164
``nand2``  2     108
``nor2``   3     107
``inv``    0     165
``aoi22``  2     53
``oai22``  2     53
``ao22``   0     55
``xor2``   0     55
``buf2``   0     55
``buf4``   0     55
``flop``   4     106
Total      16    1,139
=========  ====  =====

Used flip-flops take the names of their registers, and used gates keep
their spare names. Every cell of the L lies within 34.2 um of a cluster
that keeps each kind.

10.3 Masks
----------

The change is made in the metal layers alone. The base layers, every cell
place and the fill are those of 1.2, and so are the ports, the pins, their
order and the outline, which the sign-off's frozen check confirms against
the 1.2 DEF (run r25). The change remakes seven masks: M1 (the pads of the
new V1 vias), V1, M2, V2, M3, V3 and M4. V4, M5 to M9 and the vias between
them keep every shape, so the power grid and the chip's bump sites stay as
in section 7. The abstract is that of 1.0 to 1.2 byte for byte.

No cell can be removed in the metal layers, so the cells of 1.1 that
decided ``CLIP`` from the output codes stay. The full-scale compare still
switches with ``out_data``, and the gate that set the flag from it
(``eco1_clip_event``) and the gate that forced ``ID`` bit 0 low
(``eco1_read0_d``) now drive nothing. The hand-off read-back reports these
two outputs as cut by the change (section 1).

10.4 Figures
------------

The figures of release 1.3 are given below against those of 1.2.

=====================================  ============  ============  ======
Figure                                 1.2 (r21)     1.3 (r26)     Unit
=====================================  ============  ============  ======
setup slack at SS                      +19.6         +19.5         ps
hold slack at FF                       +9.3          +9.3          ps
shift mode, setup at SS                +588.4        +588.4        ps
clock skew, port skew                  22.6, 16.3    22.6, 16.3    ps
static drop, VDD and VSS               1.81, 1.59    1.81, 1.59    %
power at the workload                  102.699       102.710       mW
placed cells                           78,493        78,493
cell area                              12,470.8      12,470.8      um2
=====================================  ============  ============  ======

The hand-off folder of release 1.3 is ``build/eco3/handoff/``, written by
``make handoff LAYOUT=build/eco3 HANDOFF_DIR=build/eco3/handoff
READBACK_CUT=flow/zconv/eco3_cut.tcl`` with the report of its release run.

11 Release 2.0
==============

11.1 Boundary
-------------

Release 2.0 is a new layout of the 1.3 function, with its registers and
memories clock-gated by their load conditions (specification, section 15).
The ports, the register map, ``ID`` (0x5A43_0003), the latency and the
throughput are those of 1.3, and software sees no difference. The pins are
copied from 1.3, and the sign-off's frozen check holds the ports, the pins,
their order and the outline to the 1.3 pins (run r30). The abstract is the
1.3 abstract byte for byte, so 2.0 drops into the chip in place of 1.3.
Every mask is new, and the bump sites of section 7 stand.

11.2 Port timing
----------------

The Liberty views of 2.0 differ from those of 1.3 in their timing. The
table gives, for each interface, the worst setup and hold constraint over
its pins and the longest clock to output at the smallest load and input
slew, in ps, from the function views (``make liberty-ports``, 1.3 views of
run r25 against 2.0 views of run r30).

===============  ================  ==========  ==========  ==========  ==========
Interface        Arc               1.3 SS      2.0 SS      1.3 FF      2.0 FF
===============  ================  ==========  ==========  ==========  ==========
samples in       setup                  157.6       115.7        68.3        50.4
samples in       hold                   220.6       231.3       148.9       156.6
samples in       clock to output        519.8       521.8       298.3       297.9
samples out      setup                  -19.0         7.8       -13.8         5.5
samples out      hold                   239.7       271.3       154.9       170.9
samples out      clock to output        420.4       428.1       239.4       247.0
tap link         setup                  261.4       183.2       110.9        75.9
tap link         hold                   216.3       246.7       148.2       160.4
tap link         clock to output        417.6       439.2       247.8       251.7
register port    setup                  432.2       327.6       181.2       139.1
register port    hold                   304.1       300.7       174.2       176.4
register port    clock to output        468.6       469.2       253.2       254.0
===============  ================  ==========  ==========  ==========  ==========

Each figure counts from the clock pin, whose mean insertion delay at SS is
310.7 ps in 2.0 (run r30). The port budgets of section 4.1 are met in 2.0
as in 1.3, but a chip timed on the 1.3 views must be timed again on the 2.0
views. The largest changes are the hold of ``sout_ready`` and of the tap
link inputs (31.6 and 30.4 ps more at SS) and the clock to output of
``tap_ready`` (21.6 ps more at SS). The shift views differ from 1.3 alike.

11.3 Power
----------

Release 2.0 draws 75.69 mW at the workload, against 102.71 mW for 1.3
(run r26), on the same run and window. The power by group is given below
(``make power-groups``), with the prediction of run r27.

====================  ==========  ==========  ==========
Group                 1.3 (r26)   predicted   2.0 (r31)
====================  ==========  ==========  ==========
Flip-flops            34.22       25.88       26.38
Clock tree buffers    10.50       7.25        8.66
Clock gates           0.05        0.52        0.14
Macros                27.33       10.28       10.24
Macro allowance       14.00       14.00       14.00
Combinational         16.62       16.49       16.28
All                   102.71      74.4        75.69
====================  ==========  ==========  ==========

Leakage is 0.90 mW, of which 0.77 mW is the macros' own. The 14 mW
allowance that the limits add for the macros is fixed, so the block's own
power fell from 88.7 to 61.69 mW.

11.4 Clock gates
----------------

The block has 108 clock gates, against 13 in 1.3: the seven region gates of
the hold, four bank gates, two tap store read gates, two tap store write
gates and 93 load gates, 85 of them behind the region gates. Of the 16,443
flip-flops, 6,429 (39%) sit behind a load gate. In the workload run a load
gate passes 9.7% of the clock edges on average over its flip-flops, the
region gates pass every edge, since the workload never holds, and the macro
clock pins run on the shares of the specification, section 15.2
(``make gate-shares``, activity of run r31). The hold decision reaches the
same 13 gate enables as in 1.3.

11.5 Spares and test
--------------------

The 55 spare clusters of the 1.2 plan, 1,375 cells, are placed with the
design (specification, section 15.7). Every cell of the L lies within 34.9 um of a cluster, against the reach of 54 um, and no spare lies in the keep-out of a clock gate (``make spare-check``, run r30). All 110 spare flip-flops stay off the chains with their clock tied. The 24 scan chains hold
706 or 707 flip-flops on ``clk`` and 193 on ``cfg_clk`` (run r30). A test
generator must treat each load gate as a load enable in capture, because a
flip-flop behind a closed gate keeps its value.

11.6 Figures
------------

The figures of release 2.0 are given below against those of 1.3.

=====================================  ============  ============  ======
Figure                                 1.3 (r26)     2.0 (r31)     Unit
=====================================  ============  ============  ======
setup slack at SS                      +19.5         +27.3         ps
hold slack at FF                       +9.3          +9.5          ps
shift mode, setup at SS                +588.4        +549.9        ps
clock skew, port skew                  22.6, 16.3    24.0, 16.6    ps
mean clock arrival at SS               304.5         310.7         ps
static drop, VDD and VSS               1.81, 1.59    1.06, 1.17    %
power at the workload                  102.710       75.691        mW
cells after synthesis                  70,243        64,851
placed cells                           78,493        74,669
cell area                              12,470.8      12,115.9      um2
clock gates                            13            108
SLVT share                             8.3           11.9          %
=====================================  ============  ============  ======

The SLVT shares are those of the own checks of runs r25 and r30.

The hand-off folder of release 2.0 is ``build/r2/handoff/``, written by
``make handoff LAYOUT=build/r2 HANDOFF_DIR=build/r2/handoff`` with the
report of its release run.

12 Release 3.0
==============

12.1 Clock and rates
--------------------

Release 3.0 is the 2.0 block closed at 1.35168 GHz (739.8 ps), in the 1.3
outline and pins (specification, section 16). The RTL, the register map,
``ID`` (0x5A43_0003), the latency of 240 ticks and the throughput of one
beat every fifth cycle are those of 2.0. Every sample rate scales with the
clock: the antennas run at 270.336 Msps, carrier A at 135.168 Msps and
carrier B at 33.792 Msps, and the clock stays ten times the carrier A rate.
A chip that feeds 245.76 Msps at 1.35168 GHz gives the block a beat every
5.5 cycles, so the block holds in every other slot; the rates do not
resample, they follow the clock. ``cfg_clk`` stays 100 MHz and the scan shift
200 MHz. The sign-off times the function mode at 739.8 ps (run r36), and
the shift mode is unchanged.

12.2 Boundary and port budgets
------------------------------

The pins are copied from 1.3, and the frozen check held the ports, pins,
pin order and outline to the 1.3 pins (run r36). The abstract is that of
1.3 and 2.0. The port budgets of section 4.1 stay in ps, because the
neighbours' wires do not shrink with the clock; what is left of the cycle
after a budget shrinks by 74.0 ps, and every crossing and reset bound is
one core period, 739.8 ps. In run r36 the port budgets are met at SS with
the worst ``tap_valid`` path +11.3 ps, the worst of the whole block.

12.3 Port timing
----------------

The Liberty views of 3.0 are timed at 739.8 ps, and differ from those of
2.0 in their timing. The table gives, for each interface, the worst setup
and hold constraint over its pins and the longest clock to output at the
smallest load and input slew, in ps, from the function views
(``make liberty-ports-3.0``, 2.0 views of run r40, which are those of the
2.0 hand-off, against 3.0 views of run r36).

===============  ================  ==========  ==========  ==========  ==========
Interface        Arc               2.0 SS      3.0 SS      2.0 FF      3.0 FF
===============  ================  ==========  ==========  ==========  ==========
samples in       setup                  115.7        92.4        50.4        35.0
samples in       hold                   231.3       218.0       156.6       149.4
samples in       clock to output        521.8       532.1       297.9       294.9
samples out      setup                    7.8       -12.8         5.5       -25.7
samples out      hold                   271.3       231.3       170.9       150.6
samples out      clock to output        428.1       413.6       247.0       245.8
tap link         setup                  183.2       148.4        75.9        58.7
tap link         hold                   246.7       207.0       160.4       145.5
tap link         clock to output        439.2       401.4       251.7       240.6
register port    setup                  327.6       303.4       139.1       132.5
register port    hold                   300.7       294.6       176.4       169.7
register port    clock to output        469.2       453.2       254.0       247.1
===============  ================  ==========  ==========  ==========  ==========

Each figure counts from the clock pin, whose mean insertion delay at SS is
307.4 ps in 3.0 (run r38). Every setup and hold constraint of the sample
and tap interfaces falls, by up to 40.1 ps on the hold of ``sout_ready``, and ``tap_ready`` leaves 37.8 ps
sooner; only the clock to output of ``sin_ready`` grows, by 10.3 ps. A chip
timed on the 2.0 views must be timed again on the 3.0 views, at 739.8 ps,
which shrinks what is left of each neighbour's cycle by 74.0 ps. The scan
setup against ``cfg_clk`` in the function views moves from -113.5 to
-4.2 ps at SS, for the reason given in section 12.7. The shift views
differ from 2.0 alike.

12.4 Power
----------

Release 3.0 draws 82.498 mW at the workload at 1.35168 GHz (run r38),
against 75.691 mW for 2.0 at 1.2288 GHz (run r31) and the goal of 88.7 mW,
on the same run, whose window is 9,832 ns long at the faster clock. The
power by group is given below (``make power-groups`` on the power folder of
the release run), with the prediction of run r34.

====================  ==========  ==========  ==========
Group (mW)            2.0 (r31)   predicted   3.0 (r38)
====================  ==========  ==========  ==========
Flip-flops            26.38       29.02       29.45
Clock tree buffers    8.66        9.93        9.28
Clock gates           0.14        0.15        0.16
Macros                10.24       11.19       11.24
Macro allowance       14.00       14.00       14.00
Combinational         16.28       18.02       18.36
All                   75.69       82.31       82.50
====================  ==========  ==========  ==========

The switching groups grow by about the clock's 1.1. Leakage is 0.93 mW
against 0.90 mW, of which 0.77 mW is the macros' own; the SLVT cells add
about 0.03 mW.

12.5 Vt mix and margins
-----------------------

Flip-flops, clock gates and clock buffers stay LVT as in 2.0. Synthesis at
high effort and the repair stages put SLVT cells on the data paths that
miss in LVT: 12,101 of 72,198 cells, 16.8%, against the limit of 32% and
11.9% in 2.0 (``make vt-mix``, run r36). The margins are thin: setup +11.3 ps
at SS and hold +9.4 ps at FF in both modes (run r38), beside +27.3 and
+9.5 ps in 2.0. The hold nets of the specification, section 16.2, keep at
least +38.6 ps against their shortened budgets. Each mode's clock latency
and skew are in section 12.6.

12.6 Figures
------------

The figures of release 3.0 are given below against those of 2.0.

=====================================  ============  ============  ======
Figure                                 2.0 (r31)     3.0 (r38)     Unit
=====================================  ============  ============  ======
clock period                           813.8         739.8         ps
setup slack at SS                      +27.3         +11.3         ps
hold slack at FF                       +9.5          +9.4          ps
shift mode, setup at SS                +549.9        +496.4        ps
clock skew, port skew                  24.0, 16.6    24.9, 14.9    ps
mean clock arrival at SS               310.7         307.4         ps
static drop, VDD and VSS               1.06, 1.17    1.51, 1.65    %
power at the workload                  75.691        82.498        mW
cells after synthesis                  64,851        63,147
placed cells                           74,669        72,198
cell area                              12,115.9      11,964.7      um2
SLVT share                             11.9          16.8          %
hold buffers (``make hold-buffers``)   4,438         3,255
=====================================  ============  ============  ======

The SLVT shares are those of the own checks of runs r30 and r36.

The hand-off folder of release 3.0 is ``build/r3/handoff/``, written by
``make handoff-3.0`` with the report of its release run.

12.7 Scan chain ends
--------------------

The ``cfg_clk`` chain, chain 23, is ordered by nearest neighbour from its
scan input in every release, so the ordering by clock branch of 3.0 leaves
it alone. Its first flip-flop lies in the register block, about 124 um east
of ``scan_in[23]`` in both layouts. The setup of ``scan_in[23]`` against
``cfg_clk`` moved from -113.5 to -4.2 ps (section 12.3) because the repair
buffered that wire differently. The path is given below at SS, on the
routed layouts with their extracted parasitics and 10 ps of input slew.

=================================  ===========================  ===========================
Figure                             2.0                          3.0
=================================  ===========================  ===========================
first flip-flop                    ``u_regs.xfer_index_q[1]``   ``u_regs.xfer_index_q[2]``
distance from the pin (um)         124.5                        124.0
routed wire to SI (um)             126.5                        127.6
cells on the wire                  BUFx10, hold buffer BUFx4    BUFx2, two INVx1
data arrival at SI (ps)            104.0                        191.8
slew at SI (ps)                    15.8                         122.8
library setup (ps)                 14.6                         32.5
``cfg_clk`` arrival (ps)           331.6                        320.2
=================================  ===========================  ===========================

The data arrives 87.8 ps later, the setup grows by 17.9 ps at the slower
slew and the clock arrives 11.4 ps sooner, 117.1 ps in all, against the
109.3 ps by which the views move at their own slews.

The core chains moved with the ordering. In 2.0 each band walks east and
back west, so both ends lie near the west edge. From 3.0 a band visits its
clock branches in turn, and ends on the westmost flip-flop of its second
branch, wherever that lies. The table gives every chain end that the
ordering moved by more than 10 um, as the distance in x plus y from its pin
on the 3.0 placement with each ordering, and with the ends kept at the pins
as described below.

=========  ======  ============  ============  ============
Chain      End     2.0 order     3.0 order     ends at pins
=========  ======  ============  ============  ============
2          last    74.1          162.2         74.1
3          last    79.2          164.6         78.1
4          last    83.6          169.1         82.7
5          last    106.5         180.1         157.7
6          first   164.1         181.0         180.6
6          last    166.2         183.5         165.0
7          first   170.2         189.6         166.2
7          last    167.5         187.4         186.3
8          first   173.3         193.5         171.0
8          last    172.5         192.1         192.3
9          first   185.6         196.1         176.2
9          last    178.3         197.9         195.5
18         last    44.6          104.4         99.9
19         first   131.7         142.9         138.6
20         first   129.8         162.2         130.4
21         last    68.3          103.7         68.3
22         last    71.6          112.8         70.8
=========  ======  ============  ============  ============

The first flip-flop of chain 5 moved nearer, from 160.2 to 105.8 um. The
placement setting ``scan_ends_at_pins``, off in releases 1.0 to 3.0, starts
each chain at its flip-flop nearest the scan input and ends it at the one
nearest the scan output, measured from the pins as placed, and keeps each
clock branch of a chain in one run. On the 3.0 placement it keeps the 350
links across branches and shortens the scan links from 47,788 to
42,208 um. The bands of chains 5 to 9 lie in the south of the L, far from
the pins in any order, and chain 18 keeps a far end because the flip-flops
nearest its pins share one branch.

13 Release 4.0
==============

13.1 Outline
------------

Release 4.0 is the 2.0 block at 1.2288 GHz in a smaller L (specification,
section 17). The RTL, the register map, ``ID`` (0x5A43_0003), the latency,
the throughput, the constraints and the port budgets are those of 2.0, so
software sees no difference. The box is 270.896 x 173.36 um, 46,962 um2
against 52,998 um2, which saves 6,036 um2 a copy and 48,287 um2 over the
chip's eight copies. The generator's notch keeps its size, 145.616 x
127.46 um, and its place at the box's northeast corner; its corner moves
from (145.584, 54.54) to (125.28, 45.90) um in the block's frame, because
the west arm is 20.304 um narrower and the lower leg 8.64 um lower. A chip
that abuts the generator to the notch keeps the generator's own frame and
moves the block by (20.304, 8.64) um to the northeast, so the notch edges
stay where they were.

The box is 1.56:1 and the notch takes 39.5% of it, where section 2 gives
1.6:1 and 35% for 1.0 to 3.0. 4.0 departs from both because a smaller
1.6:1 box would shrink the generator's room, which this release cannot
change.

The abstract is a new L with the notch free on every layer and every port a
pin on its edge (``make lef-check``, which also holds the notch to the 1.3
size and the tap link pins to their places against it).

13.2 Pins
---------

The ports and the order of the pins along each edge are those of 1.3, and
the sign-off's frozen check holds both against the 1.3 pins (run r47). The
pins move with their edges, as given below in the block's frame.

==============================  ===========  =========================================
Interface                       Edge         Place in 4.0 against 1.3 to 3.0
==============================  ===========  =========================================
tap link                        notch edges  unmoved against the notch corner
register port, clocks, resets   north        same offset from the notch's west edge,
                                             x 93.1 to 123.2 um
samples in                      west         same height, y 29.5 to 45.3 um
scan                            west         same offset from the north edge,
                                             y 100.6 to 171.3 um
samples out                     east         same height, y 28.7 to 42.7 um
==============================  ===========  =========================================

In the chip's frame, with the notch held, the tap link and north pins do
not move. The east edge stays, and the output sample pins rise 8.64 um with
the south edge. The west edge moves 20.304 um east, the input sample pins
rise 8.64 um with the south edge, and the scan pins keep their height.

13.3 Supply
-----------

The bump pitch of the chip stays 50 um, so 20 bump sites (11 VDD, 9 VSS)
lie over the block against 26, at the same grid from the box's southwest
corner (``signoff/zconv_4_power.toml``). The sites assume, as in 1.0 to
3.0, that the chip's bump grid starts 25 um from the block's southwest
corner. With the notch held in place that corner moves by (20.304, 8.64) um,
so a chip whose grid does not follow it must give the block's drop analysis
its real bump places. The static drop at the workload
with 3 mW for each bank and 1 mW for each tap store is 1.18% on VDD and
1.53% on VSS, against 1.06% and 1.17% in 2.0 and the limit of 2% (run r47).

13.4 Port timing
----------------

The Liberty views of 4.0 are timed at 813.8 ps, as those of 2.0, and differ
from them in their timing. The table gives, for each interface, the worst
setup and hold constraint over its pins and the longest clock to output at
the smallest load and input slew, in ps, from the function views (``make
liberty-ports-4.0``, 2.0 views built from this tree and equal to the 2.0
hand-off, against the 4.0 views of run r46).

===============  ================  ==========  ==========  ==========  ==========
Interface        Arc               2.0 SS      4.0 SS      2.0 FF      4.0 FF
===============  ================  ==========  ==========  ==========  ==========
samples in       setup                  115.7        77.0        50.4        25.5
samples in       hold                   231.3       231.5       156.6       162.5
samples in       clock to output        521.8       486.1       297.9       276.5
samples out      setup                    7.8       -43.2         5.5       -23.9
samples out      hold                   271.3       235.8       170.9       161.1
samples out      clock to output        428.1       459.9       247.0       265.6
tap link         setup                  183.2        88.0        75.9        32.2
tap link         hold                   246.7       259.4       160.4       165.2
tap link         clock to output        439.2       440.5       251.7       251.2
register port    setup                  327.6       376.9       139.1       165.7
register port    hold                   300.7       267.0       176.4       156.9
register port    clock to output        469.2       441.1       254.0       237.5
===============  ================  ==========  ==========  ==========  ==========

Each figure counts from the clock pin, whose mean insertion delay at SS is
297.1 ps in 4.0 against 310.7 ps in 2.0 (run r47). The tap link asks
95.2 ps less setup at SS, since its registers lie nearer the notch, and the
register port 49.4 ps more. The clock to output of the output samples grows
by 31.8 ps and that of the input samples' ``sin_ready`` falls by 35.7 ps. A
chip timed on the 2.0 views must be timed again on the 4.0 views. The scan
setup against ``cfg_clk`` in the function views is -75.5 ps at SS, against
-113.5 ps in 2.0 and -4.2 ps in 3.0 (section 12.7). The shift views differ
from 2.0 alike.

13.5 Power
----------

Release 4.0 draws 75.887 mW at the workload (run r47), against 75.691 mW
for 2.0 (run r31) and the goal of 76.4 mW, on the same run. The power by
group is given below (``make power-groups`` on the power folder of the
release run).

====================  ==========  ==========
Group (mW)            2.0 (r31)   4.0 (r47)
====================  ==========  ==========
Flip-flops            26.38       26.28
Clock tree buffers    8.66        8.67
Clock gates           0.14        0.14
Macros                10.24       10.24
Macro allowance       14.00       14.00
Combinational         16.28       16.56
All                   75.69       75.89
====================  ==========  ==========

The combinational group grows by 0.28 mW, with 3,430 hold buffers against
4,438 but longer wires (392,400 um against 369,950 um). Leakage is 0.91 mW.

13.6 Figures
------------

The figures of release 4.0 are given below against those of 2.0.

=====================================  ============  ============  ======
Figure                                 2.0 (r31)     4.0 (r47)     Unit
=====================================  ============  ============  ======
box                                    291.2 x 182   270.896 x     um
                                                     173.36
die area                               52,998        46,962        um2
die area of eight copies               423,987       375,700       um2
utilization over the L core            54.5          65.7          %
setup slack at SS                      +27.3         +32.3         ps
hold slack at FF                       +9.5          +7.7          ps
shift mode, setup at SS                +549.9        +572.5        ps
clock skew, port skew                  24.0, 16.6    24.9, 15.7    ps
mean clock arrival at SS               310.7         297.1         ps
static drop, VDD and VSS               1.06, 1.17    1.18, 1.53    %
bump sites, VDD and VSS                15, 11        11, 9
power at the workload                  75.691        75.887        mW
cells after synthesis                  64,851        64,851
placed cells                           74,669        73,662
cell area                              12,115.9      12,019.0      um2
routed wire                            369,950       392,400       um
SLVT share                             11.9          13.9          %
hold buffers (``make hold-buffers``)   4,438         3,430
=====================================  ============  ============  ======

Every view differs from 2.0. The abstract is the new L, and the netlist,
the parasitics, the GDS and the Liberty views are those of a new layout of
the same synthesis, which gives 64,851 cells in both. The hand-off folder
of release 4.0 is ``build/r4/handoff/``, written by ``make handoff-4.0``
with the report of its release run.

14 Release 4.1
==============

14.1 Register port
------------------

Release 4.1 is release 4.0 with three faults of the register file repaired
(specification, section 18). The ports, the register map, ``ID``
(0x5A43_0003), the sample latency and throughput, the constraints and the
port budgets are those of 4.0. Software and the chip see three changes, the
rules of the interface, sections 2.4 to 4:

- A write of a core register or a flag clear is acknowledged within 10
  ``cfg_clk`` edges in every state of the core, also after ``sin_ready``
  rises and before tick 0, where 4.0 held it until tick 0. A host may
  program the block before it starts the deframer and the framer.
- ``reg_ack`` never rises while ``reg_req`` is low. A write abandoned at a
  register-file reset gets no acknowledge, and ``reg_ack`` and
  ``reg_rdata`` are low from the fourth ``cfg_clk`` edge after
  ``cfg_rst_n`` falls. Each reset must be low for at least three edges of
  its own clock.
- ``STATUS`` reads 0 in every field through a core reset and the memory
  clear.

Software cannot tell 4.1 from 4.0 by ``ID``.

14.2 Figures
------------

The layout is built again with the 4.0 outline, pin plan and bump sites, so
the box, the notch, the pins and the supply of section 13 hold. The figures
of release 4.1 are given below against those of 4.0.

=====================================  ============  ============  ======
Figure                                 4.0 (r47)     4.1 (r51)     Unit
=====================================  ============  ============  ======
die area                               46,962        46,962        um2
utilization over the L core            65.7          65.4          %
setup slack at SS                      +32.3         +22.2         ps
hold slack at FF                       +7.7          +9.6          ps
shift mode, setup at SS                +572.5        +564.0        ps
clock skew, port skew                  24.9, 15.7    24.8, 12.8    ps
static drop, VDD and VSS               1.18, 1.53    1.38, 1.59    %
power at the workload                  75.887        74.423        mW
cells after synthesis                  64,851        65,175
placed cells                           73,662        72,839
cell area                              12,019.0      11,936.0      um2
routed wire                            392,400       385,700       um
SLVT share                             13.9          11.9          %
=====================================  ============  ============  ======

Every view differs from 4.0, because the netlist and the layout are new.
The hand-off folder of release 4.1 is ``build/r41/handoff/``, written by
``make handoff-4.1`` with the report of its release run.

15 Open at release
==================

Nothing stands in the sign-off's pending list at release 4.1, nor stood at
2.0, 3.0 and 4.0. The items below are known and left as they are (design review,
section 5).

=========================  ====================================================
Item                       State
=========================  ====================================================
Hold margin                +9.4 ps at FF inside the block in 3.0, +9.5 ps
                           in 2.0 (sections 12.6 and 11.6)
Setup margin, 3.0          +11.3 ps at SS (section 12.5)
Overlap layer              the chip's technology LEF must define ``OVERLAP``
                           (section 2)
Spare flip-flops           clock tied high, so a change that takes one must
                           clock it and time its leaf again (section 9.2)
Capture through gates      test generation must treat the 93 load gates as
                           load enables (section 11.5)
Port views                 a chip timed on the 1.3 views must be timed again
                           on those of 2.0 (section 11.2), and on those of
                           3.0 for 3.0 (section 12.3) and 4.0 for 4.0
                           (section 13.4)
Hold margin, 4.0           +7.7 ps at FF, on the scan input of chain 18
                           (section 13.6)
Outline, 4.0               1.56:1 with a 39.5% notch, not the 1.6:1 and 35%
                           of section 2; the block moves by (20.304, 8.64) um
                           against the notch (section 13.1)
Bump grid, 4.0             the drop assumes the chip's bumps on a 50 um grid
                           from the block's corner (section 13.3), also in 4.1
Register port, 1.0 to 4.0  every release before 4.1 carries the three faults
                           of section 14.1
``ID``, 4.1                reads as in 1.3 to 4.0 (section 14.1)
=========================  ====================================================

At release 1.3 the drop left 1.3 mV of margin on VDD at ``u_taps_a``, and
the 1.1 full-scale compare switched on every beat and drove nothing
(section 10.3). Release 2.0 is synthesized anew from the 1.3 RTL, so the
compare is gone, and its drop is 1.06% on VDD and 1.17% on VSS.
