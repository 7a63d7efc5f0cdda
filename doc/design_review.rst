.. ----------------------------------------------------------------------------
.. design_review.rst : findings of the plan reviews and their cover
.. ----------------------------------------------------------------------------

====================
zconv design review
====================

1 Scope
=======

The plan was reviewed before design work by readers who had only the
requirements and the plan, each working concrete cases through it. A second
reading of the plan and the requirements added the cases of section 3. Every
finding was fixed in the specification before the RTL was written. The tables
give the failing case, its severity, the fix, the test or run that covers it,
and the state of that test. Bench runs are named by their ``+test`` argument.

2 First review
==============

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 26 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - State
   * - DR-1
     - A hold while tap reads a4 to a7 are in flight lets the macro sample a6 while the data register keeps a4, so a5 is lost
     - serious
     - Each bank ``clk`` and tap store ``rclk`` is gated by the hold copy of its stage. ``ce_in`` never pauses a macro
     - bench ``holds`` (a stall at each of the 160 tick positions), ``stalls``. Macro gate enables in the routed hold-net report
     - passes (bench and routed report of r08)
   * - DR-2
     - With four samples a word a delay near 1023 reads an overwritten word once the latency offset is added
     - serious
     - Five samples a word, 1,280 a ring, delay split into word count and offset when written (specification, sections 5.5, 5.6 and 12)
     - bench ``wrap`` (delays 0 and 1023 on both carriers over a full wrap of both histories)
     - passes
   * - DR-3
     - A toggle crossing creates or hides a register update when one side alone is reset
     - serious
     - Four-phase level handshake, reset states crossed both ways, full resend when the core leaves reset, requests ignored while the register file is in reset
     - bench ``reset_core`` and ``reset_cfg`` (each reset alone after an odd and an even number of writes, access in the first cycle after the reset)
     - passes
   * - DR-4
     - Bank and tap contents survive a core reset, so old history and a half-written set reappear
     - serious
     - Banks and tap stores written to zero over 256 ticks after every core reset, ports not ready until the clear ends
     - bench ``reset_core`` (delay of 1000 or more after a mid-traffic core reset, model restarted). Four-state reset simulation
     - passes (bench and reset check)
   * - DR-5
     - The kit's bank model ORs writes and drives X while ``ce_in`` is low, and the tap store model has the wrong ports
     - serious
     - Own models of both macros from their LEF and Liberty pins
     - bench ``wrap`` (writes every word more than once)
     - passes
   * - DR-6
     - A fifth lane would compute nothing that the frame needs
     - serious
     - LANES is 4
     - first synthesis, cells by unit (runs record)
     - done (r01)
   * - DR-7
     - A hold freezes the tap link while a word is being accepted, so the entry is never written
     - serious
     - The tap link and the tap stores' write side are never held
     - bench ``taps`` (sets streamed under random stalls, every entry checked through the output)
     - passes
   * - DR-8
     - Two carriers cannot swap at one boundary
     - minor
     - The commit word carries a carrier mask
     - bench ``taps`` (one commit naming both carriers)
     - passes
   * - DR-9
     - The west strip would be about 67% dense
     - serious
     - Regions are guides; the register file moves to the north strip
     - first placed run, density by region and picture (runs record)
     - done (r03)
   * - DR-10
     - The hold-net budgets left out clock-to-output, gate setup and OCV
     - minor
     - Budgets recomputed (specification, section 10) as the expected values of the routed report
     - routed report of the hold and coefficient nets, per mode
     - passes (routed report of r08, specification section 10)


3 Second review
===============

The cases of the second reading are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 26 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - State
   * - SR-1
     - The framer is in reset too, so ``sout_ready`` is low through ``rst_n``. The hold keeps the gated clocks stopped, gated registers miss their reset and the clear never ends
     - serious
     - The hold copies are forced low from reset until the datapath starts, and the datapath except the clear logic is held in reset meanwhile (specification, section 3.2)
     - bench ``reset_core`` (core reset with ``sout_ready`` low throughout)
     - passes
   * - SR-2
     - A framer that waits for ``sout_valid`` before raising ``sout_ready`` never receives a beat, because the datapath holds whenever ``sout_ready`` is low
     - serious
     - ``sout_ready`` is specified as an advance permission that must not wait for ``sout_valid`` (interface, section 2.2)
     - bench receiver assertion in every run (it never waits for ``sout_valid``)
     - passes
   * - SR-3
     - After a register-file reset alone, one write could copy every reset value into the core
     - serious
     - Each request carries one register address and value, and the core updates only that register (specification, section 7)
     - bench ``reset_cfg`` (a write of one register after a register-file reset in mid-traffic)
     - passes


4 State of the covering tests
=============================

