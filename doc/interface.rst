.. ----------------------------------------------------------------------------
.. interface.rst : zconv ports, registers and tap link
.. ----------------------------------------------------------------------------

==================
zconv interface
==================

1 Overview
==========

``zconv`` has two sample ports on ``clk``, a tap link from the fading
generator on ``clk``, a register port on ``cfg_clk``, and scan. Samples enter
as one 64-bit beat every fifth cycle and leave the same way, and the block
holds its whole datapath for a cycle whenever an input beat misses its slot
or the output is not allowed to advance. The tick, frame and latency
definitions are those of the specification, section 3.

2 Ports
=======

2.1 Port list
-------------

The ports are listed below. Budgets count from the mean clock arrival at the
port registers. Every input is driven by ``BUFx4_ASAP7_75t_R``, every output
drives 5 fF, and the sample outputs drive 10 fF.

==============  ===  =====  ======================  ============  =====================  ===========
Port            Dir  Width  Edge                    Clock         Input or output delay  Reset value
==============  ===  =====  ======================  ============  =====================  ===========
``clk``         in   1      north                   (clock)
``cfg_clk``     in   1      north                   (clock)
``rst_n``       in   1      north                   asynchronous
``cfg_rst_n``   in   1      north                   asynchronous
``sin_valid``   in   1      west                    ``clk``       330 ps
``sin_data``    in   64     west                    ``clk``       330 ps
``sin_ready``   out  1      west                    ``clk``       330 ps                 0
``sout_valid``  out  1      east, lower leg         ``clk``       410 ps                 0
``sout_data``   out  64     east, lower leg         ``clk``       410 ps                 0
``sout_ready``  in   1      east, lower leg         ``clk``       410 ps
``tap_valid``   in   1      both notch edges        ``clk``       285 ps
``tap_data``    in   48     both notch edges        ``clk``       285 ps
``tap_ready``   out  1      notch                   ``clk``       285 ps                 0
``reg_req``     in   1      north                   ``cfg_clk``   4.5 ns
``reg_we``      in   1      north                   ``cfg_clk``   4.5 ns
``reg_addr``    in   8      north                   ``cfg_clk``   4.5 ns
``reg_wdata``   in   32     north                   ``cfg_clk``   4.5 ns
``reg_ack``     out  1      north                   ``cfg_clk``   4.5 ns                 0
``reg_rdata``   out  32     north                   ``cfg_clk``   4.5 ns                 0
``scan_en``     in   1      west, north of samples  both, shift   1.5 ns
``scan_in``     in   24     west, north of samples  both, shift   1.5 ns
``scan_out``    out  24     west, north of samples  both, shift   1.5 ns                 none
==============  ===  =====  ======================  ============  =====================  ===========

``scan_en`` is low in function mode. ``scan_out`` carries the last flip-flop
of each chain once the chains are stitched in the layout, and is tied low in
the RTL. Some chains end on data registers that have no reset, so in the
layout ``scan_out`` has no defined value during reset and in function mode.

2.2 Samples
-----------

A beat packs transmit antenna 0 I in bits 15 to 0, its Q in bits 31 to 16,
antenna 1 I in bits 47 to 32 and its Q in bits 63 to 48. The output packs
receive antennas 0 and 1 the same way. Input beat ``k`` is the ``k``-th beat
accepted since the datapath left reset, and output beat ``q`` the ``q``-th beat
presented.

The input port is valid/ready. A beat is accepted in a cycle with
``sin_valid`` and ``sin_ready`` both high. ``sin_ready`` is a register. It is
high while the input register is empty and the datapath runs, so after a
beat is accepted it stays low until that beat is consumed at its slot. The
sender may raise ``sin_valid`` at any time and hold it until acceptance.

The output port is valid/ready with one rule that differs from common use.
``sout_valid`` rises when a beat is loaded and stays high with the beat until
a cycle with ``sout_ready`` high. ``sout_ready`` is also the permission for
the datapath to advance. A low ``sout_ready`` holds the whole datapath in the
next cycle, whether a beat is waiting or not, so the receiver must not wait
for ``sout_valid`` before raising ``sout_ready``. For one beat every fifth
cycle it must keep ``sout_ready`` high between beats. A receiver that raises
it for one cycle per beat holds the block for four cycles of every five.

With ``sin_valid`` and ``sout_ready`` held high, one beat is accepted and one
presented every five cycles.

