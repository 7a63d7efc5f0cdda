# zconv: mixed-rate 2x2 MIMO channel convolver

`zconv` is the channel convolver of a carrier-aggregation channel emulator.
Two transmit antennas enter at 245.76 Msps, each of two carriers is mixed to
baseband and decimated (carrier A to 122.88 Msps, carrier B to 30.72 Msps)
into a banked history memory, up to 32 taps of the active tap set are
convolved against it in four MAC lanes, and the result is interpolated,
remixed and summed into two receive antennas at 245.76 Msps. It is one flat
ASAP7 block at 1.2288 GHz in an L-shaped outline, with four
`fakeram_256x128` history banks and two `fakeregfile_64x64` tap stores. The
outline is 270.896 x 173.36 um from release 4.0, and 291.2 x 182.0 um in
releases 1.0 to 3.0, around the same notch.

![Routed layout of release 4.1 in the box of releases 1.0 to 3.0, whose L is dashed, run r49, whose layout r50 rebuilt byte for byte](doc/zconv_41_routed.png)

Eight releases are signed off. Release 4.1 is release 4.0 with three faults
of its register file repaired (specification, section 18): a write raised
after the ports are ready and before tick 0 is acknowledged at once instead
of after tick 0, a register-file reset that meets a write in flight no
longer raises `reg_ack` for the abandoned request, and `STATUS` reads 0
through a core reset and the memory clear. It is laid out again with the
4.0 outline, pins and bump sites. `make signoff-4.1`, run from a clean
checkout of commit `ac0334e` with an empty `build/`, gave SIGNOFF PASS with
30 checks passed, every own check, the spare check, the boundary cases
and the register port faults passing (run r50): setup +22.2 ps at SS,
hold +9.6 ps at FF, 74.42 mW at the workload. The release run gave
SIGNOFF PASS with 31 checks and the 4.1 hand-off was built and read back (run r51).

Releases 1.0 to 4.0 carry the three faults that 4.1 repairs, and their
RTL, settings and sign-off stay as released, so that their layouts rebuild
(interface, section 3, gives their behaviour). Release 4.0 is the 2.0 block
in a smaller L, 46,962 um2 against 52,998 um2 (runs r46, r47). Release 3.0
is the 2.0 block closed at 1.35168 GHz (739.8 ps) in the outline and pins
of 1.3, with every sample rate scaled by 1.1 (runs r36, r38). Release 2.0 is
a new layout of the 1.3 function whose registers and memories are clocked
only on the edges where they load, at 75.7 mW against 102.7 mW for 1.3.
`make signoff-3.0` from a clean checkout that holds 4.0 gave SIGNOFF PASS
with the figures and drop of r36, and `make release-views` there found the
views of 1.0 to 3.0, 54 files, equal to their hand-offs (run r48). Release
1.3 sets `CLIP` on a beat whose output narrowing saturated and reads `ID`
as 0x5A43_0003, release 1.2 added spare cells and release 1.1 the status
flags `CLIP` and `MISS`, each made on the layout of the release before.

## Releases

Each release is named by the commit that records its runs, with the commit
that its layout was built from. Between the two, only documents, run
records and make targets that neither the layout stages nor the sign-off
read changed, except in release 2.0, where the make include gained the
simulator's front end for the enable census, a variable that no stage
reads, although the stages' content stamps count the file, and in release
3.0, where the hand-off read-back learned to take the release's own
clocks (`b227154`), which no stage reads, and in release 4.0, where
`flow/zconv/setup_4.tcl` gained comments only (`5cda095`), which the
stages' content stamps count but which change no command (run r48 built
the same layout from them), and in release 4.1, where
`runs/signoff.csv` gained the rows that run r50 recorded, which the
release run then compared. The README is
updated after the release commit, so it names it. Every release up to 4.0
carries the three register port faults that 4.1 repairs.

| Release | Commit | Layout from | Runs | Rebuild from a clean checkout |
|---|---|---|---|---|
| 1.0 | `db5c790` | `782b752` | r14, r15 | `make signoff THREADS=8`, then `make handoff THREADS=8` |
| 1.1 | `06b98e6` | `37baab4` | r17, r18 | `make signoff-eco1 THREADS=8`, then the release run and `make handoff` (section Release 1.1) |
| 1.2 | `1277600` | `c15ab87` | r20, r21 | `make signoff-eco2 THREADS=8`, then the release run and `make handoff` (section Release 1.2) |
| 1.3 | `6249ad2` | `aaec9c2` | r25, r26, r33 | `make signoff-eco3 THREADS=8`, then the release run and `make handoff` (section Release 1.3) |
| 2.0 | `ec92474` | `6fdd207` | r30, r31, r40 | `make signoff-2.0 THREADS=8`, then the release run and `make handoff` (section Release 2.0) |
| 3.0 | `814d000` | `bca17c9` | r36, r38 | `make signoff-3.0 THREADS=8`, then the release run and `make handoff-3.0` (section Release 3.0) |
| 4.0 | `6ab9b89` | `8363865` | r46, r47, r48 | `make signoff-4.0 THREADS=8`, then the release run and `make handoff-4.0` (section Release 4.0) |
| 4.1 | `cbd5fb7` | `ac0334e` | r49, r50, r51 | `make signoff-4.1 THREADS=8`, then the release run and `make handoff-4.1` (section Release 4.1) |