The states above are those of the sign-off command's bench run at commit
``5fc0a8e`` (all ten runs pass, mutants 30 of 30 and 20 of 20 caught), the
project's four-state reset check, the runs records r01 to r03, and the
routed report of the hold and coefficient nets on the layout of r08. The
clean-checkout sign-off r14 ran the same bench (14 of 14 items, mutants 30
of 30 and 20 of 20) and the same reports on its own layout, and every state
holds. The clean-checkout sign-off of release 1.1 (run r17) ran the patched
bench of twelve runs (16 of 16 items, mutants 30 of 30 and 20 of 20) and
the own checks on the 1.1 layout, and every state above and in section 6
holds there too. The clean-checkout sign-off of release 1.2 (run r20) ran
the 1.2 bench of twelve runs (16 of 16 items, mutants 30 of 30 and 20 of
20) and the own checks and the spare check on the 1.2 layout, and every
state above and in sections 6 and 7 holds there. The clean-checkout
sign-off of release 1.3 (run r25) ran the 1.3 bench of twelve runs (16 of
16 items, mutants 30 of 30 and 20 of 20, both faults on the saturation
flags caught) and the own checks and the spare check with the used spares
on the 1.3 layout, and every state above and in sections 6 to 8 holds
there. The clean-checkout sign-off of release 2.0 (run r30) ran the locked
1.3 bench on the gated RTL and its netlists (16 of 16 items, mutants 30 of
30 and 20 of 20, four faults on the gates caught) and the own checks and
the spare check on the 2.0 layout, and every state above and in section 9
holds there.

5 Weaknesses left open
======================

The weaknesses below were found by reasoning, by probes of the checks or in
the runs, and are left as they are. None fails a check of the release.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Place
     - Weakness
     - Why it stands
   * - ``rtl/zconv_rstctl.v``
     - Eight datapath-reset copies are kept, but the rotator and lane regions take no reset, so copies 3 and 5 drive nothing and synthesis drops them
     - RTL frozen at ``d6fd45f``
   * - tap store wrapper
     - The kit's Liberty does not state the write-mask polarity. The wrapper ties the mask to all ones and the model takes a set bit as a write
     - no view of the kit gives the polarity
   * - history writer
     - The backlog holds four words per antenna on carrier A and one on carrier B, enough for the channelizer's even sample spacing. A bursty source would overrun it
     - the channelizer never bursts
   * - bench ``reset_cfg``
     - The check that catches a broken register-file reset synchronizer relies on the reset taking effect by the third ``cfg_clk`` edge, which the interface states for ``reg_ack`` only
     - the documents give no cycle-exact latency across the crossing
   * - clock tree
     - The region and bank clock gates lead their registers by 106 to 170 ps, against the 40 to 70 ps that the hold-net budgets assume (run r14)
     - the routed hold-net slacks meet their budgets with room
   * - ECO stage
     - The stage judges new wires by estimate and ended 0.1 ps short of its 10 ps hold margin (run r13). Its retry after a pin without access point was never met in a run
     - the sign-off hold slack is +9.3 ps
   * - abstract
     - The overlap shape needs an ``OVERLAP`` layer that the kit's technology LEF lacks, so the chip must add one (integration notes, section 2)
     - the kit's files are not changed
   * - bench, release 1.2 flags
     - The set-priority assertions of release 1.2 run in every RTL run, but the mutant runs read the RTL without assertions and the netlist runs have none, so a mutant that lets the clear win is caught only if the ports show it
     - the equivalence and RTL proofs tie the netlist to the RTL, which gives the set priority
   * - bench ``flag_clears``
     - With the CLIP race the run simulates 145 us of the bench's own 200 us limit
     - the sign-off's limit on all runs together (40 s) is far off at 3.7 s
   * - spare check
     - The distance to a cluster is measured along x and y to its centre, without the detours round the banks and the notch that a route takes
     - the greatest distance, 34.2 um, is well inside the 54 um reach
   * - 1.1 full-scale compare
     - After release 1.3 the compare gates of 1.1 and the gate that set ``CLIP`` still switch on every beat but drive nothing
     - cutting them off their inputs would route 64 ``out_data`` nets again, some on M5 and M6, for a few microwatts
   * - reroute margin
     - The margin of 3.5 ps setup and 1.0 ps hold rests on the one spare stage of 1.2, whose new wires were short tie nets, and the reroute report prints the losses without failing on them
     - the 1.3 stage holds every net it does not touch, and its tapped nets keep over 17 ps
   * - hold-net report
     - A session that loaded both modes and read the constraints again for each was seen to leave the function mode with ideal clocks, which is the sequence of ``checks/hold_net_report.tcl``; the report itself was not checked for it
     - settled in release 2.0 (section 9, PG-5)
   * - RTL proof, release 2.0
     - The sign-off's proof of the 2.0 netlist against its RTL leaves 965 of 50,281 compare points to 20,000 random cycles in runs r30 and r31, as 1.3 left 971. On the working tree's trial layout before r30 it left 16,461, so the share depends on the netlist, and its cause was not found
     - the equivalence of the layout with the 2.0 synthesis is proved, and the netlist passes the twelve bench runs from four starts
   * - 2.0 against 1.3
     - The equivalence tool, with the clock gates read as load enables, answered not equivalent at the eight macro clock pins and the 244 inputs of the carrier B rotator, where 2.0 differs by design, and left 16,247 points undecided, so 2.0 is not proved against 1.3
     - the locked 1.3 testbench carries the function, unchanged, on the 2.0 RTL and netlists
   * - mutants, another draw
     - Three survivors of the second draw (``--seed 2``) change no output, and their proofs cover less than the block. Mutants 5 and 18 are proved in proof contexts, 18 with the configured flag of the register file stood in for by a flag that any cycle may set. Mutant 90 is proved by ABC from a start of zeros, because the equivalence checker gave no answer on it in four jobs (section 9, PG-6)
     - each context holds every module that its proof needs, and each proof finds its bad copy different
   * - restart bench
     - The restart bench is an extra bench, which the sign-off counts for coverage and mutants but not at a release, so the two reset-term faults that only it catches are held by an own command
     - the sign-off's ``faults`` runs that command (``make gate-bench-2.0``) for both faults, and ``make fault-cases-2.0`` runs in CI
   * - scan links, release 2.0
     - Chains are stitched by place, so neighbouring flip-flops often hang behind different gates, and hold repair added some 1,300 buffers on scan inputs against the 1.3 sources in the same flow (run r29). They switch in function mode as well
     - the power goal is met with room (section 15.8 of the specification). Release 2.0 keeps this order; from 3.0 the chains keep to a branch within each band (section 10, SF-1)
   * - constraints read twice in the flow
     - The clock tree and later stages read the constraints of both modes again in one session, the sequence that left the hold-net report's function mode on ideal clocks. Whether the repair in those stages saw ideal clocks in the function mode was not checked
     - the sign-off times each mode in a session of its own, with propagated clocks, and passes. Settled on the 2.0 clock database, and every repair stage of 3.0 states its clocks (section 10, SF-2)
   * - capture through gates
     - In scan capture a flip-flop behind a closed load gate keeps its value, so test generation must model the 108 gates as load enables
     - every gate opens in shift, and the scan shift check passes on every chain
   * - frozen check, release 1.3
     - The four spare flip-flops that take register names are excepted from the frozen placement check under their spare names
     - the 1.3 stage compares every cell's master, place and orientation with 1.2, renamed ones by their spare names, and fails on any change


