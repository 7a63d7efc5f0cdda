.. ----------------------------------------------------------------------------
.. specification.rst : zconv functional and physical specification
.. ----------------------------------------------------------------------------

=====================================
zconv channel convolver specification
=====================================

1 Design
========

``zconv`` applies a 2x2 MIMO fading channel to two aggregated carriers of a
channel emulator. Two transmit antennas enter at 245.76 Msps. Each carrier is
mixed to baseband and decimated into a history memory, up to 32 taps of the
active tap set are convolved against that history, and the result is
interpolated, remixed and summed into two receive antennas at 245.76 Msps.
Carrier A runs at 122.88 Msps and carrier B at 30.72 Msps.

The block runs on one core clock ``clk`` of 1.2288 GHz (813.8 ps), ten times
the carrier A rate, and a register port on ``cfg_clk`` (100 MHz, unrelated).
It is hardened flat in ASAP7 as the level ``zconv``, which is also the name of
the top module. The chip carries eight copies, one per antenna pair.

The history banking and the coefficient broadcast follow the bank-level engine
of "CD-PIM: A High-Bandwidth and Compute-Efficient LPDDR5-Based PIM for
Low-Batch LLM Acceleration on Edge-Device" (Sections III-A and III-C). Each
carrier's history is split into an even and an odd bank that are addressed
independently, so a window of consecutive samples is read in one cycle, and
one coefficient is broadcast to every lane against that window.

2 Units
=======

Every unit is one module in its own file under ``rtl/``. Macros, clock gates
and synchronizers sit behind wrappers. The units are listed below in data-flow
order.

=================  ===================  =========================================================
Unit               Module               Function
=================  ===================  =========================================================
Input port         ``zconv_sin``        input register, ``sin_ready``
Hold control       ``zconv_hold``       registered hold decision and its eight copies
Channelizer        ``zconv_chan``       NCO mix, halfband decimation, narrowing to 12 bits
History writer     ``zconv_hist_wr``    packs five samples a word, bank writes, bank clear
History bank       ``zconv_hist_bank``  wrapper of ``fakeram_256x128`` with its clock gate
Window rotator     ``zconv_rotator``    picks four samples from an even and an odd word
Tap store          ``zconv_taps``       wrapper of ``fakeregfile_64x64``, link writes, commit
Sequencer          ``zconv_seq``        160-tick frame schedule, tap and bank read addresses
MAC lane           ``zconv_mac_lane``   complex multiply-accumulate, one product per tick
Synthesis          ``zconv_synth``      halfband interpolation, NCO remix, carrier sum
Output port        ``zconv_sout``       output register, ``sout_valid``
Register file      ``zconv_regs``       register port, crossings, settings in the core
Reset control      ``zconv_rstctl``     reset synchronizers, memory clear, datapath reset
Sine table         ``zconv_sine_rom``   quarter-wave sine table of the NCOs
Clock gate         ``zconv_icg``        wrapper of the ``ICGx*`` cell
Synchronizer       ``zconv_sync``       two-stage synchronizer
=================  ===================  =========================================================

LANES is the sizing parameter of the lanes and is 4. The frame of section 4
needs exactly four lanes. At three lanes it needs 224 ticks, and a fifth lane
would leave four of twenty A slots and one of five B slots idle.

3 Ticks and the hold
====================

3.1 Ticks
---------

A tick is a core cycle in which the datapath advances. Every datapath
register, the bank clocks and the tap stores' read clocks are gated by a copy
of the hold register, so the datapath is a function of its inputs counted in
ticks and never of the cycles between them. A frame is 160 ticks, which is 32
input beats. Tick 0 is the first tick after the datapath leaves reset
(section 7). Frame ``f`` holds ticks ``160f`` to ``160f + 159``. Within a frame
the position ``t`` runs from 0 to 159, and the beat phase is ``t mod 5``.

Input beat ``k`` (counted from 0 after reset) is consumed at the end of tick
``5k``. Output beat ``q`` is loaded into the output register at the end of tick
``5q + 240``. The latency from the consumption of a beat to the load of the
beat with the same index is therefore 240 ticks, on both carriers and in every
run from reset. Section 5.7 adds the filters' group delay.

3.2 Hold
--------

The datapath holds for one cycle when an input beat misses its slot or
``sout_ready`` is low. The decision is registered once from the pins, and
each of eight copies computes the same function:

``hold(c+1) = run(c+1) and ((slot(c+1) and empty(c+1)) or not sout_ready(c))``

``slot`` is true when the beat phase of the next tick is 0, ``empty`` is true
when the input register holds no beat, and ``run`` is false from the
assertion of any core reset until the datapath starts (section 7). The input
register takes a beat when ``sin_valid`` and ``sin_ready`` are both high and
empties at the end of a tick of phase 0. ``sin_ready`` is high only while that
register is empty and the datapath runs. Because the register stays full
through an output hold, no beat is lost, and input and output freeze together.

The output register loads at its slot and keeps ``sout_valid`` high until
the transfer. A load comes five ticks after the previous one, and at most one
tick passes between a low ``sout_ready`` and the hold it causes, so no output
beat is overwritten. ``sout_ready`` is an advance permission. It must not wait
for ``sout_valid``, and it must stay high between beats for the full rate
(interface, section 2.2).

Forcing the hold low while ``run`` is false lets the gated clocks run during
reset and memory clear, so every gated register sees its synchronous reset
even when ``sout_ready`` is low throughout the reset.

The copies sit near the inside corner of the L and each drives the clock-gate
enables and register enables of one region in the next cycle.

=====  ==================================================================
Copy   Region
=====  ==================================================================
0      input port, channelizer carrier A and the mixers
1      channelizer carrier B stages
2      history writer and the carrier A banks
3      carrier B banks and the rotators
4      sequencer, tap store read clocks, settings
5      MAC lanes
6      synthesis
7      output port and the hold's own beat counter
=====  ==================================================================

A macro registers its read, so it must stop with its stage. Each bank's
``clk`` and each tap store's ``rclk`` therefore come through a clock gate
enabled by the copy of its stage. ``ce_in`` is never used to pause a macro,
because its read data is undefined while it is low. The tap link and the tap
stores' write side do not hold. They write only the shadow set, which is not
read before the swap.

4 Frame and schedule
====================

In one frame each transmit antenna gives 16 samples on carrier A and 4 on
carrier B. For one window of four consecutive receive samples of one receive
antenna, the sequencer issues one tap per tick over both transmit antennas,
so each lane sums both paths into its receive sample. The issue order within
the frame is given below, with ``r`` the receive antenna, ``w`` the window,
``a`` the transmit antenna and ``k`` the tap.

==============  ==================================================  =====================================
Ticks           Work                                                Order
==============  ==================================================  =====================================
0 to 127        carrier A, 2 r x 4 w x (2 a x 8 k)                  ``t = 64r + 16w + 8a + k``
128 to 143      carrier B, 2 r x 1 w x (2 a x 4 k)                  ``t = 128 + 8r + 4a + k``
144 to 159      no tap issued                                       history writes of carrier A
==============  ==================================================  =====================================

A history write uses a carrier's banks only in ticks where that carrier's
banks are not read: carrier A in ticks 128 to 159 and carrier B in ticks 0 to
127 and 144 to 159. Carrier A needs at most 8 words a frame and has 32 such
ticks, and carrier B needs at most 2 words and has 144.

Taps at or beyond the tap count of their carrier (section 6) add nothing to
the accumulator, so the schedule never changes.

5 Datapath
==========

5.1 Formats and narrowing
-------------------------

Samples and coefficients are two's complement. Every narrowing by ``s`` bits
to ``n`` bits is ``sat_n((x + 2^(s-1)) >> s)``, where ``>>`` is an arithmetic
shift (floor) and ``sat_n`` clamps to ``-2^(n-1)`` and ``2^(n-1) - 1``. This
rounds half up. No accumulator wraps, because every one is sized for its
worst case.

5.2 NCO
-------

Each carrier ``c`` has a 32-bit frequency word ``F_c`` (section 6) and two
32-bit phase accumulators, one for the mix and one for the remix. Both start
at 0 when the datapath leaves reset.

* Mix: the phase of input beat ``k`` is ``P_c[k]``, with ``P_c[0] = 0`` and
  ``P_c[k+1] = P_c[k] + F_c`` modulo 2^32, where ``F_c`` is the word in use in
  frame ``floor(k / 32)`` (the frame of tick ``5k``).
* Remix: the phase of output beat ``q`` is ``R_c[q]``, with ``R_c[0] = 0`` and
  ``R_c[q+1] = R_c[q] + F_c`` modulo 2^32, where ``F_c`` is the word in use in
  frame ``floor((q + 47) / 32)`` (the frame of tick ``5q + 235``).

With a constant word, the remix phase trails the mix phase of the same beat
index by a constant, so a tone passes a unit tap with a fixed phase.

The sine and cosine of a phase use its top 12 bits ``p``. The quarter table
holds ``Q[i] = round(32767 sin(pi i / 2048))`` for ``i`` from 0 to 1024, and
the full tables are:

=====================  ===================  ===================
``p``                  ``S(p)``             ``C(p)``
=====================  ===================  ===================
0 to 1024              ``Q[p]``             ``S((p + 1024) mod 4096)``
1025 to 2048           ``Q[2048 - p]``
2049 to 3072           ``-Q[p - 2048]``
3073 to 4095           ``-Q[4096 - p]``
=====================  ===================  ===================

``zconv_sine_rom.v`` is generated from this rule by ``model/gen_sine_rom.tcl``.

5.3 Mix
-------