`make signoff`, `make signoff-eco1` and `make signoff-eco2` still build and
judge the 1.0, 1.1 and 1.2 layouts alone. In r33 the clean checkout rebuilt
them with views equal byte for byte to those of their hand-offs
(`make release-views`: the 1.0 and 1.1 SPEF, netlist and abstract, and
every view of 1.2 but the manifest), so their sign-off figures are those
recorded for r14, r18 and r21. Their whole sign-offs were not run again.

## Targets and results

The table gives each target of the requirements and of release 4.1 against
the figure of release 4.1 and the run that produced it, with that of 4.0
(r47) where it moved. The sign-off figures are those of the release run
r51, on the layout that the clean-checkout sign-off r50 built from commit
`ac0334e`, where the own checks ran. The figures of 1.0 to 4.0 are in the
runs records r14 to r48. Runs are recorded in `runs/`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Register port | the rules of the interface, sections 2.4 to 4 | the three runs of the register port bench pass, and each of the three faults of 4.0 planted back fails its run | r50, bench and `faults` |
| Die area | at most 47,000 um2 (4.0 goal; 53,000 um2 in the limits) | 46,962 um2, 270.896 x 173.36 um with the notch of 1.3, 145.616 x 127.46 um | r51, goal `die_area_um2` |
| Starting utilization | 53% (requirements) | not met by 4.0 and 4.1: the floorplan starts at 62.4% over the L (r43), the routed layout fills 65.4% (4.0: 65.7%); 67% within 5 points is the release's own target (section Release 4.0) | r50, `make floorplan-check` |
| Core clock, setup at SS, 5% OCV, 24.5 ps uncertainty | 813.8 ps met, TNS 0 | +22.2 ps, TNS 0 (4.0: +32.3 ps) | r51 |
| Hold at FF, 8 ps uncertainty, both modes | met | +9.6 ps (4.0: +7.7 ps) | r51 |
| Shift mode at 200 MHz | met | setup +564.0 ps, hold +9.6 ps | r51 |
| Power at the workload | at most 76.4 mW (2.0 plus 1%) | 74.42 mW (4.0: 75.89 mW) | r51, goal `power_mw` |
| Static IR drop | at most 2% per rail | 1.38% VDD, 1.59% VSS, on 20 bump sites against 26 (4.0: 1.18%, 1.53%) | r51 |
| Throughput | at most 5.0 cycles per beat | 5.000 | r51, bench `workload` |
| Output bit-exact, latency constant | every beat | 16 of 16 items of the locked 1.3 bench, RTL and netlist | r51 bench, gatesim |
| Coverage | 90% of lines and branches | 99.8% lines, 99.3% branches by the locked bench alone, which never lowers `reg_req` before its acknowledge; 100% and 99.8% with the own benches (r50) | r51 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 by the locked bench alone; eight faults caught | r51 |
| Equivalence with the 4.1 synthesis, RTL proof, structure, crossings | pass | pass; the RTL proof decided 15,500 of 16,450 register next states in r50 but 858 in r51, and rests the rest on 64 random runs | r50, r51 |
| Ports and pin order of 1.3 | unchanged | unchanged (frozen against the 1.3 pins), the pin plan of 4.0 | r51, r50 `make lef-check` |
| Spare cells | the 1.2 plan, every cell within 54 um of a cluster | 55 clusters, 1,375 cells; at most 33.6 um | r50, `make spare-check` |
| Clock skew, port skew | within 5% of the period or 30 ps | 24.8 ps, 12.8 ps | r51 |
| Hold and coefficient nets, routed | the budgets of the specification | all within budget, the closest +103.6 ps | r50, `make hold-net-report` |
| Routing, DRC, LVS | clean, signals on M1 to M7, power on M8 and M9 | 0 router violations, 0 DRC markers, LVS passes | r51 |
| Cells | planned size 100,000, synthesis at most 1.5 times it | 65,175 synthesized, 72,839 placed | r51 |
| SLVT share | at most 32% of cells | 11.9% (4.0: 13.9%) | r50, `make vt-mix` |
| Full scan | 24 chains within two flip-flops | 24 chains of 706 to 707 flops, cfg_clk chain of 193, 110 spare flops on no chain | r50, `make scan-shift` |
| Abstract | the L, notch free, every port a pin, the notch and tap link pins of 1.3 | notch 145.616 x 127.46 um free on every layer, 312 pins on their edges, 50 tap link pins at their 1.3 places against the notch | r50, `make lef-check` |

The macros have a typical Liberty view only, so the power, the drop and the
slack of paths through them are estimates. The box of 4.0 and 4.1 is 1.56:1
with a notch of 39.5%, where the requirements give 1.6:1 and 35%, and it
starts above the 53% utilization that they give; section Release 4.0 says
why.

## Release 4.1

Release 4.1 is release 4.0 with three faults of its register file repaired.
Its RTL is `rtl2/` with the register file of `rtl41/zconv_regs.v`, named by
`design_41.json`, so 2.0 to 4.0 still build from `rtl2/` unchanged. The
interface, sections 2.4 to 4, gives the rules that it keeps: every core
register write or flag clear is acknowledged within 10 `cfg_clk` edges in
every state of the core, also before tick 0; `reg_ack` never rises while
`reg_req` is low; and `STATUS` reads 0 through a core reset and the memory
clear. The specification, section 18, gives the change, and the
integration notes, section 14, what it means for the chip. `ID` still
reads 0x5A43_0003.