6 Release 1.1 change
====================

The ECO of release 1.1 found the faults below. Each is fixed in the
project, and the cover is the test or run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 26 8

   * - ID
     - Fault
     - Fix
     - Cover
     - State
   * - EC-1
     - The crossing exceptions name register pins by pattern, so registers that a session creates are timed without them. The first ECO run read the new status copy as a 531 ps setup miss and repaired it
     - The ECO stage reads the crossing constraints again once the new registers exist
     - the stage's slack report after the change, +10.4 ps setup at SS as before it. Sign-off ``exceptions`` and ``slack``
     - passes
   * - EC-2
     - Legalization leaves every net on placement estimates, so the repair after it judged the released nets without their extraction
     - The stage reads the released extraction again after legalization, and only the changed nets take estimates
     - the stage log, sign-off ``slack``
     - passes
   * - EC-3
     - The new gates read 13 input ports ahead of their port buffers
     - The stage connects inputs behind the port buffer, which every input has
     - sign-off ``electrical`` (port buffers), which failed on the first ECO layout
     - passes
   * - EC-4
     - A new net from the register file to the CLIP flag at the output port reached 331 ps of slew at sign-off, over the 320 ps limit, while the router's extraction passed it
     - The flags sit with the status word that reads them, and the stage repairs the new nets alone, buffered beyond 100 um and with a 20% margin on slew and capacitance. A margin alone left the net at 321 ps, because the placed estimate of a long new net was too low
     - sign-off ``electrical`` (slew), which failed on the first two ECO layouts
     - passes
   * - EC-5
     - In the first ECO run, whose repair chased the false miss of EC-1, a released register was moved. The step that moved it was not found
     - The repair holds every released cell and net as it is, and the stage stops if a released cell is moved, resized or removed
     - the stage's change report, sign-off ``frozen`` (placement)
     - passes
   * - EC-6
     - The first draft of the interface said that the empty slots before the first beat after a reset are not counted as misses, while the RTL counts every slot that finds ``sin_ready`` high and no beat
     - The interface counts every such slot and says that a source with beat 0 waiting leaves ``MISS`` at 0
     - bench ``flag_clears`` (a first beat 60 cycles and 1 cycle late after a power-up and a core reset)
     - passes
   * - EC-7
     - The stage put the four new ``clk`` registers into one chain after their neighbour, which made it 710 flops long against 706 to 707 for the others, beyond the two-flop balance of the floorplan
     - A ``clk`` register goes after the nearest flop of a shortest core chain, and only ``cfg_clk`` registers follow their neighbour in the one ``cfg_clk`` chain
     - own check ``floorplan-check`` (scan chains), which failed in the first clean-checkout run of ``make signoff-eco1``, and ``scan-shift``
     - passes