Input beat ``k`` carries ``x_a[k] = xi + j xq`` for transmit antenna ``a``
(16-bit I and Q). With ``C`` and ``S`` of ``P_c[k]``, the mixed sample of
carrier ``c`` is narrowed by 15 bits to 16 bits:

``ui = narrow(xi C + xq S)``, ``uq = narrow(xq C - xi S)``

5.4 Decimation
--------------

Every filter is a halfband with coefficients scaled by 2^17. A filter of
length ``N`` has ``h[G] = 65536`` at its centre ``G = (N - 1) / 2``,
``h[G - m] = h[G + m] = a_j`` for odd ``m = 2j - 1``, and zero at the other
even offsets. The coefficients come from a least-squares design of the
passband given, quantized so that the coefficients sum to exactly 2^17. The
stopband is the passband mirrored about a quarter of the input rate, and the
rejection below is measured on the quantized coefficients.

======  ======  ==========  ===========================  ========================================================
Filter  ``N``   ``G``       Passband (of input rate)     ``a_1`` to ``a_K``
======  ======  ==========  ===========================  ========================================================
HA      43      21          0.2 (49.15 MHz), 64.0 dB     41435, -13083, 7033, -4246, 2622, -1588, 918, -493, 238, -96, 28
HB1     7       3           0.0366 (9 MHz), 80.2 dB      37006, -4238
HB2     11      5           0.0733 (9 MHz), 77.1 dB      38762, -6972, 978
HB3     19      9           0.1465 (9 MHz), 63.1 dB      40507, -10631, 3845, -1175, 222
======  ======  ==========  ===========================  ========================================================

A decimating stage with input ``u`` gives ``v[m] = sum over i of h[i] u[2m + 1 - i]``,
with ``u`` zero before index 0. The sums are exact.

* Carrier A: ``s_A[m]`` is the HA sum narrowed by 21 bits to 12 bits.
* Carrier B: ``w1`` is the HB1 sum of the mixed samples narrowed by 17 bits to
  16 bits, ``w2`` the HB2 sum of ``w1`` narrowed the same way, and ``s_B[m]``
  the HB3 sum of ``w2`` narrowed by 21 bits to 12 bits.

The 12-bit samples ``s_c,a[m]`` are the history. Sample ``m`` of carrier A
needs input beat ``2m + 1`` and of carrier B input beat ``8m + 7``.

5.5 History
-----------

Each carrier has an even and an odd ``fakeram_256x128`` bank. A word holds
five consecutive samples of one antenna, sample ``5w + j`` in bits
``24j + 23`` to ``24j``, with I in the low 12 bits and Q in the high 12 bits.
Bits 127 to 120 are written zero. The history of each antenna is a ring of 256
words, so sample ``m`` lies in word ``floor(m / 5) mod 256`` at offset
``m mod 5``, and 1,280 samples are kept (10.4 us on A, 41.7 us on B). A bank
address is ``{antenna, word[7:1]}``, and ``word[0]`` selects the bank. A window
of four samples that starts at any offset spans at most two consecutive words,
one even and one odd, so one read of each bank always covers it, and the
rotator picks four of the ten samples.

The history writer collects the five samples of a word and writes the word in
the next tick in which its carrier's banks are free. A sample of carrier A
reaches the writer no later than tick ``10m + 45`` and of carrier B no later
than ``40m + 135``.

5.6 Convolution
---------------

A tap entry holds a complex coefficient ``c`` (12-bit I and Q scaled by
2^11, so -2048 is -1.0 and 2047 is just below 1.0) and a delay ``d`` from 0 to 1023 in samples of its carrier. In frame ``f`` lane
``l`` of window ``w`` of receive antenna ``r`` accumulates

``acc = sum over a, k < T_c of c[r, a, k] s_c,a[n - d[r, a, k] - D_c]``

with ``n = 16f + 4w + l`` on carrier A (``w`` from 0 to 3) and ``n = 4f + l``
on carrier B, and ``s`` zero at negative indices. The offsets are
``D_A = 57`` and ``D_B = 8`` samples. The products are complex
(``ci si - cq sq``, ``ci sq + cq si``), each fits 25 bits, and the sum of 16
fits 29 bits. The receive sample ``y_c,r[n]`` is ``acc`` narrowed by 7 bits to
16 bits, so a coefficient of 1.0 on a full-scale 12-bit sample gives a
full-scale 16-bit sample.

The delay is stored as a word count ``d div 5`` (8 bits) and an offset
``d mod 5`` (3 bits), split once when the tap link writes the entry, so the
address step per tick is a subtraction with one borrow. Every delay from 0 to
1023 reads the sample it names, because a frame reads samples no newer than
``16f + 15 - D_A`` (or ``4f + 3 - D_B``), which are written before the frame's
reads start, and no older than ``16f - 1023 - D_A`` (or ``4f - 1023 - D_B``),
which the 1,280-sample ring still holds. Section 12 derives the margins.

5.7 Synthesis
-------------

Each receive antenna of each carrier is interpolated back to 245.76 Msps by
the same filters in reverse order. An interpolating stage with input ``y``
gives ``z[q] = sum over i of h[i] y'[q - i]``, with ``y'[2n] = y[n]`` and
``y'`` zero at odd indices and before index 0. Each stage output is narrowed
by 16 bits to 16 bits, which restores the gain of 2 lost to the zeros.

* Carrier A: ``z_A`` is HA applied to ``y_A``.
* Carrier B: HB3 applied to ``y_B``, then HB2, then HB1, giving ``z_B``.

With ``C`` and ``S`` of ``R_c[q]`` and the enables ``e_c`` (0 or 1) in use in
frame ``floor((q + 47) / 32)``, output beat ``q`` of receive antenna ``r`` is

``oi = narrow(sum over c of e_c (zi C - zq S))``, ``oq = narrow(sum over c of e_c (zi S + zq C))``

narrowed by 15 bits to 16 bits.

The offsets ``D_A`` and ``D_B`` give both carriers the same group delay. An
impulse at input beat ``k0`` through a unit tap of delay 0 peaks at output
beat ``k0 + 41 + 2 D_A`` on carrier A (for even ``k0``) and
``k0 + 91 + 8 D_B`` on carrier B (for ``k0 mod 8 = 6``), both ``k0 + 155``.
With the 240 ticks of section 3.1 the peak leaves 1,015 ticks (826 ns) after
the impulse is consumed.

6 Settings and taps
===================

The register file (interface, section 3) holds the carrier enables, the NCO
words and the tap counts. The core keeps a pending and an active copy. A
register write that reaches the core changes only that register's pending
copy, and at the end of the last tick of a frame every pending value becomes
active, so a setting takes effect at a frame boundary. While the datapath
is in reset, the active copy follows the pending one. ``STATUS`` reports the frame from which
the latest change is in use.

Each carrier's tap store holds two sets of 32 entries, set 0 at entries 0 to
31 and set 1 at entries 32 to 63. One set is active and the other is the
shadow. Entry ``e`` of a set is ``16r + 8a + k`` on carrier A and
``8r + 4a + k`` on carrier B, whose entries 16 to 31 are unused. The tap
count ``T_A`` runs from 0 to 8 and ``T_B`` from 0 to 4.

A tap link word writes one shadow entry, or commits the shadow sets of the
carriers in its mask. A commit takes effect at the next frame boundary, and
``tap_ready`` stays low from the accepted commit until then, so no write can
meet the swap. After the swap the old active set is the shadow, and the
generator must rewrite every entry it uses before the next commit.

The reads for the first two ticks of a frame are issued in the last two
ticks of the frame before, because a tap read and the address step each take
a registered tick. Carrier A's tap store wrapper therefore keeps entries 0 and
1 of both sets in flip-flops as well, written with the store, and picks the
set for them at the boundary. The frame
that first uses a committed set is ``floor(n / 32)``, where ``n`` is the number
of input beats accepted before ``tap_ready`` returns high.

A stored entry holds the coefficient I in bits 11 to 0, Q in bits 23 to 12,
the delay offset in bits 26 to 24 and the word count in bits 34 to 27.

From release 1.1 the core keeps two sticky flags, which ``STATUS`` reports
as ``CLIP`` and ``MISS`` (interface, section 3). From release 1.3 ``CLIP``
is set in the cycle after the output register loads a beat whose output
narrowing (section 5.7) saturated in a word, and the synthesis registers the
four saturation bits with the beat. In releases 1.1 and 1.2 a word at 0x7FFF
or 0x8000 set it. ``MISS`` is set in the cycle after the hold decision sees
a slot with the input register empty, ``sin_ready`` high and ``sin_valid``
low. A write of ``STATUS`` crosses to the core as a transfer of index 5 to
7, whose bit 0 clears ``CLIP`` and bit 1 ``MISS``. The index is taken in the
cycle after the core captures the transfer, in which a new event wins over
the clear. The status crossing carries both flags in bits 28:27 of its word.
Release 1.0 has neither flag.

The testbench run ``flag_events`` checks the rule of release 1.3 at the ends
of the range, once with carrier A alone, once with carrier B alone and once
with both summed. The NCO words run at 2^27 and are then set to 0, which
leaves the mix at phase 0 and the remix at 17 x 2^27 (cosine -32137, sine
-6393). Each carrier has one tap from the transmit antenna of the same
index, 2009 - 400j, and one of 128 from the other antenna. Summed, each
carrier has 1005 - 200j and only carrier A the tap of 128. The first antenna
carries 0x8000 or 0x7FFF in the I or Q word, a history sample of -2048 or
2047. The word of the other antenna, a multiple of 16, moves the receive
sample in steps of one (with carrier A alone in rx0 I, 7 steps give 32767
and 6 give 32768). In each of the four words the bench holds beats that
round to exactly 32767, clears ``CLIP`` and reads it as 0 after a refresh,
then moves one step to 32768 and reads it as 1, and does the same with
-32768 and -32769. The model gives the rounded words of every beat, from
which the bench predicts the flag and checks that no other word saturates.