The bench of `tests/zconv_regs_tb.sv` has one run for each fault
(`write_before_start`, `withdrawn_write`, `status_core_reset`), and each
fault planted back in `rtl41/` (`tests/cases/regs41_*.patch`) fails its
run. `signoff/zconv_41.toml` includes the locked limits and
`signoff/zconv_41_verify.toml`, which holds the three faults, the faults of
2.0 and 3.0 (two of them planted in `rtl41/`), and the restart, register
write and register port benches. It holds the ports and pin order to the
1.3 pins and keeps the goals of 4.0. The layout is built anew with the 4.0
settings, pin plan and bump sites in `build/r41`; no ECO was made.

To rebuild and hand off release 4.1, run `make signoff-4.1 THREADS=8
SIGNOFF_FLAGS=--record`, then the release run
`signoff run signoff/zconv_41.toml --release -j 8 --out build/signoff_41_release`,
`make handoff-4.1 THREADS=8` and `make doc-picture-4.1`.

Closed: the three faults in the RTL, their runs and planted faults, the
interface with the acknowledge edges of every state, the frame from which a
write before tick 0 is in use and how `UPDATES` counts it, the reads of
`STATUS` in a core reset, the edge from which `reg_ack` is low in a
register-file reset and the shortest resets, the 4.1 layout and its
clean-checkout sign-off (run r50), the release run and the hand-off read
back (run r51).

Open: nothing stands in `signoff/pending`. `ID` reads 0x5A43_0003 as in 1.3
to 4.0, so software cannot tell 4.1 by its registers (design review, RF-3).
The new layout has +22.2 ps of setup at SS against +32.3 ps in 4.0, on a
lane multiplier path, and the cause of the move was not traced. The bench
checks the acknowledge edges with `cfg_clk` at 10 ns only, and its
`withdrawn_write` run fails at 9.5 ns on its own fixed delays. The 4.0
flow is no longer run in CI, where the 4.1 flow, which shares every script
and setting with it, stands in. In the release run the sign-off's RTL proof decided 858 of
16,450 register next states, against 15,500 in r50 on the same netlist,
and rested the rest on random runs; the cause was not traced.

## Release 4.0

Release 4.0 is the 2.0 block, `rtl2/` and its constraints unchanged, at
1.2288 GHz in a smaller L (specification, section 17). The generator's
notch keeps its 1.3 size and place, 145.616 x 127.46 um at the box's
northeast corner, and the west arm is 20.304 um narrower and the lower leg
8.64 um lower, so the box is 270.896 x 173.36 um, 46,962 um2 against
52,998 um2, which saves 48,287 um2 over the chip's eight copies. The box
is 1.56:1 and the notch 39.5% of it, where the requirements give 1.6:1 and
35%; 4.0 departs from both because a smaller 1.6:1 box would shrink the
generator's room. It also departs from the starting utilization of 53% that
the requirements give: its floorplan starts at 62.4% over the L (run r43)
and the routed layout fills 65.7% (run r46). The 4.0 floorplan check holds
it to the release's own target of 67% within 5 points. The area was the
aim of the release, so the headroom that 53% leaves for later changes in
the crowded inside corner went into the smaller box. `signoff/zconv_4.toml` includes the locked limits, holds
the ports and pin order to the 1.3 pins, names 4.0's own bump sites
(`signoff/zconv_4_power.toml`), and sets goals of 47,000 um2 on the die
area and 76.4 mW on the power. It takes the faults and benches of 2.0 and
the register write bench of 3.0.

The layout runs the stages with `flow/zconv/setup_4.tcl` over the 2.0
settings: the outline by the arm's width and the leg's height, the bank row
between the west strip and the notch, the 1.3 pins moved with their edges
(`flow/lib/pins_move.py`, `make pins-4.0`), the flow corrections of 3.0
(shift mode after the tree, chains by clock branch) and chains whose ends
lie nearest their pins. The floorplan stage stops if a pin lies off the
die or in the notch.

To rebuild and hand off release 4.0, run `make signoff-4.0 THREADS=8
SIGNOFF_FLAGS=--record`, then the release run
`signoff run signoff/zconv_4.toml --release -j 8 --out build/signoff_4_release`,
`make handoff-4.0 THREADS=8`, `make liberty-ports-4.0` for the port timing
against 2.0 (after `make r2-views`) and `make doc-picture-4.0`.

Closed: the area analysis of the routed 2.0 layout (run r41), the trial of
the outline (run r43), the 4.0 layout and its clean-checkout sign-off
(run r46), the release run and the hand-off read back (run r47), the port
timing against 2.0 and the power by group (integration notes, section 13),
release 3.0 rebuilt from a tree that holds 4.0 with the figures of r36 and
the views of 1.0 to 3.0 equal to their hand-offs (run r48), and the
corrections from the review of 3.0: the 3.0 fault rows renamed
SF-1 to SF-5, r36's cell count, the mutant proof macro's name, the
read-back bad cases on the release's own clocks (run r42), and the cause of
the `scan_in[23]` change (integration notes, section 12.7), with each
chain's ends taken nearest its pins in 4.0.