7 Release 1.2 change
====================

The spare cells and the bench corrections of release 1.2 found the faults
below. The first two rows are the bench weaknesses that section 5 listed
at release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 26 8

   * - ID
     - Fault
     - Fix
     - Cover
     - State
   * - SP-1
     - A design in which a clear of ``CLIP`` or ``MISS`` wins over a set in the same core cycle passed the 1.1 bench, because the ports do not show the cycle of the clear
     - Concurrent assertions at the flag registers in the 1.2 RTL patch, which synthesis ignores (the netlist is that of 1.1)
     - ``make flag-rule-case`` (in CI): with ``tests/cases/flag_clear_wins.patch`` applied, run ``flag_clears`` fails on both assertions (run r19)
     - passes
   * - SP-2
     - The 1.1 bench never set ``CLIP`` in the cycle of its clear: a count in the RTL found 0 such cycles for ``CLIP`` and 2 for ``MISS``
     - The ``clip_race`` part of ``flag_clears`` moves one full-scale load across the clear's cycle, in both clock-phase bands
     - the same case, whose ``CLIP`` assertion fails at offsets 15 and 20
     - passes
   * - SP-3
     - No test pinned that an empty slot in a cycle that the output holds anyway sets ``MISS``, and the interface did not say so in words
     - The ``miss_held`` part of ``flag_events`` holds ``sout_ready`` low over the first slot and over a later slot, after power-up and after a core reset, and the interface now says that such a slot counts
     - a temporary RTL edit that did not count held slots failed ``flag_events`` (run r19)
     - passes
   * - SP-4
     - Spare flip-flops on the nearest clock leaf that no gate drives hung up to 96 um of wire and 14 sinks on one leaf. The clock slew reached 82 ps against 60, the skew 43.5 ps and hold at FF +0.4 ps
     - Their ``CLK`` is tied high like their other inputs, and a later change clocks a flip-flop from the leaf of the logic that it joins
     - sign-off ``clocks`` and ``slack``, which failed and passed on the first layout (run r19), own check ``spare-check`` (clocks)
     - passes
   * - SP-5
     - The frozen logic and clock-tree checks count every spare flip-flop as an added register
     - ``[frozen]`` excepts ``spare_*`` with its reason, and the spare check holds every spare's inputs, outputs and clock
     - sign-off ``frozen``, own check ``spare-check``
     - passes
   * - SP-6
     - The first cluster search (10 um and 6 rows) found no room for a second flip-flop by the tap stores
     - The search reaches 12 um and 12 rows, and the stage stops rather than place a spare further away
     - the ECO stage, whose clusters spread at most 5.2 um from their centres
     - passes
   * - SP-7
     - ``tests/cases/missing_pin.lef`` did not say that it is a built abstract with one pin removed
     - A comment under its banner names the commit, the target and the edit
     - ``make lef-pin-case``
     - passes

8 Release 1.3 change
====================

The metal-only change of release 1.3, its bench and the corrections that
came with it found the faults below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 26 8

   * - ID
     - Fault
     - Fix
     - Cover
     - State
   * - MC-1
     - Routed as in release 1.2, a change lets the router move released wires to make way, as 1.2 rerouted released nets beside its new cells
     - The 1.3 stage marks every net ``dont_touch`` and frees only the nets whose pins change, so those 44 nets alone are routed
     - the stage's route report, which fails on any other net whose wires differ from 1.2 (``make eco3``), and the sign-off's ``frozen`` layers check
     - passes
   * - MC-2
     - A flag flip-flop in cluster 24, 7 um from the nearest sink of its leaf, drew the leaf's new branch on M5. Held to M2 to M4, the leaf lost its M5 wire and was routed anew
     - Words 0 and 2 take cluster 21, whose flip-flops lie within 1 um of a sink of ``clknet_leaf_151__017075_``, and the clock leaves keep their own range
     - route report and ``frozen`` (V4 and M5 to M9 unchanged)
     - passes
   * - MC-3
     - With M1 listed as kept, the frozen check found 37 new shapes on it: the pads of the change's V1 vias at the cells' pins
     - M1 counts as a changed mask, and the route report counts a via's pads on both metals
     - sign-off ``frozen``, which failed on the first configuration
     - passes
   * - MC-4
     - The flip-flops renamed without escaped brackets left 14 nets without parasitics in the sign-off's extraction
     - The stage escapes the brackets, as the database keeps every register name
     - sign-off ``parasitics``, which failed on the first layout
     - passes
   * - MC-5
     - The mutant draw of the sign-off puts no mutant on the saturation flags, so a wrong flag could pass the mutant check
     - Two faults in the sign-off configuration: exact 32767 counted as saturated, and one word's flag lost
     - sign-off ``faults``, both caught in ``flag_events``
     - passes
   * - MC-6
     - The hand-off read-back of 1.2 passed 1,393 drivers without a load and listed none of them
     - The read-back sorts such drivers into classes with a rule and a reason each (spare output, unused adder carry, zero memory bits, cells that a metal change cut) and fails on any other
     - ``make handoff-readback-loadless-case``
     - passes
   * - MC-7
     - The record of release 1.2 named a folder outside the repository to say where the lock check looked
     - The record says what the lock check compared
     - reading of the record
     - passes
   * - MC-8
     - Both flag pairs went into chain 22, which grew to 710 flip-flops while the others keep 706 or 707
     - The pair of words 0 and 2 joins chain 2 instead, so chains 2 and 22 have 708
     - own check ``floorplan-check`` (scan chains), which failed in the first clean-checkout run (r24)
     - passes