7 Clocks, resets and modes
==========================

The two clocks are unrelated. In shift mode both run at 5 ns from the tester.

=============  ============  ==========  ==========================================
Clock          Function      Shift       Contents
=============  ============  ==========  ==========================================
``clk``        813.8 ps      5 ns        all but the register file's host side
``cfg_clk``    10 ns         5 ns        register port, register file, its crossings
=============  ============  ==========  ==========================================

The figures given in cycles of either clock (the acknowledge edges, the
status refresh, the reset edges) hold for ``clk`` periods from 739.8 to
813.8 ps and ``cfg_clk`` periods from 9.5 to 10.5 ns. ``cfg_clk`` may stop
while ``reg_req`` and ``reg_ack`` are low. ``STATUS`` is not refreshed while
it is stopped, and after a core reset the ports become ready only once it
runs again, because the settings resend runs on it.

Register writes reach the core through a four-phase handshake. The register
file holds the address and value of one register and raises a level request,
which is synchronized in two stages. The core copies the held pair when it
sees the request rise (a qualified crossing) and returns an acknowledge the
same way. A toggle is not used, because a reset of one side alone would create
or hide an edge depending on the number of earlier writes. Status returns
through a second handshake of the same kind. Each crossing has a maximum delay
of one core period with clock latency ignored, and no hold check.

``rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the pins. Each
passes a two-stage synchronizer in its own domain and then a pipelined,
replicated synchronous reset, and each domain's reset state is synchronized
into the other. No flip-flop has an asynchronous reset, because the ASAP7
scan flip-flops have none, so each clock must run during its reset.

A core reset (``rst_n`` low) works as follows.

1. ``sin_ready``, ``tap_ready`` and ``sout_valid`` fall, the hold copies are
   forced low and the datapath is held in reset. Beats in the input and
   output registers are dropped.
2. When the reset ends, the four banks and both tap stores are written to
   zero over 256 ticks, and set 0 becomes active on both carriers.
3. The core asks the register file for its settings, which sends every
   writable register and then an end marker. A core reset alone therefore
   keeps the programmed settings.
4. When the clear is over and the end marker has arrived, the datapath leaves
   reset, and ``sin_ready`` and ``tap_ready`` rise in the same cycle. Tick 0
   is the first tick, which comes once beat 0 is in the input register and
   ``sout_ready`` is high. The settings that reach the core before the end
   marker are in use from frame 0. The core takes a register write that
   arrives later at once, and uses it from the next frame boundary, which
   for a write before tick 0 is the end of frame 0.

A register-file reset (``cfg_rst_n`` low) returns every register of the
register file to its reset value and holds ``reg_ack`` low. The core ignores
the request line while it sees the register file in reset, keeps its settings,
and raises no update. Reads after the reset return the register file's reset
values until each register is written again, and a write after it changes only
the register written.

No port accepts a transfer while the logic behind it is in reset or clearing
memory.

The modes are ``func`` and ``shift``. Every flip-flop is scanned, in 24
chains stitched in placement order on ``scan_en``, ``scan_in[23:0]`` and
``scan_out[23:0]``. The ``cfg_clk`` flip-flops form their own chain, so no
chain changes clock, and no chain ends on the first stage of a synchronizer.
Datapath registers are gated by ``ICGx*`` cells through ``zconv_icg``, with
the enable from a hold copy and the test enable on ``scan_en``.

8 Memories
==========

The six macros are the kit's. Both have a typical Liberty view only, so
paths through them carry a 10% derate, and every figure that rests on them is
an estimate.

===========================================================  =====================  ==============  ======================================
Instance                                                     Macro                  Size (um)       Use
===========================================================  =====================  ==============  ======================================
``u_hist_a_even``, ``u_hist_a_odd``, ``u_hist_b_even``,      ``fakeram_256x128``    16.72 x 84.0    five samples of one antenna a word
``u_hist_b_odd``
``u_taps_a``, ``u_taps_b``                                   ``fakeregfile_64x64``  8.36 x 28.0     two tap sets, bits 34 to 0 used
===========================================================  =====================  ==============  ======================================

The kit's simulation models are unfit. The bank model ORs each write into the
old word and drives its output unknown while ``ce_in`` is low, and the tap
store model has the wrong ports. The project's own models in
``rtl/models/`` are written from the LEF and Liberty pins, with a plain
overwrite, the old word returned by a read of an address written in the same
cycle, and the output held while the macro is not clocked.

9 Floorplan
===========

The outline is an L. Its box has a width ``W`` of 1.6 times its height
``H``, and the fading generator's notch takes the part east of ``0.5 W`` and
north of ``0.3 H``, which is 35% of the box. The L is sized for 53%
utilization, counted as cells, taps and macros over the L's core. The box is
set by one value in the flow's settings. From the first synthesis it is
291.2 x 182.0 um, which gives 53.2% utilization over the L at the floorplan
(runs record r01 to r03).

The outline is frozen with the RTL at these sizes. Release 4.0 keeps the
notch and departs from the box's proportion and the notch's share
(section 17).

=================================  ==============
Size                               Value
=================================  ==============
Box (die), width x height          291.2 x 182.0 um
Die area                           52,998 um2
Notch                              145.6 x 127.4 um
L area                             34,449 um2
L core area                        33,710 um2
Utilization over the L core        53.2% floorplan, 55.0% routed
=================================  ==============


The regions follow the data flow from the west edge to the east end of the
lower leg. They are placement guides, not fences.

=============  =================================  ==================================================
Region         Place                              Contents
=============  =================================  ==================================================
West strip     x < 0.1 W, full height             samples in and the channelizer
North strip    0.1 W to 0.5 W, above the banks    register file, crossings, reset synchronizers
Bank row       0.1 W to 0.5 W, top edge 10 um     four banks paired about two 12 um channels that
               below the north edge               hold the rotators
MAC field      0.1 W to 0.45 W, y < 0.4 H         lanes, accumulators, sequencer, the channelizer's
                                                  later B stages at its west end
Inside corner  around (0.5 W, 0.3 H)              hold control, tap link register, both tap stores
Lower leg      x > 0.5 W, y < 0.3 H               synthesis and samples out
=============  =================================  ==================================================

``u_hist_a_even`` and ``u_hist_b_even`` are placed MY with pins east, and
``u_hist_a_odd`` and ``u_hist_b_odd`` R0 with pins west, so each pair faces its
channel. No macro is rotated. The rotators send four samples south to the MAC
field, and the coefficient broadcast starts at the tap stores by the inside
corner and runs west, so the two do not meet at the corner. Macros keep a 2 um
halo.

Signals use M1 to M7, and M8 and M9 carry only power. VDD and VSS run on the
M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh joined to M6
through via stacks. Each macro has M5 straps of its own at 1.08 um across its
M4 supply pins, joined to M6, because a tap store draws about ten times the
core's mean current density and met only one or two core straps a rail. The static drop is at
most 2% per rail at the workload's power, with 3 mW for each bank and 1 mW for
each tap store added. The grid is fed at bump sites, a VDD and a VSS bump
every 50 um on M9.

10 Timing budgets
=================

The slow corner is SS at 0.63 V and 100 C with 5% OCV, and hold is also
checked at FF. Setup uncertainty is 3% of the period (24.5 ps) and hold
uncertainty 8 ps. The port budgets are given in the interface, section 2.

The hold net sets the floorplan. Its budgets at the slow corner are listed
below, after the setup uncertainty, about 60 ps of clock-to-output of an LVT
scan flip-flop, about 45 ps of clock-gate enable setup, 40 to 70 ps by which a
gate's clock leads its registers, and 5% OCV. They are the expected values of
the routed report of the hold net.

=========================================  ==============  ============
Path                                       Distance (um)   Budget (ps)
=========================================  ==============  ============
``sout_ready`` pin to the hold copies      about 160       about 325
``sin_valid`` pin to the hold copies       about 130       about 410
hold copy to the farthest clock-gate       up to 230       590 to 620
hold copy to a bank's clock-gate enable    about 185       about 620
=========================================  ==============  ============

The routed report (``make hold-net-report``) measured these paths on the
layout of run r14 at 185, 220, 170 and 142 ps with the slack below, all
within their budgets (run r32, with the clocks of both modes propagated).
The clock gates lead their registers by 106 to 170 ps in that layout, more
than the 40 to 70 ps assumed above, which the gate enables absorb with at
least 271 ps of setup slack.

===========================================  ===========  ============
Path (layout of r14)                         Delay (ps)   Slack (ps)
===========================================  ===========  ============
``sout_ready`` pin to the hold copies        185          +110.6
``sin_valid`` pin to the hold copies         220          +155.7
hold copy to the farthest clock-gate         170          +271.7
hold copy to a bank's clock-gate enable      142          +460.6
===========================================  ===========  ============

The other single-cycle loops are the lane accumulator, the tap delay to bank
address step (registered between the tap read and the address), and the NCO
phase accumulators. A bank read takes 218 ps from the clock in Liberty, so
its data is registered before the rotator.

LVT is the first Vt, so flip-flops and clock buffers are LVT. RVT is free,
and SLVT is used only where LVT misses, on at most 32% of cells. The share is
counted over standard cells, without taps, fill, decap and macros.