``sout_data`` is free while ``sout_valid`` is low, except that it is 0 from a
core reset until the first output beat.

2.3 Tap link
------------

The tap link is valid/ready on ``clk`` and is never held. A word is accepted
in a cycle with ``tap_valid`` and ``tap_ready`` both high. ``tap_ready`` is a
register that is low while the core is in reset or clearing memory, and from
an accepted commit until the frame boundary that applies it.

The word formats are given below. Fields not listed are ignored.

=======  ================  =================================================
Bits     Entry write       Commit
=======  ================  =================================================
47       0                 1
46       carrier (0 A)
44:40    entry 0 to 31
33:24    delay 0 to 1023
23:12    coefficient Q
11:0     coefficient I
1:0                        carrier mask (bit 0 A, bit 1 B)
=======  ================  =================================================

An entry write goes to the shadow set of its carrier. Carrier B's entries 16
to 31 are stored and never read. A commit swaps the active and shadow sets of
each carrier in its mask at the next frame boundary. A commit with an empty
mask waits for the boundary and swaps nothing. The first frame that uses a
committed set is ``floor(n / 32)``, where ``n`` is the number of input beats
accepted before the cycle in which ``tap_ready`` returns high.

2.4 Register port
-----------------

The register port is a four-phase request and acknowledge on ``cfg_clk``. The
host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable,
and holds them until ``reg_ack`` is high. It then lowers ``reg_req``, and the
block lowers ``reg_ack`` in a later cycle. ``reg_ack`` never rises while
``reg_req`` is low. ``reg_rdata`` is 0 except while ``reg_ack`` answers a
read, when it holds the register's value.

A write of ``CTRL``, ``NCO_A``, ``NCO_B`` or ``TAPS`` goes to the core through
the register write crossing and is acknowledged once the core holds the
value as pending. A write of ``STATUS`` that clears a flag goes the same way
and is acknowledged once the core has cleared the flag. While the core is in
reset or clearing memory, both are acknowledged at once. A setting written
then is stored and reaches the core with the settings resend, and a flag
clear has no effect, because the core reset clears the flags. The crossing
carries one transfer at a time, so a write waits for one already in flight,
which is a transfer of the settings resend or the return of the previous
write's acknowledge. The resend's last transfer ends within five
``cfg_clk`` edges after ``sin_ready`` rises. A write never waits for the
sample ports or for tick 0.

The table gives, for each access, the rising ``cfg_clk`` edge by which
``reg_ack`` is high. Edge 1 is the first edge at which ``reg_req`` is high.

==========================================  ==========================================  ====
Access                                      State of the core                           Edge
==========================================  ==========================================  ====
Read, write of ``ID`` or an unused address  any                                         1
Write of ``STATUS`` that clears no flag     any                                         1
Core register write or flag clear           in reset or clearing memory, from the       1
                                            fourth edge after ``rst_n`` falls
Core register write or flag clear           before tick 0, raised after the fifth       5
                                            edge after ``sin_ready`` rises
Core register write or flag clear           any other, including the settings resend    10
==========================================  ==========================================  ====

The edges hold for the clock periods of the specification, section 7. After
a register-file reset the register file takes requests from the fourth
rising ``cfg_clk`` edge after ``cfg_rst_n`` rises, so a request raised
earlier counts its edges from there.

3 Registers
===========

The registers are listed below. Addresses are byte addresses of 32-bit
registers. Reads of unused bits and unused addresses return 0, and writes to
them have no effect.

=======  ==========  ====  ============  ==========================================================
Address  Name        Type  Reset value   Fields
=======  ==========  ====  ============  ==========================================================
0x00     ``ID``      RO    0x5A43_0003   block identifier
0x04     ``CTRL``    RW    0x0000_0003   bit 0 ``EN_A``, bit 1 ``EN_B``: carrier enabled in the output
0x08     ``NCO_A``   RW    0x0000_0000   carrier A frequency word, 2^32 is 245.76 MHz
0x0C     ``NCO_B``   RW    0x0000_0000   carrier B frequency word
0x10     ``TAPS``    RW    0x0000_0408   bits 3:0 ``TAPS_A``, bits 10:8 ``TAPS_B``
0x20     ``STATUS``  RO    0x0000_0000   see below, bits 4:3 are write-one-to-clear
=======  ==========  ====  ============  ==========================================================