9 Release 2.0 change
====================

The clock gating of release 2.0, its new layout and its verification found
the faults below. The plan of the change is the specification, section 15.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 26 8

   * - ID
     - Fault
     - Fix
     - Cover
     - State
   * - PG-1
     - The first gated RTL gated the input beat by ``sin_valid``, the tap link word by ``tap_valid`` and the output data behind a gate of its own. A pin would then be timed against a gate clocked some 100 ps before the port registers, and the output registers would leave the leaves that the port skew counts
     - The three port register groups keep their load multiplexers, as in 1.3 (168 flip-flops, about 0.2 mW)
     - sign-off ``clocks`` (port skew) and ``slack`` (port budgets)
     - passes
   * - PG-2
     - The pin placer, given the new netlist, moved 245 of the 1.3 pins
     - The 2.0 floorplan copies every signal pin from the 1.3 pins, kept with their generator (``make pins-1.3``)
     - sign-off ``frozen`` (ports, pins, pin order and outline against the 1.3 pins)
     - passes
   * - PG-3
     - The tree builder moved 107 of the 108 gates towards their registers, up to 183 um, and left gates beside 497 fixed spare cells, inside the keep-out of the spare plan
     - The clock tree stage moves each such gate to the nearest clear place (33 gates, at most 18.6 um, run r29)
     - ``make spare-check`` on the 2.0 layout, which failed on the first one
     - passes
   * - PG-4
     - The locked testbench starts every register and memory at zero and commits new taps within three frames of a core reset, so a load gate whose enable misses its reset term passed all twelve runs in two of three tries (the update count of ``u_regs`` and a cached tap entry)
     - None in the design, which has every reset term. A restart bench (``tests/zconv_gate_tb.sv``) runs from random register and memory values and reads the update count across a core reset
     - ``make gate-bench-2.0`` through ``make fault-cases-2.0`` (in CI) for those two faults. The sign-off's ``faults`` plants a carrier B line gate without its reset term, caught by ``reset_core``, and a history slot gate opened one tick late, caught by ``workload``
     - passes
   * - PG-5
     - The hold-net report read the function mode's constraints a second time after the shift mode's, which left the function mode with ideal clocks. The 1.3 figure of worst setup, +151.6 ps (run r25), was timed so
     - Each mode is read once on the extracted parasitics, and the report states for each mode and corner whether its clocks were propagated and fails if not. With propagated clocks the 1.3 layout gives a worst setup of +109.0 ps and a worst hold of +13.6 ps, every budget met
     - ``make hold-net-report-ideal-case``, which must fail, and the corrected report on the 1.0 to 1.3 layouts (run r32)
     - passes
   * - PG-6
     - A second mutant draw (``--seed 2``) left four mutants that the locked and the restart bench both passed: 5, the read enable of tap store B held at 1; 18, the term ``tick & phase_q[0]`` of ``u_hold.stays_full`` held at 0; 90, bit 0 of the next value of ``u_hb1.warm`` inverted in every cycle, not in reset alone as a hand-made copy that fails the restart bench had it; 104, ``u_regs.resend_step`` inverted, which moves the resend past the settings still to come whenever a host write crosses in the middle of it
     - None in the design. A register write bench (``tests/zconv_mutant_tb.sv``) writes ``TAPS``, or flag clears of ``STATUS``, back to back over the resend after power-up and after a core reset in traffic, and judges every output beat. Mutants 5, 18 and 90 change no output and are proved so: 5 because the read clock of the tap store only ticks with its enable, 18 because the datapath reset and the run flag never meet a full input register, and 90 because the inverted bit keeps bit 0 of the cycle counter in step
     - 104 fails all four runs of the new bench (``make mutant-cases-2.0`` and the ``faults`` of ``signoff/zconv_3_verify.toml``). ``make mutant-equiv-2.0`` proves 5 in ``zconv_taps`` with the tap store model and ``scan_en`` low, 18 in ``tests/zconv_hold_context.v`` and 90 in ``zconv_chan_hb`` with ``START`` 33, and finds each bad copy different. The draw with the new bench caught 104, and 28 of 30 and 19 of 20 in all (run r39)
     - passes

