# zconv: mixed-rate 2x2 MIMO channel convolver

`zconv` is the channel convolver of a carrier-aggregation channel emulator.
Two transmit antennas enter at 245.76 Msps, each of two carriers is mixed to
baseband and decimated (carrier A to 122.88 Msps, carrier B to 30.72 Msps)
into a banked history memory, up to 32 taps of the active tap set are
convolved against it in four MAC lanes, and the result is interpolated,
remixed and summed into two receive antennas at 245.76 Msps. It is one flat
ASAP7 block at 1.2288 GHz in an L-shaped outline of 291.2 x 182.0 um, with
four `fakeram_256x128` history banks and two `fakeregfile_64x64` tap stores.

![Routed layout of release 1.1 with the cells of its ECO ringed, run r17](doc/zconv_eco1_routed.png)

Two releases are signed off. Release 1.1 adds the sticky status flags
`CLIP` and `MISS` and `ID` 0x5A43_0002 (interface, section 3), made as an
ECO on the released 1.0 layout. `make signoff-eco1`, run from a clean
checkout of commit `37baab4` with an empty `build/`, rebuilt the 1.0
layout, made the change and gave SIGNOFF PASS with 29 checks passed,
the frozen check among them, and every own check passing (run r17). The
release run gave SIGNOFF PASS with 30 checks passed, and the 1.1
hand-off was built and read back (run r18).

## Releases

Each release is named by the commit that records its runs, with the commit
that its layout was built from. Between the two, only documents and run
records changed, none of which the flow or the sign-off reads. The README
is updated after the release commit, so it names it.

| Release | Commit | Layout from | Runs | Rebuild from a clean checkout |
|---|---|---|---|---|
| 1.0 | `db5c790` | `782b752` | r14, r15 | `make signoff THREADS=8`, then `make handoff THREADS=8` |
| 1.1 | `06b98e6` | `37baab4` | r17, r18 | `make signoff-eco1 THREADS=8`, then the release run and `make handoff` as below |