Open: nothing stands in `signoff/pending`. Release 4.0 carries the three
register port faults that 4.1 repairs. It departs from the requirements'
box of 1.6:1, notch of 35% and starting utilization of 53%. The hold margin
is +7.7 ps at FF, on the scan input of chain 18. Of the three area levers of the
specification, section 17.1, only the scan order was used. The bump sites
assume the chip's bump grid from the block's corner, which moves with the
notch held (integration notes, section 13.3). The estimate of region
density for a smaller box overstated the crowding (design review, AF-3).

## Release 3.0

Release 3.0 is the 2.0 block, `rtl2/` unchanged, closed at 1.35168 GHz
(739.8 ps) in the outline and pins of 1.3 (specification, section 16). Its
design file is `design_3.json`, with the period and target of 0.7398 ns,
and its constraints are `constraints/zconv_3_func.sdc` and
`constraints/zconv_3_common.sdc`, where every crossing and reset bound is
one period, so the constraints of 1.0 to 2.0 are untouched.
`signoff/zconv_3.toml` includes the locked limits, holds the boundary to the
1.3 pins, the power to 88.7 mW as a goal, and takes the faults and benches
of 2.0 with the register write bench of `signoff/zconv_3_verify.toml`.

The layout runs the 2.0 stages with `flow/zconv/setup_3.tcl`: synthesis at
high effort, scan chains that keep to a clock branch within each band, and
a clock stage that makes the shift mode only once the tree stands. Every
repair stage states for each mode and corner whether its clocks are
propagated, and stops if not.

To rebuild and hand off release 3.0, run `make signoff-3.0 THREADS=8
SIGNOFF_FLAGS=--record`, then the release run
`signoff run signoff/zconv_3.toml --release -j 8 --out build/signoff_3_release`,
`make handoff-3.0 THREADS=8`, and `make liberty-ports-3.0
BEFORE_VIEWS_3=<folder of the 2.0 views>` for the port timing against 2.0
(a build of 2.0 in the same tree gives them in `build/r2/views`).

Closed: the 3.0 layout and its clean-checkout sign-off (run r36), the release
run and the hand-off read back (run r38), the views of 1.0 to 2.0 equal to
their hand-offs (run r37), the port timing against 2.0 and the power by
group (integration notes, section 12), release 2.0 rebuilt from a tree
that holds 3.0 with the figures of r30 (run r40), and the corrections from the review
of 2.0: each repair stage states its clocks, the chains keep to a clock
branch (952 hold buffers on scan inputs against 2,631), and the four
survivors of the second 2.0 draw each have a test or a proof (design
review, section 9, PG-6).

Open: nothing stands in `signoff/pending`. Release 3.0 carries the three
register port faults that 4.1 repairs. The margins are thin: setup
+11.3 ps at SS and hold +9.4 ps at FF. The scan wiring grew from 30,588 to
47,788 um with the chains ordered by branch. The proof of mutant 90 is by a
property-directed prover from a start of zeros, since the equivalence tool
gave no answer on it. No power recovery stage was run.

## Release 2.0

The RTL of 2.0 is `rtl2/`, whole files whose first commit (`e0ee7ce`)
holds the 1.3 sources as patched, so `git diff e0ee7ce -- rtl2` shows the
change, and its design file is `design_2.json`, whose bench is the locked
1.3 bench that `make eco3-src` makes, all twelve runs. Each history bank's
and tap store's clock pin has a gate that passes only the edges where the
macro reads or writes, and 93 register groups that load on fewer than
about half of the ticks have a gate enabled by their load condition in
place of their load multiplexers, 85 of them behind the region gates of the
hold, so the hold reaches the same 13 gate enables as in 1.3. Of the 16,443
flip-flops, 6,429 sit behind a load gate, which passes 9.7% of the clock
edges in the workload. The specification, section 15, gives the design,
and the integration notes, section 11, what it means for the chip.

The layout runs the stages of 1.0 with the settings of
`flow/zconv/setup_2.tcl`: the pins are copied from those of 1.3, the 55
spare clusters of the 1.2 plan are placed with the design, and the clock
tree stage moves any gate that the tree builder brought beside a spare.
`signoff/zconv_2.toml` holds the boundary to the 1.3 pins in a frozen check,
the power to 82.0 mW as a goal, and takes four faults on the gates and a
restart bench from `signoff/zconv_2_verify.toml`.

To rebuild and hand off release 2.0, run `make signoff-2.0 THREADS=8
SIGNOFF_FLAGS=--record`, then the release run
`signoff run signoff/zconv_2.toml --release -j 8 --out build/signoff_2_release`,
and `make handoff LAYOUT=build/r2 HANDOFF_DIR=build/r2/handoff
SIGNOFF_REPORT=build/signoff_2_release/report.json THREADS=8`.

Closed: the power analysis of 1.3 by group with the enable census and the
prediction (run r27), the gated RTL judged by the locked bench, the faults
on the gates and the restart bench, the 2.0 layout with its spares and its
sign-off, the port timing of the new views against 1.3, the hand-off, and
the corrections of the 1.3 review: the hold-net report now fails unless
every clock it times is propagated, and the 1.3 figures it gave on ideal
clocks are corrected (run r32), and `make signoff-eco3` passed from a clean
checkout that holds 2.0 (run r33).