10 Release 3.0 speed grade
==========================

The plan of the speed grade (1.35168 GHz, the 2.0 function in the 1.3
outline and pins) was reviewed once before work. Its five findings were
fixed in the plan, and each is answered below by the run or test that shows
it settled. The design of the speed grade is the specification, section 16.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 26 8

   * - ID
     - Failing case
     - Fix
     - Cover
     - State
   * - SG-1
     - 82.0 mW times 1.1 scales the fixed macro allowance (14.0 mW) and leakage (0.90 mW) with the clock, so a layout spending 2% more energy a beat than the 2.0 bound would pass
     - The bound is 67.1 mW of switching times 1.1 plus 14.9 mW, 88.7 mW
     - goal ``power_mw`` of ``signoff/zconv_3.toml`` on the workload run at 739.8 ps
     - passes (82.498 mW, run r36)
   * - SG-2
     - The common constraints bound every crossing and reset input by 813.8 ps, 74 ps beyond a 3.0 period, and editing them moves the figures and views of every earlier release
     - 3.0 has its own mode table (``signoff/zconv_3_modes.toml``) and constraint files, with every bound set from one period in ``constraints/zconv_3_common.sdc``. The 1.x and 2.0 files are unchanged
     - sign-off ``sdc`` and its ``max_delays_ns`` of 0.7398, and ``make release-views`` (1.0 to 1.2 and 2.0 views equal to their hand-offs, run r37)
     - passes
   * - SG-3
     - A period plusarg would rename ``test=workload,seed=1`` and ``test=reset_core,seed=1``, which the fault entries name
     - ``period_ns`` and ``target_ns`` of 0.7398 in ``design_3.json``, which the sign-off passes to every run. The twelve runs keep their plusargs
     - sign-off ``bench`` and ``faults`` of 3.0
     - passes (bench 16 of 16 and faults 5 of 5, run r36)
   * - SG-4
     - "11 times the carrier-A rate" beside "every rate scales" lets an integrator feed 245.76 Msps at 1.35168 GHz, and the block then holds in every other slot
     - Every rate scales, so the clock stays ten times the carrier A rate (135.168 Msps), with a beat every fifth cycle
     - integration notes, section 12.1
     - settled in the documents
   * - SG-5
     - A locked ``zconv_3.limits.toml`` would have to exist in every checkout, so each earlier build would fail the lock check
     - The clock is a target of the release. 3.0 includes the locked limits, whose bars the faster clock must also meet
     - the lock check of the 3.0 runs and of the clean-checkout 2.0 run
     - passes (run r36)

The work on 3.0 found the faults below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 26 8

   * - ID
     - Fault
     - Fix
     - Cover
     - State
   * - SF-1
     - In the 2.0 layout 3,611 of 16,419 scan links joined flip-flops behind different clock gates, and they carried 2,120 of the 2,631 hold buffers on scan inputs, against 529 on the 12,808 links within a branch. The buffers switch in function mode too
     - From 3.0 each band of a chain visits its clock branches in turn (``scan_order_by_branch``). Links across branches fall to 350, with 183 buffers, and the buffers on scan inputs to 952. The links grow from 30,588 to 47,788 um
     - ``make hold-buffers`` on the 2.0 and 3.0 layouts, and the chain lengths of the placement log (706 or 707 and 193)
     - passes (run r35)
   * - SF-2
     - The clock tree and later stages read both modes' constraints again in one session, the sequence that left the hold-net report's function mode on ideal clocks (PG-5). Whether repair saw ideal clocks was not known
     - Measured on the 2.0 clock database, both sequences of the flow left every scene propagated with the right periods and port budgets, so the 2.0 repair was not misled. Every repair stage now states for each mode and corner whether its clocks are propagated (ideal before the tree) and stops if not. From 3.0 the clock stage makes the shift mode only once the tree stands
     - ``make repair-clocks-case``, which must stop on a placement whose function clocks were set back to ideal, and the stage logs of run r35
     - passes
   * - SF-3
     - The first form of the 3.0 sequence read the function constraints without naming their mode. Read again with the mode once the tree stood, they were dropped with the first mode (STA-3451), which the stage's constraint check stopped
     - The constraints are read into the function mode before the tree as well
     - the clock stage of run r35
     - passes
   * - SF-4
     - In the first 3.0 layout the tree builder left the phase clock gate of the mixer (``u_chan.u_gate_phase``) where no place within 21.6 um was clear of the spares, beside a macro, and the clock stage stopped
     - A gate with no clear place nearby is searched for again in steps of eight rows up to 130 um. The gate moved 25.9 um
     - the clock stage of run r35, and ``make spare-check`` on the 3.0 layout
     - passes
   * - SF-5
     - The hand-off read-back judged each mode's clocks against ``constraints/zconv_<mode>.sdc``, the constraints of 1.0 to 2.0, so the 3.0 views failed with ``clk`` at 739.8 ps against 813.8 ps
     - The read-back takes each mode's clocks from the constraints that the release names (``READBACK_FUNC_CLOCKS``, ``READBACK_SHIFT_CLOCKS``); 1.0 to 2.0 keep theirs. The bad cases of the read-back kept the 1.0 to 2.0 clocks after run r38, so on 3.0 each constraint case also failed on the period. They now take the release's clocks too, and stop if a clock fails beside their fault
     - ``make handoff-3.0``, which failed before the fix and read back every view after it (run r38), and its bad cases, which fail on their fault alone
     - passes