`make signoff` still builds and judges the 1.0 layout alone. In r17 the
clean checkout rebuilt it with the SPEF, netlist and abstract equal byte for
byte to those of the 1.0 hand-off (r15), so its sign-off figures are those
recorded for r14. On that rebuilt layout, with the configuration of
release 1.1's tree, `signoff run signoff/zconv.toml --only
slack,electrical,record` gave setup +20.5 ps and hold +9.3 ps, and the
record check passed against r14's figures (run r18). The whole 1.0
sign-off was not run again.

## Targets and results

The table gives each target of the requirements against the figure of
release 1.1 and the run that produced it. The sign-off figures are those of
the release run r18, on the layout that the clean-checkout sign-off r17
built from commit `37baab4`, where the own checks ran. The figures of 1.0
are in the runs records r14 and r15. Runs are recorded in `runs/`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 24.5 ps uncertainty | 813.8 ps met | +21.0 ps, TNS 0 | r18 |
| Hold at FF, 8 ps uncertainty, both modes | met | +9.3 ps | r18 |
| Shift mode at 200 MHz | met | setup +588.5 ps, hold +9.3 ps | r18 |
| Throughput | at most 5.0 cycles per beat | 5.000 | r18, bench `workload` |
| Output bit-exact, latency constant | every beat | 16 of 16 bench items, RTL and netlist | r18 bench, gatesim |
| Coverage | 90% of lines and branches | 100% lines, 99.5% branches | r18 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20, one of them in the new logic | r18 |
| Equivalence with a new synthesis of the patched RTL, structure, crossings | pass | pass | r18 |
| Frozen against the 1.0 layout: ports, pins, pin order, outline, placement | unchanged | unchanged; 135 cells added, 0 removed, resized or moved, 281 nets rerouted | r18 |
| Clock skew, port skew | within 5% of the period or 30 ps | 22.6 ps, 16.3 ps | r18 |
| Hold and coefficient nets, routed | the budgets of the specification | all within budget, worst setup +151.6 ps, worst hold +13.6 ps | r17, `make hold-net-report` |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers, LVS passes | r18 |
| Static IR drop | at most 2% per rail | 1.81% VDD, 1.59% VSS | r18 |
| Power at the workload | estimate | 102.7 mW | r18 |
| Cells | planned size 100,000, synthesis at most 1.5 times it | 70,986 synthesized (patched RTL), 77,118 placed | r18 |
| Die area | at most 53,000 um2 | 52,998 um2 (291.2 x 182.0 um box) | r18 |
| Utilization over the L | 53% at the start | 55.1% routed | r17, `make floorplan-check` |
| SLVT share | at most 32% of cells | 8.4% | r17, `make vt-mix` |
| Full scan | 24 chains | 24 chains of 706 or 707 flops, cfg_clk chain of 193 | r17, `make scan-shift` |
| Abstract | the L, notch free, every port a pin | notch free on every layer, 312 pins on their edges | r17, `make lef-check` |

The macros have a typical Liberty view only, so the power, the drop and the
slack of paths through them are estimates.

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

Open: nothing stands in `signoff/pending`. The bench cannot show from the
ports that a set wins over a clear in the same cycle, and an empty slot
during an output hold is counted by the RTL but pinned by no test (design
review, section 5). The thin margins of 1.0 stand: +9.3 ps of hold at FF
and 1.3 mV of VDD drop margin at the tap stores.

## Release 1.0

Closed: the specification, the interface, the design review and the
integration notes (`doc/integration.rst`); the full-size RTL with its model
and testbench; constraints of both modes; the flow from synthesis to GDS
with the ECO stage and the hand-off views; every sign-off check; the
project's own checks (floorplan, scan shift, four-state reset, Vt mix, clock
report, hold-net report, abstract), each seen to fail on its bad case.

Open at its release: nothing in `signoff/pending`. The clock gates lead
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

The test command is `make ci`. It runs the sign-off command's design, bench,
coverage and mutant checks on the RTL, its design and bench checks on the
patched release 1.1 design, the flow from synthesis through placement with
its gates, equivalence of the placed netlist with the RTL, the early
sign-off of the placed layout, the floorplan check with its bad case, and
the abstract check on its two bad cases. `.ci/run` calls it, and it passed
on a clean checkout of `37baab4` with no HOME in 20 minutes, beside a sign-off run.

| Command | Result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `final`, `gds` | flow stages, each saved under `build/zconv/` |
| `make eco` | repair of the routed layout on extracted parasitics, between `route` and `final` |
| `make views` | hand-off views: LEF, function and shift Liberty at SS and FF, netlist, SPEF, SDC by mode and corner |
| `make handoff` | the hand-off folder with its manifest, then the read-back of every view |
| `make drop-map` | worst static drop per 20 um tile of a sign-off run, table and picture |
| `make signoff THREADS=8` | the full sign-off of release 1.0 from a clean checkout, then the own checks |
| `make eco1` | release 1.1: the patched copy, its synthesis, the change on the released final database and the final stage, in `build/eco1/` |
| `make signoff-eco1 THREADS=8` | the full sign-off of release 1.1 from a clean checkout, then the own checks on its layout |
| `make handoff LAYOUT=build/eco1 ...` | the hand-off of release 1.1 (section Release 1.1) |
| `make picture`, `make doc-picture`, `make doc-picture-eco1` | layout pictures, and the reduced copies in `doc/` |
| `make floorplan-check`, `scan-shift`, `reset-xcheck`, `vt-mix`, `clock-report`, `hold-net-report`, `lef-check`, `equiv` | the project's own checks; each has a `-case` target that must fail, and `lef-check` also `lef-pin-case` |
| `make own-checks LAYOUT=build/eco1 DESIGN_FILE=eco/zconv_eco1.json` | the own checks on the 1.1 layout and the patched RTL |
| `make early` | sign-off of constraints and taps on the placed DEF |

The project needs the sign-off command `signoff`, OpenROAD, KLayout,
Verilator, ImageMagick for the reduced pictures, and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`. `build/` may
be a link to a cache folder.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, pictures |
| `rtl/` | RTL, one module per file, and the macros' simulation models |
| `model/`, `tb/` | reference model and self-checking testbench |
| `eco/` | release 1.1 patches of the RTL, model and bench, and the patched design's design file |
| `constraints/` | SDC by mode |
| `flow/` | Tcl flow by stage |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script and tool notes |
| `tests/cases/` | bad inputs of the own checks |