11 Size
=======

The plan's estimate was 50,000 placed cells. The first synthesis at LANES = 4
counted 70,342 cells, and the table below gives the planned size by unit from
that synthesis (runs record r01). The filters' delay lines and the kit's
flip-flops, which have an inverted output only, account for most of the
difference. Placement added 3,700 buffers and 5,279 taps, and the clock tree
and hold repair are expected to add about 5,000 cells more.

===========================================  ===============  ==============
Part                                         First estimate   Planned (r01)
===========================================  ===============  ==============
Channelizer                                  12,000           21,400
History writer and rotators                  3,000            6,300
Sequencer, hold, tap link                    2,000            1,500
MAC array at 4 lanes                         10,000           8,900
Synthesis                                    12,000           30,600
Register file, crossings, ports, reset       2,000            2,300
Clock tree, repair and hold buffers          9,000            9,000
Total without taps                           50,000           80,000
===========================================  ===============  ==============

12 Derived margins
==================

The history offsets follow from the arrival bounds of section 5.5. The newest
sample that frame ``f`` reads on carrier A is ``16f + 15 - 57 = 16f - 42``. Its
word is complete once sample ``16f - 38`` arrives, no later than tick
``160f - 335``, and it is written in the free ticks 128 to 159 of frame
``f - 1`` at the latest. On carrier B the newest sample read is ``4f - 5``,
whose word is complete by tick ``160f - 5 + 100`` at the latest and is written
in ticks 0 to 127 of frame ``f``, before the B reads at tick 128.

The oldest sample read on carrier A is ``16f - 1080``. When frame ``f`` reads,
the newest word written ends no later than sample ``16f + 4``, so the ring
holds samples from ``16f - 1275`` on, which leaves 195 samples spare. On
carrier B the oldest is ``4f - 1031`` against a ring that starts at about
``4f - 1272``.

The offsets are then set for equal latency. With the group delays ``G`` of
section 5.4, the peak of a unit tap lies at ``2 G_HA - 1 + 2 D_A = 41 + 2 D_A``
beats on carrier A and at ``2 (G_HB1 + 2 G_HB2 + 4 G_HB3) - 7 + 8 D_B = 91 + 8 D_B``
beats on carrier B. ``D_B = 8`` is the smallest value that covers carrier B's
write and arrival bounds with margin, and ``D_A = 25 + 4 D_B = 57`` makes both
155 beats.

Output beat ``q`` is loaded at tick ``5q + 240``. It needs ``y_A`` up to
``floor(q / 2)`` and ``y_B`` up to ``floor(q / 8)``. The lanes deliver a
window's four samples no later than 15 ticks after its last tap, which is by
tick ``160f + 64r + 16w + 30`` on carrier A and ``160f + 136 + 8r + 14`` on
carrier B. The synthesis therefore has at least 146 ticks for carrier A and 82
for carrier B from a window to the load of the first output beat that needs
it.

13 Spare cells
==============

Release 1.2 adds spare cells to the 1.1 layout, so that a later fix can be
made in the metal layers alone. A spare is a kit cell with every input on a
tie cell and every output open. A metal change takes it by cutting an
input's tie branch and wiring the input and output to the logic. The spares
are added by an ECO on the 1.1 database that moves no released cell, and the
change that later uses them is judged with the base layers frozen.

13.1 Mix
--------

The mix follows the changes that this block is likely to need. The 1.1
change is the only one so far. It added 120 gates, 6 scan flip-flops and 9
repair buffers, mostly AND and OR gates of two to five inputs that decode
register fields and compare words, with inverters on the flip-flops'
inverted outputs. Written in two-input gates (an AND5 as four AND2), it
takes 94 AND2, 85 OR2, 19 inverters, 8 NOR2, 4 XOR2, 4 AOI22, 2 AO22, one
NAND2, 9 buffers and 6 flip-flops. AND2 and OR2 therefore have the largest
counts, three each of a cluster's 17 gates. They are 82% of the 1.1 change
in two-input gates, but a cluster must also hold every kind that a fix of
another shape needs. NAND2, NOR2 and the inverter make any other function,
AOI22, OAI22 and AO22 make and-or terms and, with an inverter, a 2:1
multiplexer, since the kit has no multiplexer cell. Each cluster holds the
cells below.

======  ===========  =====  ====================  ===================================================
Kind    Cell         Count  Inputs tied to        Reason
======  ===========  =====  ====================  ===================================================
and2    ``AND2x2``   3      0                     field decodes and enables, the commonest 1.1 gate
or2     ``OR2x2``    3      1                     wide ORs of the word compares, read-data merges
nand2   ``NAND2x1``  2      0                     any function with the inverters
nor2    ``NOR2x1``   2      1                     any function with the inverters
inv     ``INVx1``    3      0                     polarity of the flip-flops' QN, enables
aoi22   ``AOI22x1``  1      0                     and-or terms, a multiplexer with an inverter
oai22   ``OAI22x1``  1      0                     or-and terms
ao22    ``AO22x1``   1      1                     a non-inverting 2:1 multiplexer
xor2    ``XOR2x1``   1      0                     sign and compare bits
buf2    ``BUFx2``    1      1                     a long new net or a hold fix
buf4    ``BUFx4``    1      1                     a net with many loads
flop    ``SDFHx1``   2      0 (``CLK`` 1)         a new state bit of ``clk``, as in 1.1
======  ===========  =====  ====================  ===================================================

All are LVT, like the block's flip-flops and most of its logic. Each input
is tied to the level at which the cell leaks least at SS, as the kit's
state tables give it. A cluster has 29 inputs tied low and 18 tied high,
and a tie cell drives at most 16, so each cluster has two ``TIELOx1`` and
two ``TIEHIx1`` cells. Every spare and tie cell is named
``spare_cNN_KIND_N`` (tie cells ``spare_cNN_tie0_N`` and ``spare_cNN_tie1_N``),
with ``NN`` the cluster, so that a change finds them by name.

13.2 Spare flip-flops
---------------------

The spare flip-flops have ``D``, ``SI`` and ``SE`` tied low and ``CLK`` tied
high. They are on no scan chain, and the tree has no sink on them. A first
layout hung each on the nearest leaf of ``clk`` that no clock gate drives.
Those leaves hold only 510 registers, in the control units, so a spare
flip-flop was up to 96 um from its leaf, one leaf took 14 of them, and hold
at FF fell by 5.8 ps in the flow's timing. The leaf that a change needs
follows from the logic that the flip-flop joins, and most registers are
behind a clock gate, so no leaf chosen now would serve every change. The
change connects ``CLK`` to its leaf and times that leaf again. The scan
check and the floorplan check count the spare flip-flops apart, and fail if
one of them is on a chain.

13.3 Amount
-----------

The L holds 55 clusters of 25 cells, which is 1,375 cells (1,155 spares and
220 tie cells), or 1.8% of the 77,118 placed cells of 1.1. They take
147.5 um2 of cell area, 2.68 um2 a cluster and 0.44% of the L core.

13.4 Placement
--------------

The greatest distance from a cell to its cluster follows from the wire that
a spare can drive. The weakest spare output is the rising edge of
``NAND2x1``. At SS, with four loads and the wire as a lump of 0.173 fF/um,
its slew reaches 256 ps, the kit's 320 ps less the 20% margin that the ECO
stages keep, at 108 um of wire. A change routes to its cluster and back,
so a cell of the L must lie within 54 um of a cluster, measured along x and
y. At that distance the spare's stage takes 86 to 94 ps at SS, about 12% of
the 813.8 ps period, and the wire's resistance adds about 8 ps.

The clusters lie on a grid of squares that splits the L into columns of
36.13 um, eight over the lower leg and four over the upper arm, in two rows
of 26.73 um in the leg and five of 25.28 um in the arm. Each square takes a
cluster at its centre. A square that holds 50 registers or more of the
control units (``u_regs``, ``u_seq``, ``u_hold``, ``u_sin``, ``u_sout`` and
``u_rstctl``) takes four, one at the centre of each quarter. Seven squares
are dense in this way: three over the register file, the hold and sequencer
west of the inside corner, the tap link east of it, and the two sample
ports. A centre that falls in the notch, within 2 um of the core's edge,
within 3 um of a macro's halo or within 7 um of a clock gate moves to the
nearest free point of its square or quarter. Two squares over the middle
banks have none and take no cluster. The cluster's
cells are placed in free sites within 12 um and 12 rows of its centre,
widest first, with the clock gates' 5 um keep-outs and the macros' halos
left clear. Fill is removed only under the spares and put back after the
route. In the 1.2 layout every cell of the L lies within 34.2 um of a
cluster, and a cluster's cells lie within 5.2 um of its centre (run r20).

13.5 Power
----------

From the kit's state tables at SS, the spares leak 196.5 nW a cluster in
the states that their ties set, and 10.8 uW over the 55 clusters. The
flip-flops count at 18 nW each, the figure with ``CLK`` high and ``QN``
high. The spares do not switch, so the sign-off's power on the workload
(TT) rose from 102.693 to 102.699 mW (runs r18 and r20). The supply
sources and the grid are those of 1.1, and the static drop stays at 1.81%
on VDD and 1.59% on VSS, against 2% (run r20).

14 Saturation flag in the metal layers
======================================

Release 1.3 sets ``STATUS.CLIP`` on a beat whose output narrowing saturated
(interface, section 3), and reads ``ID`` as 0x5A43_0003. The change is
made in the metal layers of the 1.2 layout alone. Spare cells of section 13
are wired to released nets, no cell is added, removed, moved or resized,
the fill stays, and V4 and M5 to M9 with the vias between them keep every
shape.