11 Release 4.0 area recovery
============================

The plan of release 4.0 (the 2.0 block at 1.2288 GHz in a smaller L) was
reviewed once before work, against the budgets, at the limits and mode
changes, and for the chip's integration. Its four findings were fixed in
the plan, and each is answered below by the run or test that shows it
settled. The design of the release is the specification, section 17.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 26 8

   * - ID
     - Failing case
     - Fix
     - Cover
     - State
   * - AR-1
     - With the notch a fixed share of a 1.6:1 box of 44,000 um2, it falls from 145.6 x 127.5 um to 132.6 x 116.1 um, and a generator placed in the 1.3 notch no longer fits
     - The notch keeps its 1.3 size and place at the box's northeast corner, and the saving comes from a narrower west arm and a lower leg. The trial placed every region at 59 to 61% density, and the arm gave up 20.304 um and the leg 8.64 um, the most that the output sample pins allow. The box is 46,962 um2 and 1.56:1
     - ``make lef-check`` of 4.0 with its ``notch_size`` and ``tap_pins`` items, and ``make lef-notch-case`` and ``lef-tap-case``, which fail on a notch one row shorter and on a tap link pin one track off
     - passes (runs r44, r46)
   * - AR-2
     - The 2.0 settings copy the 1.3 pins by absolute place, so in a smaller box the ``sout_*`` pins, the north pins and some scan pins lie off the die. Placing them afresh orders them by netlist
     - ``flow/lib/pins_move.py`` (``make pins-4.0``) writes the 4.0 pin plan from the 1.3 pin DEF, moving each pin with its edge and keeping its order and the offset from the corner that its neighbour sees; the tap link pins keep their places against the notch. The floorplan stage stops if a signal pin lies off the die or in the notch
     - ``[frozen]`` of ``signoff/zconv_4.toml`` with ``ports`` and ``pin_order`` against the 1.3 pins, ``make frozen-pins-case`` (two swapped ``sout_data`` pins fail the pin order) and ``make floorplan-pins-case`` (a pin off the die and a pin in the notch stop the stage)
     - passes (runs r44, r46)
   * - AR-3
     - The power sources file that 1.0 to 3.0 include holds bump sites outside a smaller die; written again in place, it would give 2.0 and 3.0 fewer bumps and move their drop
     - 4.0 has its own sources, ``signoff/zconv_4_power.toml`` (``make power-sources-4.0``), named by its configuration and its floorplan check. The shared file is unchanged, and ``make power-sources`` writes it again byte for byte
     - the 4.0 floorplan check (114 sources on their straps) and ``ir`` (runs r44, r46), and ``make signoff-3.0`` from a clean checkout after 4.0 landed (run r48)
     - passes
   * - AR-4
     - A goal that stands in ``signoff/pending`` after three attempts is open, and the release run accepts nothing open, so "the release run passed" cannot be met on that path
     - On that path the release run fails on exactly those rows, its record lists them, and the README says that 4.0 is not signed off on them. 4.0 meets both goals (46,962 um2 and 75.31 mW), so nothing stands in ``signoff/pending``
     - the record of the release run (run r47)
     - passes