``TAPS_A`` values above 8 act as 8, and ``TAPS_B`` values above 4 act as 4. The
value written is what is read back.

``CTRL``, ``NCO_A``, ``NCO_B`` and ``TAPS`` take effect at a frame boundary,
as the specification, section 6, describes. The register file reads back
its own copy, which after a register-file reset alone differs from the
settings that the core keeps until each register is written again.

``STATUS`` is a copy of core state that the status crossing refreshes at
least every 80 ``cfg_clk`` cycles. Its fields are listed below.

=======  ================  ==============================================================
Bits     Field             Meaning
=======  ================  ==============================================================
0        ``RUN``           the datapath has left reset and the clear is over
1        ``SET_A``         active tap set of carrier A
2        ``SET_B``         active tap set of carrier B
3        ``CLIP``          the output narrowing of a beat saturated in a word
4        ``MISS``          an input beat missed its slot
15:8     ``UPDATES``       number of frame boundaries at which a setting in use changed, modulo 256
31:16    ``UPDATE_FRAME``  frame from which the latest change is in use, modulo 2^16
=======  ================  ==============================================================

A setting in use changes only when its clamped value changes, so rewriting
a value, or changing ``TAPS_A`` from 8 to 9, is not counted. Tap commits are
not counted. A core reset clears ``UPDATES`` and ``UPDATE_FRAME``. A write
acknowledged before ``sin_ready`` rises after a core reset reaches the core
with the settings resend, is in use from frame 0 and is not counted. A write
acknowledged after ``sin_ready`` rises and before the end of frame 0 is in
use from frame 1, and if it changes a setting, the boundary at the end of
frame 0 counts it in ``UPDATES`` with ``UPDATE_FRAME`` 1.

While the core is in reset or clearing memory, every field of ``STATUS``
reads 0 for a read acknowledged from the fifth rising ``cfg_clk`` edge after
``rst_n`` falls until the first status refresh after the clear. ``RUN`` stays
0 until the settings resend has ended. If ``cfg_clk`` is stopped when
``rst_n`` falls, or stops before the second rising ``cfg_clk`` edge after
it, a read acknowledged before the seventh rising ``cfg_clk`` edge after
``cfg_clk`` starts again can return the fields from before the stop.

``CLIP`` and ``MISS`` are sticky flags kept in the core. ``CLIP`` is set by
every beat loaded into the output register in which the output narrowing
(specification, section 5.7) saturated in the I or Q word of either receive
antenna, that is, where the rounded sum of the carriers was above 32767 or
below -32768. A word that rounds to exactly 32767 or -32768 leaves the flag
alone, although it shows the same code (0x7FFF or 0x8000) as a saturated
one. The narrowings before the carrier sum (mix, decimation, lanes and
interpolation) do not count, even where they saturate. ``MISS`` is set by
every input slot that the datapath needs while ``sin_ready`` is high and
``sin_valid`` is low, which is the input cause of a hold. Such a slot
counts also in a cycle that the output holds anyway, with
``sout_ready`` low. ``sin_ready`` is low during a reset, the memory clear and the
settings, so those cycles are never counted. A source that has beat 0
waiting when ``sin_ready`` rises and keeps ``sin_valid`` high leaves ``MISS``
at 0, while the slots of a late first beat are counted like any other.

Both flags clear on a core reset, and a write of ``STATUS`` with 1 in bit 3
clears ``CLIP`` and with 1 in bit 4 clears ``MISS``. The other bits of such a
write are ignored, and a write with both bits 0 is acknowledged at once and
changes nothing. The clear reaches the core through the register write
crossing like a setting and takes effect in the cycle before the core
acknowledges it, so the flag is clear in the core when ``reg_ack`` rises. An
event in the cycle of the clear sets the flag again, so that no event is
lost. ``STATUS`` shows a change of a flag after the next status refresh,
within 80 ``cfg_clk`` cycles, so a read right after the acknowledge of a
clear can still return the flag set. A register-file reset alone leaves the
flags in the core, and ``STATUS`` shows them again after its first refresh.

Releases 1.3, 2.0, 3.0 and 4.0 read ``ID`` as 0x5A43_0003, like release 4.1,
and differ from the rules above in three ways, which releases 1.0 to 1.2
share:

- A core register write or flag clear raised after ``sin_ready`` rises and
  before tick 0 is acknowledged only after tick 0, so a host that waits for
  the acknowledge before it starts the sample ports waits forever.
- A register-file reset that meets a write in flight can raise ``reg_ack``
  for the abandoned write while ``reg_req`` is low, and after a short
  reset it can acknowledge a read raised right after it at once, with
  ``reg_rdata`` 0.
- During a core reset and the clear, ``STATUS`` keeps the flags,
  ``UPDATES`` and ``UPDATE_FRAME`` of before the reset, with ``RUN`` 0, until
  the first status refresh after the clear.

The clock gates of 2.0 change no access and no latency that software or the
ports can see, and the 1.3 testbench judges 2.0 to 4.1 unchanged.

Releases 1.1 and 1.2 read ``ID`` as 0x5A43_0002. In them ``CLIP`` is set by
every beat loaded into the output register that holds the code 0x7FFF or
0x8000 in a word, so a word that rounds to exactly full scale sets it as
well. Its other rules are those of release 1.3 given above. Release 1.0
reads ``ID`` as 0x5A43_0001, has neither flag, returns 0 in bits 4:3 of
``STATUS`` and ignores writes to it.

4 Resets
========

Each reset must be held low for at least three rising edges of its own
clock, and each clock must run while its reset is low. The behaviour at each
port while a domain is in reset is given below. Section 7 of the
specification describes the sequence.

=============================  ==============================================  ==============================================
Port or field                  ``rst_n`` low (core reset)                      ``cfg_rst_n`` low (register-file reset)
=============================  ==============================================  ==============================================
``sin_ready``, ``tap_ready``   low from the fifth rising ``clk`` edge after    unaffected
                               ``rst_n`` falls, and until the clear and
                               settings are done
``sout_valid``                 low from the fifth rising ``clk`` edge after    unaffected
                               ``rst_n`` falls, a waiting beat is dropped
``sout_data``                  0 from the fifth rising ``clk`` edge after      unaffected
                               ``rst_n`` falls
``reg_ack``                    writes of core registers and flag clears are    low from the fourth rising ``cfg_clk`` edge
                               acknowledged at once (section 2.4)              after ``cfg_rst_n`` falls, requests are not
                                                                               accepted
``reg_rdata``                  unaffected                                      0 from the fourth rising ``cfg_clk`` edge
                                                                               after ``cfg_rst_n`` falls
``STATUS``                     every field reads 0 (section 3)                 reads return 0 until the next status refresh
``CLIP`` and ``MISS`` flags    cleared in the core                             kept in the core
=============================  ==============================================  ==============================================

5 Meeting requests
==================

The outcome wherever two requests can meet on one address or resource is
given below. Where the order is free, the table says so.

=====================================================  ==================================================================
Case                                                   Outcome
=====================================================  ==================================================================
Register write while an earlier write is in flight     cannot happen, because the earlier write is not acknowledged
                                                       until the core holds it
Two writes of one register within a frame              the later value is used at the boundary
A write that reaches the core in a boundary's cycle    the order is free. It takes effect at that boundary or the next,
                                                       and ``STATUS.UPDATE_FRAME`` tells which
Tap entry write at a commit                            cannot happen, because ``tap_ready`` is low from the commit until
                                                       the swap
Commit during the memory clear                         cannot happen, because ``tap_ready`` is low during the clear
Commit accepted in the last tick of a frame            applied at the end of the following frame
A flag event in the cycle that clears the flag          the flag stays set
Core reset during a write of ``STATUS``                the write is acknowledged, and the reset clears both flags
Core reset during a register write                     the write is stored and acknowledged, and the core receives it
                                                       with every other register when it leaves reset
Register-file reset during a register write            the write is abandoned without acknowledge, and ``reg_ack``
                                                       stays low. The order is free: the core may or may not have
                                                       taken the value. The host writes again after the reset
Register-file reset while the core resends settings    the resend stops, and restarts with the reset values once the
                                                       register-file reset ends
Core reset during a sample or tap transfer             beats in the input and output registers and tap sets are dropped
Access in the first cycles after a reset ends          served normally. A request raised before the fourth ``cfg_clk``
                                                       edge after ``cfg_rst_n`` rises is held by the host and taken at
                                                       that edge. After ``rst_n`` rises the sample and tap ports stay
                                                       not ready until the clear and settings are done
=====================================================  ==================================================================