14.1 Released decisions
-----------------------

The output narrowing of ``u_synth.u_mix`` rounds each 34-bit carrier sum and
clamps it to 16 bits. Its netlist already decides, for each word, whether
the rounded value lies above 32767 (``pos``) or below -32768 (``neg``), since
the output register's input gates select the clamped codes with these
decisions. Bit 0 of word 0, for example, is loaded through
``AO332x1 _118213_`` as (present and ``pos``) or (present and not ``neg``
and the rounded bit) or (not present and the register's own value), with
present on ``net3470`` and its complement on ``net2430``. The nets were found
by simulating the cone of each word's 16 register inputs on 4,096 sums drawn
around the clamp points, each net compared with ``pos``, ``neg`` and their
complements (``make eco3-decisions``, which prints each cone's size and
the nets that match), and the sign-off's equivalence proof of the 1.3 layout against
the 1.3 synthesis confirms them. The table below lists the nets that the
change taps.

======  ===========  ====================================  ====================================
Word    Sum          Above 32767                           Below -32768
======  ===========  ====================================  ====================================
0       ``sum0_re``  ``_026819_`` (not pos, ``INVx1``)       ``_026820_`` (not neg, ``AO21x2``)
1       ``sum0_im``  ``_025918_`` (pos, ``OA21x2``)          ``_025919_`` (not neg, ``AO32x2``)
2       ``sum1_re``  ``_026858_`` (pos, ``OA21x2``)          ``_026861_`` (neg, ``INVx1``)
3       ``sum1_im``  ``_025957_`` (pos, ``INVx1``)           ``_025958_`` (neg, ``OA33x2``)
======  ===========  ====================================  ====================================

14.2 Flag registers
-------------------

Each word's decision is registered in a spare flip-flop, which the change
renames ``u_synth.u_mix.out_sat[w]``, the name that the 1.3 synthesis gives
the register. The register loads the decision with the beat, when present
is high, and holds it otherwise, as ``out_data`` does. ``SDFHx1`` has no
enable and gives only ``QN``, so an and-or gate forms the hold from present,
its complement and ``QN``, and a two-input gate forms the inverted decision
(clear, not pos and not neg). Words 0 and 2 take cluster 21, words 1 and 3
cluster 22, and both clusters lie within 28 um of the nets they tap.

====  ============================  =====================================  =========================================
Word  Flip-flop                     Decision gate                          Hold gate
====  ============================  =====================================  =========================================
0     ``spare_c21_flop_0``          ``spare_c21_and2_0`` (not pos, not     ``spare_c21_aoi22_0``: not (present and
                                    neg)                                   clear, or not present and ``QN``)
1     ``spare_c22_flop_0``          ``spare_c22_nor2_0`` (pos, not         ``spare_c22_aoi22_0``: not (present and
                                    present), so present and not pos       not pos and not neg, or not present and
                                                                           ``QN``)
2     ``spare_c21_flop_1``          ``spare_c21_nor2_0`` (pos, neg)        ``spare_c21_oai22_0``: not ((not present
                                                                           or clear) and (present or ``QN``))
3     ``spare_c22_flop_1``          ``spare_c22_nor2_1`` (pos, neg)        ``spare_c22_oai22_0``, as word 2
====  ============================  =====================================  =========================================

The flip-flops take their clock from leaves of the gated clock of
``u_synth``, the clock of ``out_data``, because the flag must stop with the
beat when the hold gates that clock, and because the equivalence proof
pairs each register with its clock. Words 1 and 3 join
``clknet_leaf_155__017075_``, which clocks 29 ``out_data`` bits, and words 0
and 2 join ``clknet_leaf_151__017075_``. Each flip-flop lies within 1 um of
a sink of its leaf, so the leaf's new branch stays on M2 and M3. A flip-flop
in cluster 24, 7 um from the nearest sink, drew a branch on M5 in a trial
stage and was given up.

``SI`` and ``SE`` are rewired in metal so that the flip-flops join the scan
chains in pairs, each pair in a chain of 706 flip-flops: words 1 and 3 in
chain 22 between ``sum0_re[14]`` and ``sum0_re[15]``, words 0 and 2 in chain
2 between ``imag_part[0]`` and ``imag_part[29]``. Both chains grow to 708,
the others keep 706 or 707, and a shift takes 708 cycles instead of 707. The
pairs first went into chain 22 alone, which grew to 710 and broke the
floorplan check's rule that the core chains differ by two flip-flops at
most (run r24). ``SE`` comes from the scan enable net of the next
flip-flop on the chain.

14.3 CLIP
---------

A NAND2 in each cluster combines its two flags (inverted outputs, so the
NAND2 gives flag or flag), ``spare_c21_or2_0`` combines both, and
``spare_c19_and2_0``, 63 um west, ands the result with the released load
condition (``eco1_n_clip_load``). Its output takes the input of the
length buffer ``max_length8427``, which drives the flag's set term in
``u_regs``. The released gate that drove that buffer, ``eco1_clip_event``,
then drives nothing, and the 1.1 full-scale compare behind it (the word
compares ``eco1_clipN_full`` and their OR) drives only that gate. These
cells are left as they are. Putting their inputs back on ties would cut
branches of 64 ``out_data`` nets and route them again, some on M5 and M6,
for a gain of a few microwatts. The whole change raised the power on the
workload from 102.699 to 102.710 mW (runs r21 and r25).

14.4 ID
-------

The 1.1 change forced bit 0 of the read data to 0 for ``ID`` through
``eco1_read0_d``. The change moves the read data register's ``D`` back to
``_067306_``, the 1.0 read data net, in which ``ID`` bit 0 is 1, so ``ID``
reads 0x5A43_0003. ``eco1_read0_d`` then drives nothing.

14.5 Routing and masks
----------------------

The stage starts from the 1.2 final database and marks every net
``dont_touch``, so that the router can route the changed nets only and may
not move a released wire to make way for them. The nets whose pins change
are freed and routed again: the 16 new nets, the 20 released nets that the
change taps or cuts (decisions, present and its complement, the two clock
leaves, two scan enables, two scan links, the load condition, the old CLIP
set and both ID bit 0 nets) and 8 tie nets of the three clusters, 44
in all. The change's signal nets are held to M2 to M4. A clock leaf keeps
its own range, because a net held below wire that it already has is routed
anew, and its new branch stays on M2 and M3 since each flip-flop lies beside
a sink.

The route report (``build/eco3/reports/eco3_routes.rpt``) compares every
net's wires and vias with 1.2 and fails the stage if a net that the change
did not touch differs. In the 1.3 layout exactly the 44 nets differ (run
r25). The
change draws and removes shapes on these layers, so these masks are made
again:

=====  =======  =====  ===================================================
Layer  Removed  Added  Shapes
=====  =======  =====  ===================================================
M1     57       70     pads of V1 vias at the cells' pins
V1     57       70     vias from the pins to M2
M2     226      324    wires, and pads of V1 and V2 vias
V2     74       126    vias
M3     158      362    wires and via pads
V3     15       98     vias
M4     24       151    wires, and pads of V3 vias
=====  =======  =====  ===================================================

V4, M5 to M9 and the vias between them keep every shape, which the
sign-off's frozen check confirms against the 1.2 DEF along with the base
layers, the cell places, the ports, the pins and the outline.

14.6 Timing
-----------

The stage times every new path with its own extraction, in both modes at SS
and FF with the locked uncertainties. The table below gives the worst slack
through the new pins of each path (``build/eco3/reports/eco3_changes.rpt``
of the 1.3 stage, run r25). Shift mode gives the same hold figures.

==========================================  =========  ========
Path                                        Setup, SS  Hold, FF
==========================================  =========  ========
decision to the flag of word 0              146.7 ps   31.0 ps
decision to the flag of word 1              232.7 ps   29.8 ps
decision to the flag of word 2              117.0 ps   28.5 ps
decision to the flag of word 3              150.3 ps   28.5 ps
flags to the ``CLIP`` set                   315.1 ps   137.4 ps
scan into the flags, worst of four          681.8 ps   17.0 ps
scan out of the flag pairs, worst of two    671.1 ps   19.6 ps
``ID`` bit 0 read data (``cfg_clk``)        4722.4 ps  22.0 ps
==========================================  =========  ========

The decisions are late, since they follow the rounding adder, but the flag
path adds only a two-input gate and the hold gate to a decision that the
output register already waits for, so the slack of 117 ps leaves room, and
no decision needed a register earlier than the flag itself. The block's
worst setup and hold in the stage's timing are those of 1.2 (+9.1 ps and
+10.1 ps in the flow's extraction). The reroute report of 1.2 against 1.3
(section 14.8) gives the slack of every path through a released net that
the change rerouted.

14.7 Spares left
----------------

The change uses 16 of the 1,155 spares: four flip-flops, three NOR2, two
each of AND2, AOI22, OAI22 and NAND2, and one OR2. Clusters 21, 22 and 19
keep 13, 14 and 20 of their 21 spares, and the other 52 clusters keep all
of them. The 1,139 spares left are 163 AND2, 164 OR2, 108 NAND2, 107 NOR2,
165 inverters, 53 AOI22, 53 OAI22, 55 AO22, 55 XOR2, 55 BUFx2, 55 BUFx4 and
106 flip-flops. Clusters 21 and 22 have spent their AOI22, OAI22 and
flip-flops and cluster 22 its NOR2, so these kinds remain in 53 or 54
clusters. Every cell of the L still lies within 34.2 um of a cluster that
keeps each kind, against the reach of 54 um (``make spare-check``, run r25).

14.8 Margin on rerouted nets
----------------------------

Release 1.2 lost 1.4 ps of setup at SS. The spare stage rerouted 112
released nets beside the new tie nets, and the worst path, from
``tap_valid`` to ``u_seq.link_coef[16]``, lost 2.91 ps in the sign-off's
extraction: 1.13 ps on ``net3749``, whose M2 track a tie net took, and
1.82 ps because the reference register of the ``clk`` port budgets changed
(run r22). Over every path through a rerouted net, in both modes and both
extractions, the largest loss was 3.34 ps of setup at SS and 0.86 ps of
hold at FF. A change may therefore route a released net only where every
path through it keeps 3.5 ps of setup at SS and 1.0 ps of hold at FF.

The 1.3 stage holds every net that its change does not tap or cut, so the
router moves no released wire to make way, and it taps only nets whose
paths keep far more than that margin. The reroute report of 1.2 against
1.3 (``make reroute-report BEFORE=build/eco2 AFTER=build/eco3``, on the
layout of run r25) finds the 20 released nets that the change taps or cuts
and the 8 tie nets, and no other. The decision nets now reach clusters 21
and 22, up to 28 um further, and their paths lost up to 47.1 ps of setup,
while the read data of ``ID`` bit 0, which no longer passes the forcing
gate, lost 9.5 ps of hold. After the change the paths through these nets
keep at least 64.3 ps of setup at SS and 17.0 ps of hold at FF. Endpoints
that no rerouted net reaches moved by 1.0 ps of setup and 0.2 ps of hold
at most, through coupling to the new wires.

15 Power design of release 2.0
==============================

Release 2.0 is a new layout of the 1.3 function. Its registers and memories
are clocked only on the edges where they load, so the block draws at most
82.0 mW at the workload, against 102.71 mW for 1.3 (run r26). The function,
register map, ``ID`` (0x5A43_0003), latency and throughput are those of 1.3,
and the 1.3 testbench judges it unchanged. The RTL is ``rtl2/``, whose first
commit holds the 1.3 sources as patched, so its change reads as one diff.

15.1 Where 1.3 spends its power
-------------------------------

The power of 1.3 by group is given below (run r27, from the sign-off power
of r26). The limits add 3 mW for each bank and 1 mW for each tap store to
what Liberty gives, and that allowance stays in every release.

====================  ========  ========
Group                 Cells     mW
====================  ========  ========
Flip-flops            16,549    34.22
Clock tree buffers    532       10.50
Clock gates           13        0.05
Macros                6         27.33
Macro allowance                 14.00
Combinational         60,905    16.62
All                             102.71
====================  ========  ========

A macro draws 1.345 pJ on each edge of each clock pin, so every clock pin
that runs on every tick costs 3.3 mW. In 1.3 the banks and both clocks of
each tap store ran on every tick, while the carrier B banks are used on 12%
of the cycles and the write clocks on 2% (run r27). Of the flip-flops'
34.2 mW, 23.3 mW is clock-pin power, and 6,581 flops load on fewer than half
of their cycles. Their hold multiplexers draw only 0.35 mW, because their
inputs rarely change, so the saving is in the clock pins and the tree.

15.2 Macro clocks
-----------------

Each macro clock pin has its own gate, which passes only the edges where the
macro reads or writes. The read side keeps the hold of section 3.2, and the
write side of a tap store never holds (section 6).

=====================  ======  ==========================================  ==========
Macro                  Pin     Gate enable                                 Share
=====================  ======  ==========================================  ==========
carrier A banks        clk     not held, and a carrier A read or a write   0.833
carrier B banks        clk     not held, and a carrier B read or a write   0.117
tap stores             rclk    not held, and a read                        0.80, 0.09
tap stores             wclk    memory clear or tap link write              0.02
=====================  ======  ==========================================  ==========

The shares are those of the workload run (run r27). ``ce_in`` stays high. A
bank that is not clocked keeps its last read word on ``rd_out``. The carrier
B rotator loads only in the tick after a carrier B read, and the lanes take a
carrier B window only when ``lane_sel_b`` is set, which always follows such a
read. The carrier A rotator still loads on every tick, so in the idle ticks
after the carrier B windows (about 144 to 159) it and the lanes' operands
take the held word, and ``acc_first`` reloads every accumulator before any
of it is captured. The outputs are therefore those of 1.3, while these
registers hold other values than in 1.3 in those ticks. The tap cache takes
the read data only when neither cache flag is set, as in 1.3.

15.3 Load gates
---------------

A register group that loads on fewer than about half of its cycles has its
own gate, enabled by its load condition, in place of its load multiplexer.
Every gate is a ``zconv_icg`` with its test enable on ``scan_en``. A group in
a hold region takes its clock from the region gate (section 3.2), so the
hold stops it there, and its enable is the load condition alone. The hold
decision therefore reaches the same 13 gate enables as in 1.3 (seven region
gates, four bank gates and two tap store read gates), and no load gate
enable is a hold net endpoint. A load condition is a short decode of the
unit's own counters or strobes, all registered on the same region clock.

The load gates are listed below by region. Registers of one unit with the
same load condition share a gate.

======  ==============================  =====  ======  =====================================================
Copy    Unit                            Gates  Flops   Load condition
======  ==============================  =====  ======  =====================================================
0       ``zconv_chan``                  1      64      reset or beat phase 3 (mixer phases)
0       ``zconv_chan_ha``, two          4      176     clear or last slot (outer pair), load slot (sample)
1       ``zconv_chan_hb``, two          26     2,036   reset or a write event of each sample line, HB3
                                                        product, I and Q output
2       ``zconv_hist_wr``               29     1,240   a strobe at each packing slot, reset or a strobe
                                                        (counts), reset or a word written (write side)
3       ``zconv_rotator`` (carrier B)   1      244     a carrier B read on the edge before
4       ``zconv_seq``, ``zconv_regs``   3      135     reset or window base tick, reset or frame end,
                                                        reset or a settings change
5       ``zconv_mac_lane``, four        4      128     window end (``acc_capture``)
6       ``zconv_synth``                 1      133     carrier A window arrival
6       ``zconv_synth_ha``, two         4      192     insertion, even or odd beat
6       ``zconv_synth_hb``, two         8      1,600   reset or window load, HB3 and HB2 store of a slot,
                                                        output beat
6       ``zconv_synth_mix``             4      268     reset or advance, beat phases 0 and 2, 1 and 3,
                                                        output present
======  ==============================  =====  ======  =====================================================

Eight more load gates run on ``clk`` outside the hold regions, as their
registers did in 1.3: the pending settings of the register file (four
gates, 73 flops, enabled by core reset or a transfer of their index) and
the copies of tap entries 0 and 1 in the carrier A tap store (four gates,
140 flops, enabled by reset or a link write of that entry).

The groups that load on most ticks stay on their region clocks: the
rotating rings and pipelines of the carrier A filters, the mixer, the lanes'
operands and accumulators, the carrier A rotator, the sequencer's counters
and pipelines, and the counters of every filter. The port registers of
``sin_data``, ``sout_data`` and the tap link keep their load multiplexers
(168 flops), so that no pin drives a gate enable and no port register sits
behind a gate whose clock leads the port registers.

15.4 Count
----------

The table below gives the clock gates and the flip-flops behind each kind
(synthesis of ``rtl2/``).

===============================  =====  ======
Kind                             Gates  Flops
===============================  =====  ======
region gates of the hold         7      9,524
load gates behind region gates   85     6,216
load gates on ``clk``            8      213
bank gates                       4
tap store read gates             2
tap store write gates            2
free ``clk``                            297
``cfg_clk``                             193
All                              108    16,443
===============================  =====  ======

So 6,429 of the 16,443 flip-flops (39%) sit behind a load gate.

15.5 Enable timing
------------------

The hold decision reaches the enables of the seven region gates, the four
bank gates and the two tap store read gates, as in 1.3, and the budgets of
section 10 stand. A load gate sits upstream of its registers in the tree,
so its clock arrives before theirs, and its enable, launched by a register
of its own region, must settle within the period less that lead. The table
gives, for each kind of gate, its lead on the registers and macro pins that
it drives and the worst setup slack at SS of its enable, on the routed 2.0
layout (``make hold-net-report``, ``hold_net_gates.rpt``, run r30).

================================  =====  ==============  ===========  ===========  ========
Kind                              Gates  Lead            From hold    Enable       Enable
                                                         copies, SS   setup, SS    hold, FF
================================  =====  ==============  ===========  ===========  ========
region gates                      7      143 to 196      +286.3       +286.3       +127.8
bank and tap store read gates     6      53 to 54        +473.9       +188.1       +92.6
tap store write gates             2      52 to 53                     +232.6       +73.3
load gates behind region gates    85     27 to 131                    +201.0       +61.7
load gates on ``clk``             8      27 to 65                     +311.3       +70.7
================================  =====  ==============  ===========  ===========  ========

Slacks and leads are in ps. The worst load gate enable is that of the
remixer phases of ``u_synth.u_mix`` (+201.0 ps). A bank gate's enable joins
the hold copy, the carrier's read and the bank's write, and the worst of
them keeps +188.1 ps.

No load gate enable is a hold net endpoint, and no hold buffer drives an
enable. The region gates lead their registers by more than the 40 to 70 ps
that the budgets of section 10 assume, as in 1.0, and their enables still
keep the slack above.

15.6 Test
---------

Every gate's test enable is ``scan_en``, so a shift clocks every flip-flop
and every macro, as in 1.3. In capture, a flip-flop behind a closed load
gate keeps its value, so a test generator must model the gates as enables.
The macros are clocked during shift with scanned write enables, so their
contents are lost, and a core reset clears them as after power-up.

15.7 Spare cells
----------------

The spare cells follow the plan of release 1.2 (section 13): 55 clusters of
21 cells and four tie cells, 1,375 cells in all, placed after global
placement, before legal placement, and held by ``dont_touch``. The clock
tree stage moves a clock gate that the tree builder brought inside a
spare's keep-out to the nearest clear place. Every cell of the L lies within 34.9 um of a cluster, against the reach of
54 um, and no spare lies within the 5 um keep-out of a clock gate
(``make spare-check``, run r30).

15.8 Power
----------

The power of 2.0 at the workload, the sign-off's figure on the same run and
window as 1.3, is given below against the prediction of run r27 and the
figure of 1.3.

====================  ==========  ==========  ==========
Group (mW)            1.3 (r26)   predicted   2.0 (r31)
====================  ==========  ==========  ==========
Flip-flops            34.22       25.88       26.38
Clock tree buffers    10.50       7.25        8.66
Clock gates           0.05        0.52        0.14
Macros                27.33       10.28       10.24
Macro allowance       14.00       14.00       14.00
Combinational         16.62       16.49       16.28
All                   102.71      74.4        75.69
====================  ==========  ==========  ==========

The macros came out as the census predicted, pin by pin. The tree draws
1.4 mW more than predicted, because it holds 1,211 cells against 532 in 1.3,
since each gate has a branch of its own, and the prediction scaled the old
tree alone. The result is 6.3 mW under the goal
of 82.0 mW, which the sign-off configuration of 2.0 holds.

Leakage is 0.90 mW, of which 0.77 mW is the macros' own, and logic and
clock cells of drive strength 3 or 4 draw 3.0 mW (4% of the figure). A
recovery stage that swaps Vt or
downsizes cells on the routed layout could take back a part of the second
at the cost of setup margin, so it was not run.

16 Speed grade of release 3.0
=============================

Release 3.0 is the 2.0 block closed at 1.35168 GHz, a clock period of
739.8 ps, in the outline and pins of 1.3. The RTL is that of 2.0
(``rtl2/``), unchanged, so the function, register map, ``ID``
(0x5A43_0003), latency of 240 ticks and throughput are those of 2.0, and
the 1.3 testbench judges it unchanged. Every sample rate scales with the
clock, which stays ten times the carrier A rate.

16.1 Clocks and rates
---------------------

The clocks and rates of 3.0 are given below against those of 2.0.

==========================  ==============  ==============
Figure                      2.0             3.0
==========================  ==============  ==============
``clk``                     1.2288 GHz      1.35168 GHz
``clk`` period              813.8 ps        739.8 ps
input rate                  245.76 Msps     270.336 Msps
carrier A rate              122.88 Msps     135.168 Msps
carrier B rate              30.72 Msps      33.792 Msps
input beat                  every fifth     every fifth
schedule                    160 cycles      160 cycles
``cfg_clk``                 100 MHz         100 MHz
scan shift                  200 MHz         200 MHz
==========================  ==============  ==============

16.2 Timing budgets
-------------------

Setup uncertainty stays 24.5 ps, which is 3.3% of the period, and hold
uncertainty 8 ps. The port budgets of the interface stay in ps, because the
neighbours' wires do not shrink with the clock. The reset and crossing
bounds of section 7 are one core period, 739.8 ps, in the 3.0 constraints
(``constraints/zconv_3_common.sdc``), in both modes.

Every budget of the hold net in section 10 shrinks by the 74.0 ps that the
period gives up, since the port delay, clock to output, gate setup and gate
lead do not scale. The budgets at 739.8 ps and the routed figures of the
3.0 layout (``make hold-net-report``, run r36) are listed below.

=========================================  ==============  ============  ==========  ==========
Path                                       Distance (um)   Budget (ps)   Delay (ps)  Slack (ps)
=========================================  ==============  ============  ==========  ==========
``sout_ready`` pin to the hold copies      about 160       251           184         +38.6
``sin_valid`` pin to the hold copies       about 130       336           195         +107.4
hold copy to the farthest clock gate       up to 230       516 to 546    191         +179.1
hold copy to a bank's clock-gate enable    about 185       546           198         +285.4
=========================================  ==============  ============  ==========  ==========

16.3 Where 2.0 misses at 739.8 ps
---------------------------------

The routed 2.0 layout timed with the 3.0 constraints misses by 46.7 ps at
SS, on 591 endpoints (run r34). The misses are the multipliers of the
mixers, lanes, half-band filters and remixer (45 to 47 ps each), their
adders and accumulators (35 ps), the tap store and bank inputs (41 ps) and
two port budgets (``sin_*`` and ``tap_*``, 8 to 10 ps). Gate enables, macro
outputs, the register port and the shift mode keep more than 100 ps, and
hold at FF does not move. The worst paths are chains of small LVT and RVT
cells with little wire, so they respond to Vt and to the logic's depth
rather than to placement.

16.4 Vt plan
------------

LVT stays the first Vt: flip-flops, clock gates and clock buffers are LVT,
so the tree and the hold margins keep the characteristics of 2.0. RVT is
free. SLVT may be used by any data path that misses in LVT, on at most 32%
of cells. Run r34 measured that a swap to SLVT on the failing paths alone
closes the lanes, adders, macro inputs and ports at about 16% SLVT, and
leaves the mixer, remixer and half-band multipliers 16 to 29 ps short.

16.5 How 3.0 closes
-------------------

The RTL does not change. The three steps below close the clock.

- Synthesis at high effort, which its estimate rates 25% closer to the
  clock than the default. In the trial that chose it, high effort missed
  by 39 ps with 63,153 cells, against 49 ps with 66,310 at the default,
  and the highest effort rated 0.1% better for 2.3 times the time. The
  trial's counts are those of the synthesis report, which counts the six
  macros. The sign-off counts standard cells alone and gives 63,147 for
  run r36.
- Repair in the layout with SLVT allowed, as in 2.0. It ends at 16.8%
  SLVT.
- Scan chains ordered by clock branch within each band (``make
  hold-buffers``). In 2.0, 3,611 scan links joined flip-flops of different
  clock gates and took 2,120 hold buffers. In 3.0, 350 do, with 183, and
  the layout holds 3,255 hold buffers against 4,438. The scan links grow
  from about 30,600 to 47,800 um.

Neither useful skew nor a recoded multiplier operand, both weighed in run
r34, was needed.

16.6 Result
-----------

The figures of 3.0 are set against 2.0 and the prediction of run r34 below.

=====================================  ============  ============  ============  ======
Figure                                 2.0 (r31)     predicted     3.0 (r36)     Unit
=====================================  ============  ============  ============  ======
setup slack at SS                      +27.3         +0.1          +11.3         ps
hold slack at FF                       +9.5          +8.1          +9.4          ps
power at the workload                  75.69         82.31         82.50         mW
cells after synthesis                  64,851                      63,147
placed cells                           74,669                      72,198
SLVT share                             11.9          16.3          16.8          %
hold buffers                           4,438                       3,255
=====================================  ============  ============  ============  ======

Leakage is 0.93 mW (1.1% of the figure), of which 0.77 mW is the macros'
own, and logic cells of drive strength 3 or more outside the tree draw
about 1.4 mW (1.8%). Together they are under the few percent that would
call for a recovery stage, and the power goal of 88.7 mW is met by 6.2 mW,
so no recovery stage was run.

17 Area recovery of release 4.0
===============================

Release 4.0 is the 2.0 block at 1.2288 GHz (813.8 ps) in a smaller L. The
RTL (``rtl2/``), the register map, ``ID`` (0x5A43_0003), the latency of 240
ticks, the throughput and the constraints are those of 2.0, and the 1.3
testbench judges it unchanged. The chip carries eight copies, so the box is
cut from 52,998 to at most 47,000 um2. The fading generator's room, the
notch, keeps its size and place, so the whole saving comes from the L.

17.1 Where 2.0 spends its area
------------------------------

The routed 2.0 layout fills 54.5% of its L core (``make area-report`` on the
layout of run r30, run r41). Flip-flops and macros take a third of the cell
area each and the synthesized logic a quarter, so the area cannot be found
in the repair cells. The table gives the groups of the 2.0 layout beside
those of the 4.0 layout of run r46.

==================================  ==========  ==========
Group (um2)                         2.0 (r41)   4.0 (r46)
==================================  ==========  ==========
logic from synthesis                5,024.3     5,017.8
flip-flops                          6,033.5     6,025.8
clock gates                         33.1        33.1
clock tree                          225.9       182.9
hold buffers on scan links          203.3       78.0
hold buffers on other pins          148.3       197.2
setup repair buffers and logic      262.2       297.8
port and design repair buffers      25.8        27.0
spares and their ties               159.5       159.5
taps and endcaps                    153.9       123.3
macros                              6,086.1     6,086.1
all cells without fill              18,355.9    18,228.4
==================================  ==========  ==========

Every region of the 2.0 placement stood at 43 to 49% density, and the
routed signal wire used 3 to 12% of the tracks on each layer, 24% on M2 and
20% on M6 with the supply. The layers therefore carry a smaller L, and the
cell density sets its size. The inside corner would crowd first, since the
wires over the tap stores have M6 alone (24% of its M6 tracks with signals,
36% with the supply), and then the MAC field and the lower leg on M2 and
M3. Three levers cut cell area without touching the
function. Scan chains ordered by clock branch (from 3.0) take about 130 um2
of hold buffers off the scan links, for 17 mm of scan wire. One drive size
less on cells with over 100 ps of setup slack would save up to about
190 um2, with limits of slew and load unchecked. Synthesis for area on
paths with slack could save about 280 um2 for each 10% on the 55% of the
logic that has over 100 ps. Only the first is taken: the others together
would move the utilization by about 1.5 points against the box's 11%, and
the outline must stand first.

17.2 Outline
------------

The notch is 145.616 x 127.46 um at the box's northeast corner, as built in
1.0 to 3.0. The flow's settings give the west arm's width and the lower
leg's height, on the site and row grid, and the box follows. The leg holds
the output samples, whose pins keep their 28.7 to 42.7 um above the south
edge, so it can give up 8.64 um at most, which is 32 rows and a whole
number of M4 tracks, so that every pin on the notch's west edge stays on a
track. The arm gives up the rest, 20.304 um, a whole number of sites and of
M5 tracks. In the trial placement of this outline every region lay at 59 to
61% density (run r43), so neither the arm's channelizer, banks and MAC
field nor the leg's synthesis is squeezed more than the other; cutting the
arm alone would leave the bank row 8 um narrower than the banks and their
channels.

==================================  ==================  ==================
Size                                2.0 and 3.0         4.0
==================================  ==================  ==================
box (die), width x height           291.2 x 182.0 um    270.896 x 173.36 um
die area                            52,998 um2          46,962 um2
west arm width, lower leg height    145.584, 54.54 um   125.28, 45.90 um
notch                               145.616 x 127.46    145.616 x 127.46
L core area                         33,710 um2          27,737 um2
utilization over the L core         54.5% routed        65.7% routed
==================================  ==================  ==================

The box is 1.56:1 and the notch takes 39.5% of it, against the 1.6:1 and
35% of the requirements, which 1.0 to 3.0 keep. The departure is deliberate:
the generator next to the notch cannot change, and a smaller box of 1.6:1
would shrink its room (design review, AR-1).

17.3 Regions and macros
-----------------------

The regions keep their order and contents. The west strip is 0.1 W wide,
the bank row stands between it and the notch's west edge with its top
10 um below the north edge, the MAC field lies under it, the inside corner
keeps its 2.0 size around the notch's corner, and the lower leg runs east
of it. The four banks keep their orientations, channels and halos, now
centred in 98.2 um of row, 1.6 um to spare on each side. The tap stores
keep their places against the notch corner, one each side of its west
edge, 2 um below its south edge. The macro places are listed below.

==================  ===================  ===================
Macro               2.0 (x, y um)        4.0 (x, y um)
==================  ===================  ===================
``u_hist_a_even``   39.960, 87.984       28.782, 79.344
``u_hist_a_odd``    68.688, 87.984       57.510, 79.344
``u_hist_b_even``   89.424, 87.984       78.246, 79.344
``u_hist_b_odd``    118.152, 87.984      106.974, 79.344
``u_taps_a``        135.216, 24.528      114.912, 15.888
``u_taps_b``        155.628, 24.528      135.324, 15.888
==================  ===================  ===================

17.4 Pins
---------

The ports and their order along each edge are those of 1.3. Each pin moves
with its edge (``flow/lib/pins_move.py``, ``make pins-4.0``): the tap link
pins keep their places against the notch exactly, the north pins their
offset from the notch's west edge, the sample pins their height above the
south edge, and the scan pins their offset from the north edge. The
floorplan stage stops if a signal pin lies off the die or in the notch.

==============================  ===========  ====================  ========================
Interface                       Edge         Move (um)             Span in 4.0 (um)
==============================  ===========  ====================  ========================
register port, clocks, resets   north        x -20.304, y -8.64    x 93.1 to 123.2
samples in                      west         none                  y 29.5 to 45.3
scan                            west         y -8.64               y 100.6 to 171.3
samples out                     east         x -20.304             y 28.7 to 42.7
tap link                        notch edges  with the notch        as 1.3 against the notch
==============================  ===========  ====================  ========================

17.5 Power grid and bumps
-------------------------

The straps, rails and macro grids are those of 2.0, laid out again over the
smaller core. The chip's bump pitch stays 50 um, so the block has 20 bump
sites (11 VDD, 9 VSS) against 26, fed at 114 points on their straps against 156
(``signoff/zconv_4_power.toml``, ``make power-sources-4.0``). The power
stays that of 2.0 on 82% of the area, so each bump carries about 30% more
current, and the static drop was predicted at 1.4 and 1.5% per rail against
1.06 and 1.17% in 2.0 and the limit of 2%. The sign-off measured 1.18% on
VDD and 1.53% on VSS (run r47).

17.6 Hold net and spares
------------------------

The hold net's budgets are those of 2.0 (section 10), since the clock is.
Its distances shrink with the box. The routed figures of run r46 are given
below (``make hold-net-report``).

=========================================  ==============  ============  ==========  ==========
Path                                       Distance (um)   Budget (ps)   Delay (ps)  Slack (ps)
=========================================  ==============  ============  ==========  ==========
``sout_ready`` pin to the hold copies      251             325           180         +128.6
``sin_valid`` pin to the hold copies       175             410           197         +191.1
hold copy to the worst clock gate          5               590 to 620    2           +383.8
hold copy to a bank's clock-gate enable    87              620           77          +493.0
=========================================  ==============  ============  ==========  ==========

The distances are those of the routed nets, so the wire from ``sout_ready``
round the inside corner is longer than the straight 160 um of section 10.
The hold copies sit near ``u_icg_syn``, whose enable has the least slack.

Each scan chain starts at the flip-flop nearest its ``scan_in`` pin and ends
at the one nearest its ``scan_out`` pin, within the order by clock branch of
3.0 (``scan_ends_at_pins``). In 3.0 the branch order had left the last
flip-flop of chains 2 to 4 about 85 um further from its pin (integration
notes, section 12.7). In 4.0 every first flip-flop lies within 137.2 um of
its pin and every last one within 153.4 um, and the scan wiring between
units is 44,207 um.

The spares follow the 1.2 plan with 55 clusters. The arm's four columns are
31.05 um wide, so the leg takes nine, in two rows of 22.41 um, and the arm
five rows of 25.28 um. Nine squares are dense. Every logic cell lies within
31.0 um of a cluster (``make spare-check``, run r46).

17.7 Prediction and result
--------------------------

The trial placement and global route of run r43 predicted the figures of
4.0 from their ratios to the same stages of 2.0. They are set against the
measured figures below.

=====================================  ============  ============  ============  ======
Figure                                 2.0 (r31)     predicted     4.0 (r47)     Unit
=====================================  ============  ============  ============  ======
die area                               52,998        46,962        46,962        um2
utilization over the L core            54.5          65.6          65.7          %
routed wire                            369,950       390,900       392,400       um
setup slack at SS                      +27.3         +25.0         +32.3         ps
hold slack at FF                       +9.5          +9.5          +7.7          ps
static drop, VDD and VSS               1.06, 1.17    1.38, 1.52    1.18, 1.53    %
power at the workload                  75.69                       75.89         mW
placed cells                           74,669                      73,662
SLVT share                             11.9                        13.9          %
hold buffers                           4,438                       3,430
=====================================  ============  ============  ============  ======

The utilization and wire were scaled from the trial's global route by the
2.0 ratios of routed to global-route figures, the slack by the trial's
global-route slack against that of 2.0, and the drop by the current per
bump. The power was not predicted before the first layout (run r44) gave
75.31 mW. In run r44, before the chain ends were taken at the pins
(section 17.6), the worst setup path was the ``tap_valid`` budget path
through five hold buffers, at +7.6 ps. With the new chains the hold repair
took another course, and the worst path is now in the remixer; which
buffers left that path was not traced. The hold margin is set by the scan input of chain 18 at FF, whose
first flip-flop now lies near its pin. The power is 0.26% above that of 2.0,
within the goal of 76.4 mW, and the die area meets the goal of
47,000 um2, so nothing of 4.0 stands in the pending list.

18 Register file of release 4.1
================================

Release 4.1 is release 4.0 with the register file of ``rtl41/zconv_regs.v``,
named by its design file ``design_41.json``. Every other RTL file, the
constraints and the flow settings are those of 4.0, and the layout is built
again with the 4.0 outline, pin plan and bump sites (``make r41``). ``ID``
stays 0x5A43_0003. The register file differs from that of 4.0 in three
places, which together give the rules of the interface, sections 2.4 to 4.

=========================  =======================================================================
Place                      Release 4.1
=========================  =======================================================================
Write crossing, core side  a request is taken whenever the core is up and the register file is
                           out of reset, also between the end marker and tick 0
Host handshake             a request lowered before its acknowledge returns the handshake to idle,
                           so ``reg_ack`` answers only a raised request
Status copy                held at 0 while the register file sees the core in reset or clearing
                           memory, so ``STATUS`` reads 0 through a core reset and the clear
=========================  =======================================================================

The write crossing's core side still raises its acknowledge for a request
that the register file withdrew at a register-file reset. The register file
counts an acknowledge only while its own request stands, and launches no
transfer until the acknowledge has fallen, so that pulse completes nothing.

The three bench runs of ``tests/zconv_regs_tb.sv`` check the rules:
``write_before_start`` the acknowledge edges before tick 0 and the frame in
which such a write is in use, ``withdrawn_write`` a register-file reset at
every phase of a write, and ``status_core_reset`` the reads of ``STATUS``
through a core reset and the clear. Each fault of 4.0 planted back in
``rtl41/`` fails its run (``make fault-cases-4.1``).