Open: nothing stands in `signoff/pending`. Release 2.0 carries the three
register port faults that 4.1 repairs. The equivalence tool could not
prove 2.0 against 1.3 with the gates read as enables, so the locked bench
carries the function. The sign-off's proof of the netlist against the 2.0
RTL rests 965 of 50,281 compare points on random simulation (971 for 1.3),
but 16,461 on a trial layout before r30. Two reset-term faults on the gates
are caught only by the restart bench, through `make gate-bench-2.0`, which
the sign-off's fault check and CI run, and the sign-off does not count that
bench for mutants at a release. A second mutant draw left four survivors
without a new test (each has a test or proof since, section Release 3.0). Hold repair put some 1,300 more buffers on scan links
than the same flow on the 1.3 sources. No power recovery stage was run, for
the reasons in the record of r30. The thin margins stand: +9.5 ps of hold
at FF.

## Release 1.3

The change is made in the metal layers of the 1.2 layout alone. `CLIP` is
set by a beat whose output narrowing saturated, and `ID` reads 0x5A43_0003
(interface, section 3). The RTL, model and bench patches in `eco/eco3/` are
applied to a copy of the 1.2 sources, which is synthesized as the
equivalence reference. `flow/zconv/eco3.tcl` takes 16 spare cells of
clusters 19, 21 and 22, named in `flow/zconv/eco3_spares.tcl`, and wires
them to the released decisions of the output narrowing: four flag
flip-flops on the gated clock of `out_data`, which join scan chains 2 and 22,
their hold gates, and the gates that set `CLIP`. No cell is added, removed,
moved or resized. Every net that the change does not tap or cut is held,
and the 44 nets that it does are routed on M1 to M4. The route report fails
on any other net whose wires differ from 1.2, and the frozen check of
`signoff/zconv_eco3.toml` holds the base layers, the cell places, the pins
and the outline, and V4 to V8 with M5 to M9, to the 1.2 DEF. The change
remakes seven masks, M1 to M4 and V1 to V3. The specification, section 14,
gives the design of the change, and the integration notes, section 10, what
it means for the chip.

To rebuild and hand off release 1.3, run `make signoff-eco3 THREADS=8
SIGNOFF_FLAGS=--record`, then the release run
`signoff run signoff/zconv_eco3.toml --release -j 8 --out build/signoff_eco3_release`,
and `make handoff LAYOUT=build/eco3 HANDOFF_DIR=build/eco3/handoff
SIGNOFF_REPORT=build/signoff_eco3_release/report.json
READBACK_CUT=flow/zconv/eco3_cut.tcl THREADS=8`.

Closed: the 1.3 rule in the interface and the specification, the RTL,
model and bench patches with the rounding cases, the code-compare design
that fails the bench (`make clip-rule-case`, in CI) and two faults on the
flags, the metal-only stage and its route report, the sign-off with the
frozen base layers and upper masks, the spare check that knows the used
spares, and the corrections of the 1.2 review: the read-back reports
drivers without a load by class and fails on any other, the 1.2 setup loss
is traced (run r22) with a margin that the 1.3 stage keeps, and the 1.2
record no longer names a folder outside the repository.

Open: nothing stands in `signoff/pending`. Release 1.3 carries the three
register port faults that 4.1 repairs. The 1.1 full-scale compare and
the gates that the change cut stay in the layout and switch without a load,
chains 2 and 22 are one flip-flop longer than the longest chain of 1.2, and
in run r25 the check of the earlier releases' views first failed on 1.2
views that the run had not built and then on the 1.2 GDS's write times.
After two corrections it compared all 18 views equal in the same checkout,
and a whole `make signoff-eco3` from a clean checkout that holds release
2.0 then passed with them, the figures of r25 unchanged (run r33). The thin margins of 1.0 stand:
+9.3 ps of hold at FF and 1.3 mV of VDD drop margin at the tap stores.

## Release 1.2

The spares are an ECO on the 1.1 layout. The plan is in the specification,
section 13, and in `flow/zconv/spares.tcl`: 55 clusters of 21 spare cells
(AND2, OR2, NAND2, NOR2, inverters, AOI22, OAI22, AO22, XOR2, two buffers
and two scan flip-flops) and four tie cells, on a grid over both legs of
the L with four clusters a square where the control registers sit. Every
input is tied through a tie cell, every output is open, and the spare
flip-flops have their clock tied too. `flow/zconv/eco2.tcl` places them on
the 1.1 final database with no released cell moved and fill removed only
under them, and the final stage writes the 1.2 database, GDS and views in
`build/eco2/`. The spares carry no function, so the equivalence reference
is the 1.1 synthesis. `signoff/zconv_eco2.toml` adds a frozen check
against the 1.1 DEF. `make spare-check` holds the layout to the plan and
fails on its two bad cases. The bench corrections are patches in
`eco/eco2/` on the 1.1 sources: assertions that a set of `CLIP` or `MISS`
wins over a clear in the same cycle, with `make flag-rule-case` showing
that a clear-wins design fails them, a `CLIP` race, and a test of a missed
slot while the output is held. The integration notes, section 9, give what
the spares mean for the chip.

To rebuild and hand off release 1.2, run `make signoff-eco2 THREADS=8
SIGNOFF_FLAGS=--record`, then the release run
`signoff run signoff/zconv_eco2.toml --release -j 8 --out build/signoff_eco2_release`,
and `make handoff LAYOUT=build/eco2 HANDOFF_DIR=build/eco2/handoff
SIGNOFF_REPORT=build/signoff_eco2_release/report.json THREADS=8`.