The work on 4.0 found the faults below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 26 8

   * - ID
     - Fault
     - Fix
     - Cover
     - State
   * - AF-1
     - The floorplan stage centred the bank row between 0.1 W and 0.5 W of the box. Only in a 1.6:1 box with the notch at 0.5 W is that the notch's west edge; in the 4.0 box 0.5 W lies 10.2 um inside the notch, so the east bank would have entered it
     - The bank row's ends are settings (``bank_row_west``, ``bank_row_east``), by default 0.1 W and 0.5 W, and 4.0 sets the east end to the notch's west edge. The 2.0 floorplan DEF built with the change is the one built before it
     - the floorplan check's ``macro_places`` on 4.0 (runs r44, r46), and the 2.0 floorplan and views rebuilt equal (run r44)
     - passes
   * - AF-2
     - The branch order of 3.0 left the last flop of chains 2 to 4 about 85 um further from its scan output than the order of 2.0, and the first flop of chain 20 32 um further from its scan input (integration notes, section 12.7)
     - ``scan_ends_at_pins`` takes each chain's ends at the flops nearest its pins, keeping every branch in one run. 4.0 sets it; 1.0 to 3.0 do not, and their placements are unchanged
     - the placement log of 4.0 (runs r45, r46), and the unchanged 3.0 placement (run r42)
     - passes
   * - AF-3
     - The area report's estimate for a smaller box (run r41) kept each region's cells inside it and put the inside corner at 128% and the bank row at 110%, where the trial placement of the same outline had 59 to 61% in every region, because the placer moves cells across the regions' borders
     - The outline was judged by the trial placement and global route, not by the estimate. The estimate is kept as a bound for the case where no cell crosses a border
     - the trial of run r43
     - open (weakness of the estimate)
   * - AF-4
     - A make with ``RESULTS`` set to a release's folder but without that release's settings builds the folder again with the settings of 1.0. It happened in the work on 3.0 (a 2.0 make re-synthesized the 3.0 folder) and on 4.0 (a picture target filled the working tree's 4.0 folder with a 1.0 layout, and the first 4.0 pictures came from it)
     - The Makefile stops when ``RESULTS`` names the 2.0, 3.0 or 4.0 folder and ``FLOW_SETTINGS`` is not that release's. The pictures were drawn again from the clean-checkout layout
     - ``make -n place RESULTS=build/r2``, which stops with the release's settings named, and the pictures of run r47
     - passes

12 Release 4.1 register file
============================

Release 4.0 was found to carry three faults in its register file, which
every earlier release shares. Release 4.1 repairs them (specification,
section 18), and each is answered below by the test that fails on it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 26 8

   * - ID
     - Fault
     - Fix
     - Cover
     - State
   * - RP-1
     - A core register write or flag clear raised after ``sin_ready`` rises and before tick 0 is acknowledged only after tick 0, so a host that waits for the acknowledge before it starts the sample ports hangs
     - The core takes a request whenever it is up. The write is in use from frame 1 and counted at the end of frame 0 (interface, section 3), and the acknowledge edges of every state are given (interface, section 2.4)
     - bench ``write_before_start`` of ``tests/zconv_regs_tb.sv``; ``tests/cases/regs41_wait_tick0.patch`` fails it (``make fault-cases-4.1``)
     - passes (run r50)
   * - RP-2
     - A register-file reset that meets a write in flight raises ``reg_ack`` for the abandoned request while ``reg_req`` is low, and after a short reset acknowledges the next read at once with ``reg_rdata`` 0
     - The host handshake returns to idle without an acknowledge when ``reg_req`` falls before it. The edge from which ``reg_ack`` is low and the shortest reset are given (interface, section 4)
     - bench ``withdrawn_write``, with a monitor of ``reg_ack`` against ``reg_req`` in every run; ``regs41_ack_withdrawn.patch`` fails it
     - passes (run r50)
   * - RP-3
     - During a core reset and the clear, ``STATUS`` keeps the flags, ``UPDATES`` and ``UPDATE_FRAME`` of before the reset
     - The status copy reads 0 while the register file sees the core in reset or clearing memory
     - bench ``status_core_reset``; ``regs41_status_kept.patch`` fails it
     - passes (run r50)

The work on 4.1 found the faults below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 26 8

   * - ID
     - Fault
     - Fix
     - Cover
     - State
   * - RF-1
     - The fault cases turned the spaces of a fault's expected words into underscores and every underscore back into a space, so words that hold a signal name such as ``reg_ack`` could never match
     - The words pass through unchanged
     - ``make fault-cases-4.1``, where ``regs41_ack_withdrawn.patch`` is found by ``reg_ack while reg_req low`` (run r50)
     - passes
   * - RF-2
     - The first draft of the register port bench gave a setting written after the run's first beat to the next run's model only, so a write made while beat 0 waited was missing from the model and the run failed against it at output beat 294 on the 1.3, 4.0 and 4.1 RTL alike
     - Every recorded setting also reaches the model of the running run
     - bench ``write_before_start`` (run r50)
     - passes
   * - RF-3
     - ``ID`` reads 0x5A43_0003 in 4.1 as in 1.3 to 4.0, so software cannot tell a repaired block from a faulty one by its registers
     - none; ``ID`` is checked by the locked 1.3 bench and stays as it is
     - none
     - open