Closed: the spare plan in the specification and the integration notes, the
ECO stage and its sign-off with the frozen check, the spare check, the scan
and floorplan checks that count spare flip-flops apart, the three bench
corrections of the 1.1 review, and the hand-off of 1.2.

Open: nothing stands in `signoff/pending`. Release 1.2 carries the three
register port faults that 4.1 repairs. The set-priority assertions run
in RTL runs only, so the mutant runs do not see them, and the spare check
measures reach to a cluster's centre along x and y, without detours (design
review, section 5). Setup at SS is 1.4 ps lower than in 1.1. The thin
margins of 1.0 stand: +9.3 ps of hold at FF and 1.3 mV of VDD drop margin
at the tap stores.

## Release 1.1

The change is an ECO: `rtl/`, `tb/` and `model/` stay as released, and the
RTL, model and bench patches in `eco/` are applied to a copy in
`build/eco1/src/`, whose design file is `eco/zconv_eco1.json`. That copy is
synthesized only as the equivalence reference. `flow/zconv/eco1.tcl` makes
the change on the released final database, and the final stage writes the
1.1 database, GDS and views in `build/eco1/`. Its sign-off configuration is
`signoff/zconv_eco1.toml`, which adds a frozen check against the released
DEF. The integration notes, section 8, give what the change means for the
chip.

To rebuild and hand off release 1.1, run `make signoff-eco1 THREADS=8
SIGNOFF_FLAGS=--record`, then the release run
`signoff run signoff/zconv_eco1.toml --release -j 8 --out build/signoff_eco1_release`,
and `make handoff LAYOUT=build/eco1 HANDOFF_DIR=build/eco1/handoff
SIGNOFF_REPORT=build/signoff_eco1_release/report.json THREADS=8`.

Closed: the change in the specification and the interface, the patches, the
ECO stage and its sign-off, the bench's twelve runs on the patched design
(two composite runs of the flag tests), the own checks on the 1.1 layout,
and the hand-off with the corrections of the 1.0 review: shift-mode Liberty
views at SS and FF, constraints that each corner reads alone, and an
abstract check that fails on a missing pin.

Open at its release: nothing in `signoff/pending`. Release 1.1 carries the
three register port faults that 4.1 repairs. The bench could not
show from the ports that a set wins over a clear in the same cycle, and an
empty slot during an output hold was counted by the RTL but pinned by no
test. Release 1.2 closes both.

## Release 1.0

Closed: the specification, the interface, the design review and the
integration notes (`doc/integration.rst`); the full-size RTL with its model
and testbench; constraints of both modes; the flow from synthesis to GDS
with the ECO stage and the hand-off views; every sign-off check; the
project's own checks (floorplan, scan shift, four-state reset, Vt mix, clock
report, hold-net report, abstract), each seen to fail on its bad case.

Open at its release: nothing in `signoff/pending`. Release 1.0 carries the
three register port faults that 4.1 repairs, on the fields it has. The clock gates lead
their registers by 106 to 170 ps, more than the 40 to 70 ps that the
hold-net budgets assume, and the hold slack at FF is 9.3 ps. The review of
1.0 found three hand-off faults that release 1.1 corrects: the Liberty
views modelled the function mode only, the written constraints named the SS
buffer library for every corner, and the abstract check passed a missing
pin.

Its layout is built by `make signoff THREADS=8` and handed off by
`make handoff THREADS=8`. Run r15 handed off the report of its release run
with `SIGNOFF_REPORT=build/signoff_release/report.json`.

`zconv` is one flat level, so there is no hierarchy to time flat.

## Use

The test command is `make ci`. It runs the sign-off command's design,
bench, coverage and mutant checks on the 2.0 RTL with the restart bench,
its design and bench checks on 1.0 and on the patched 1.1, 1.2 and 1.3
designs, the bench on a copy whose flag clears win and on a copy that sets
`CLIP` by the 1.2 code compare (both must fail), the four faults on the 2.0
gates (each must fail), the 2.0 flow from synthesis through placement with
its gates, equivalence of its placed netlist with `rtl2/`, the early
sign-off of its placed layout, the floorplan check, and the bad cases of the
checks that need no layout. Then the lock, design and bench checks of 3.0
at its clock, the 3.0 flow through placement with the same proofs, the
repair clock check on a placement with ideal clocks and the hold buffer
report's bad case, the register write bench on its planted mutant and the
proofs of the three survivors of the second 2.0 draw that change no output.
Then the lock and design checks of 4.0. Last come the lock, design and
bench checks of 4.1, its register port bench and every fault of its
configuration, its flow through placement with the same proofs, its
floorplan check and the bad cases of the boundary checks, which 4.1 shares
with 4.0, so the 4.0 flow itself is no longer run in CI. `.ci/run` calls
it, and it passed on a clean checkout of `b861554` with no HOME in 60
minutes with nothing beside it, and on `ac0334e` in 67 minutes beside
runs r50 and r51. The 4.1 benches, faults and flow added about 29
minutes to the 31 of 4.0.

| Command | Result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `final`, `gds` | flow stages, each saved under `build/zconv/` |
| `make eco` | repair of the routed layout on extracted parasitics, between `route` and `final` |
| `make views` | hand-off views: LEF, function and shift Liberty at SS and FF, netlist, SPEF, SDC by mode and corner |
| `make handoff` | the hand-off folder with its manifest, then the read-back of every view |
| `make handoff-readback-parasitics` | the SPEF read back on the netlist alone (`READBACK_DIR`, `READBACK_SPEF`), drivers without a load reported by class; `make handoff-readback-loadless-case` must fail on two of no class |
| `make drop-map` | worst static drop per 20 um tile of a sign-off run, table and picture |
| `make signoff THREADS=8` | the full sign-off of release 1.0 from a clean checkout, then the own checks |
| `make eco1` | release 1.1: the patched copy, its synthesis, the change on the released final database and the final stage, in `build/eco1/` |
| `make signoff-eco1 THREADS=8` | the full sign-off of release 1.1 from a clean checkout, then the own checks on its layout |
| `make handoff LAYOUT=build/eco1 ...` | the hand-off of release 1.1 (section Release 1.1) |
| `make eco2` | release 1.2: the spare cells on the 1.1 final database and the final stage, in `build/eco2/` |
| `make signoff-eco2 THREADS=8` | the full sign-off of release 1.2 from a clean checkout, then the own checks and the spare check on its layout |
| `make handoff LAYOUT=build/eco2 ...` | the hand-off of release 1.2 (section Release 1.2) |
| `make eco2-ci`, `make flag-rule-case` | design and bench checks of the 1.2 sources, and the bench on flags whose clears win, which must fail |
| `make eco3` | release 1.3: the change in the metal layers of the 1.2 final database, its route report against 1.2 and the final stage, in `build/eco3/` |
| `make signoff-eco3 THREADS=8` | the full sign-off of release 1.3 from a clean checkout, then the own checks, the spare check with the used spares and the earlier releases' views |
| `make handoff LAYOUT=build/eco3 ...` | the hand-off of release 1.3 (section Release 1.3) |
| `make eco3-ci`, `make clip-rule-case` | design and bench checks of the 1.3 sources, and the bench on a copy with the 1.2 code compare, which must fail |
| `make spare-check-case-eco3 SPARE_USED=flow/zconv/eco3_spares.tcl`, `make release-views` | the spare check's bad case of a used spare on its tie; the views of 1.0 to 3.0 against their hand-off sums, with `release-views-case` that must fail |
| `make eco3-decisions` | the released nets of the 1.2 netlist that decide each output word's clamp; `eco3-decisions-case` must fail |
| `make picture`, `make doc-picture`, `make doc-picture-eco1`, `make doc-picture-eco2`, `make doc-picture-eco3` | layout pictures, and the reduced copies in `doc/` |
| `make floorplan-check`, `scan-shift`, `reset-xcheck`, `vt-mix`, `clock-report`, `hold-net-report`, `lef-check`, `spare-check`, `equiv` | the project's own checks; each has a `-case` target that must fail, `lef-check` also `lef-pin-case`, and `hold-net-report` also `hold-net-report-ideal-case` and `hold-net-report-load-case` |
| `make reroute-report BEFORE=build/eco1 AFTER=build/eco2` | released nets that the later layout rerouted, with the slack through them at SS and FF; `reroute-report-case` must fail |
| `make own-checks LAYOUT=build/eco1 DESIGN_FILE=eco/zconv_eco1.json` | the own checks on the 1.1 layout and the patched RTL (`build/eco2`, `eco/zconv_eco2.json` for 1.2, `build/eco3`, `eco/zconv_eco3.json` for 1.3, `build/r2`, `design_2.json` for 2.0) |
| `make early` | sign-off of constraints and taps on the placed DEF |
| `make r2`, `make r2-views`, `make r2-picture`, `make r2-picture-routed` | release 2.0: synthesis of `rtl2/` and the layout stages with the 2.0 settings (the 1.3 pins, spare cells at placement) in `build/r2`, its GDS, views and pictures; `make r2-place` and the like stop after one stage |
| `make ci-2.0`, `make signoff-2.0 THREADS=8` | design and bench of 2.0, its flow through placement, equivalence and the early sign-off; the full sign-off of 2.0 from a clean checkout, then the own checks and the spare check |
| `make pins-1.3` | the outline, rows, macros and pins of the 1.3 final DEF, which the 2.0 floorplan copies and its sign-off holds |
| `make fault-cases-2.0`, `make gate-bench-2.0` | each fault of `signoff/zconv_2_verify.toml` planted in a copy of `rtl2/` must fail the run or command that its entry names; the restart bench alone on the 2.0 RTL |
| `make liberty-ports`, `make gate-shares`, `make doc-picture-2.0` | port timing of the 2.0 views against 1.3's; the share of the workload's clock edges that each gate passes, from a sign-off run's activity; the picture of the 2.0 layout with its gates ringed; the first two have a `-case` target that must fail |
| `make r3`, `make r3-views`, `make r3-checks`, `make signoff-3.0 THREADS=8` | release 3.0: `rtl2/` with the 3.0 constraints, synthesis options and settings through every stage in `build/r3/`; its views; its own checks and spare check; the full sign-off with `--record`, then the own checks |
| `make ci-3.0-flow`, `make repair-clocks-case` | the 3.0 flow through placement with equivalence and the early sign-off; a placement whose function clocks were set back to ideal, on which the repair clock check must stop |
| `make handoff-3.0`, `make liberty-ports-3.0 BEFORE_VIEWS_3=...`, `make doc-picture-3.0` | the 3.0 hand-off with the release run's report, read back with the 3.0 clocks; port timing of the 3.0 views against 2.0's; the picture with the SLVT cells marked |
| `make hold-buffers LAYOUT=...`, `make hold-buffers-case` | hold buffers of a routed layout by the pin they pad, and the scan links within and across clock branches; the bad case must fail |
| `make mutant-bench-2.0`, `make mutant-cases-2.0`, `make mutant-equiv-2.0` | the register write bench alone; mutant 104 of the second 2.0 draw planted, which the bench must fail; the proofs of mutants 5, 18 and 90, each beside a bad copy that must be found different |
| `make timing-classes TIMING_LAYOUT=... TIMING_SPEF_SS=... TIMING_SPEF_FF=...` | setup at SS and hold at FF of a routed layout by path class and unit, with the 3.0 constraints by default, each mode in its own session, and an SLVT trial on the failing paths (run r34); `timing-classes-case` must fail |
| `make r4`, `make r4-views`, `make r4-checks`, `make signoff-4.0 THREADS=8` | release 4.0: `rtl2/` with the 2.0 constraints and the 4.0 settings (the smaller L, its pins and bumps) through every stage in `build/r4/`; its views; its own checks, spare check and boundary cases; the full sign-off with `--record`, then the own checks |
| `make ci-4.0-flow`, `make r4-cases` | the 4.0 flow through placement with equivalence and the early sign-off; the bad cases of the 4.0 boundary: `lef-notch-case`, `lef-tap-case`, `floorplan-pins-case`, `frozen-pins-case`, `floorplan-check-case-4.0`, each of which must fail its check |
| `make pins-4.0`, `make power-sources-4.0` | the 4.0 pin plan, the 1.3 pins moved with their edges (`flow/lib/pins_move.py`); the 4.0 bump sites (`signoff/zconv_4_power.toml`) |
| `make handoff-4.0`, `make liberty-ports-4.0`, `make doc-picture-4.0` | the 4.0 hand-off with the release run's report, read back; port timing of the 4.0 views against 2.0's; the pictures of the 4.0 layout, placed and routed in the box of 1.0 to 3.0 |
| `make r41`, `make r41-views`, `make r41-checks`, `make signoff-4.1 THREADS=8` | release 4.1: `rtl2/` with the register file of `rtl41/` and the 4.0 settings through every stage in `build/r41/`; its views; its own checks, spare check, boundary cases and faults; the full sign-off with `--record`, then the own checks |
| `make regs-bench-4.1`, `make gate-bench-4.1`, `make mutant-bench-4.1`, `make fault-cases-4.1` | the register port, restart and register write benches alone on the 4.1 RTL; each fault of `signoff/zconv_41_verify.toml` planted in a copy, which must fail its run |
| `make ci-4.1-flow`, `make r41-cases`, `make handoff-4.1`, `make doc-picture-4.1` | the 4.1 flow through placement with equivalence and the early sign-off; the boundary cases on the 4.1 netlist and placement; the 4.1 hand-off with the release run's report, read back; the picture of the 4.1 layout in the box of 1.0 to 3.0 |
| `make area-report LAYOUT=...`, `make area-report-case` | cell area by group, density and routing use by region of a routed layout, and region densities for a smaller box (run r41); the bad case must fail |
| `make power-groups POWER_DIR=...`, `make enable-census CENSUS_POWER=...` | a sign-off run's power by cell group, macro and unit; the load share of every register group and macro clock in the workload run, with its flops, clock-pin power and the gated prediction (run r27); each has a `-case` target that must fail |

The project needs the sign-off command `signoff`, OpenROAD, KLayout,
Verilator, Yosys with its ABC for the property-directed mutant proof,
ImageMagick for the reduced pictures, and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`. `build/` may
be a link to a cache folder.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, pictures |
| `rtl/` | RTL of release 1.0, one module per file, and the macros' simulation models |
| `rtl2/`, `design_2.json` | RTL of release 2.0, whole files, and its design file |
| `design_3.json` | design file of release 3.0, the 2.0 RTL at 739.8 ps; release 4.0 uses `design_2.json` |
| `rtl41/`, `design_41.json` | the register file of release 4.1, and its design file, which names it with the rest of `rtl2/` |
| `model/`, `tb/` | reference model and self-checking testbench |
| `eco/` | release 1.1 patches of the RTL, model and bench, the release 1.2 bench patches in `eco/eco2/`, the release 1.3 RTL, model and bench patches in `eco/eco3/`, and each patched design's design file |
| `constraints/` | SDC by mode |
| `flow/` | Tcl flow by stage |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script and tool notes |
| `tests/cases/` | bad inputs of the own checks, and the bench's bad designs and faults |
| `tests/zconv_gate_tb.sv` | the restart bench of release 2.0 |
| `tests/zconv_mutant_tb.sv`, `tests/zconv_hold_context.v` | the register write bench of release 3.0, and the proof context of the hold decision |
| `tests/zconv_regs_tb.sv` | the register port bench of release 4.1 |
| `tests/fixtures/` | the hand-off sums of the earlier releases' views, and a small abstract of the 4.0 corner for the abstract check's cases |
