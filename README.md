# zconv: mixed-rate 2x2 MIMO channel convolver

`zconv` is the channel convolver of a carrier-aggregation channel emulator.
Two transmit antennas enter at 245.76 Msps, each of two carriers is mixed to
baseband and decimated (carrier A to 122.88 Msps, carrier B to 30.72 Msps)
into a banked history memory, up to 32 taps of the active tap set are
convolved against it in four MAC lanes, and the result is interpolated,
remixed and summed into two receive antennas at 245.76 Msps. It is one flat
ASAP7 block at 1.2288 GHz in an L-shaped outline of 291.2 x 182.0 um, with
four `fakeram_256x128` history banks and two `fakeregfile_64x64` tap stores.

![Routed layout, run r14](doc/zconv_routed.png)

The block is signed off. `make signoff`, run from a clean checkout of commit
`782b752` with an empty `build/`, gave SIGNOFF PASS with 28 checks passed
and every own check passing (run r14), and the release run with the release
bars gave SIGNOFF PASS with 29 checks passed (run r15). The hand-off views
were built and read back from the same checkout (`make handoff`, run r15).

The RTL is frozen. Its last change is commit `d6fd45f`, and later work
changes the bench, the flow and the documents only.

## Targets and results

The table gives each target of the requirements against the figure of the
release and the run that produced it. The sign-off figures are those of the
release run r15, which equal those of the clean-checkout sign-off r14 on the
same layout (flow of commit `782b752`, RTL of `d6fd45f`). The own checks ran
in r14. Runs are recorded in `runs/`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 24.5 ps uncertainty | 813.8 ps met | +20.5 ps, TNS 0 | r15 |
| Hold at FF, 8 ps uncertainty, both modes | met | +9.3 ps | r15 |
| Shift mode at 200 MHz | met | setup +593.1 ps, hold +9.3 ps | r15 |
| Throughput | at most 5.0 cycles per beat | 5.000 | r15, bench `workload` |
| Output bit-exact, latency constant | every beat | 14 of 14 bench items, RTL and netlist | r15 bench, gatesim |
| Coverage | 90% of lines and branches | 99.6% lines, 99.2% branches | r15 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | r15 |
| Equivalence, structure, crossings | pass | pass | r15 |
| Clock skew, port skew | within 5% of the period or 30 ps | 22.6 ps, 16.3 ps | r15 |
| Hold and coefficient nets, routed | the budgets of the specification | all within budget, worst setup +154.0 ps, worst hold +13.5 ps | r14, `make hold-net-report` |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers, LVS passes | r15 |
| Static IR drop | at most 2% per rail | 1.81% VDD, 1.59% VSS | r15 |
| Power at the workload | estimate | 102.7 mW | r15 |
| Cells | planned size 100,000, synthesis at most 1.5 times it | 70,336 synthesized, 76,983 placed | r15 |
| Die area | at most 53,000 um2 | 52,998 um2 (291.2 x 182.0 um box) | r15 |
| Utilization over the L | 53% at the start | 53.2% floorplan, 55.0% routed | r14, `make floorplan-check` |
| SLVT share | at most 32% of cells | 8.4% | r14, `make vt-mix` |
| Full scan | 24 chains | 24 chains of 706 or 707 flops, cfg_clk chain of 191 | r14, `make scan-shift` |
| Abstract | the L, notch free | notch free on every layer, 312 pins on their edges | r14, `make lef-check` |

The macros have a typical Liberty view only, so the power, the drop and the
slack of paths through them are estimates.

## Release 1.0

Release 1.0 (tag `zconv-1.0`) is the commit that records runs r14 and r15.
Its layout, views and figures come from commit `782b752`, whose tree differs
from the release only in documents and run records, none of which the
sign-off or the flow reads. Runs r14 and r15 built and judged it from a
clean checkout.

Closed: the specification, the interface, the design review and the
integration notes (`doc/integration.rst`); the full-size RTL with its model
and testbench; constraints of both modes; the flow from synthesis to GDS
with the ECO stage and the hand-off views; every sign-off check; the
project's own checks (floorplan, scan shift, four-state reset, Vt mix, clock
report, hold-net report, abstract), each seen to fail on its bad case.

Open: nothing stands in `signoff/pending`. The clock gates lead their
registers by 106 to 170 ps, more than the 40 to 70 ps that the hold-net
budgets assume, and the hold slack at FF is 9.3 ps. The weaknesses found
and left as they are are listed in the design review, section 5.

To rebuild the release from a clean checkout, run `make signoff THREADS=8`
and then `make handoff THREADS=8`, which hands off the report of that
sign-off. Run r15 added the release run,
`signoff run signoff/zconv.toml --release -j 8 --out build/signoff_release`,
and handed off its report with
`make handoff THREADS=8 SIGNOFF_REPORT=build/signoff_release/report.json`.
The hand-off folder is `build/zconv/handoff/`, and the integration notes
(`doc/integration.rst`) describe its use.

A layout in another folder, such as an ECO's, is handed off from that folder
with `make handoff LAYOUT=build/eco1 HANDOFF_DIR=build/eco1/handoff
SIGNOFF_REPORT=...`. The folder must hold `final.odb`, `final.def`,
`final.spef` and the `views/` that the final stage writes, and the rules
build its GDS, Liberty views, constraints by corner, hold-net report and
read-back there. The sign-off configuration reads `build/zconv/` only, so
such a layout's report must come from a sign-off run of its own, and the
function views read the synthesis constraints of `build/zconv/synth/`.

`zconv` is one flat level, so there is no hierarchy to time flat.

## Use

The test command is `make ci`. It runs the sign-off command's design, bench,
coverage and mutant checks on the RTL, the flow from synthesis through
placement with its gates, equivalence of the placed netlist with the RTL,
the early sign-off of the placed layout, the floorplan check with its bad
case, and the abstract check on its two bad cases. `.ci/run` calls it, and it
passed on a clean checkout of `782b752` with no HOME in 13 minutes.

| Command | Result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `final`, `gds` | flow stages, each saved under `build/zconv/` |
| `make eco` | repair of the routed layout on extracted parasitics, between `route` and `final` |
| `make views` | hand-off views: LEF, function and shift Liberty at SS and FF, netlist, SPEF, SDC by mode and corner |
| `make handoff` | the hand-off folder with its manifest, then the read-back of every view |
| `make drop-map` | worst static drop per 20 um tile of a sign-off run, table and picture |
| `make signoff THREADS=8` | the full sign-off from a clean checkout, then the own checks |
| `make picture`, `make doc-picture` | layout pictures, and the reduced copies in `doc/` |
| `make floorplan-check`, `scan-shift`, `reset-xcheck`, `vt-mix`, `clock-report`, `hold-net-report`, `lef-check`, `equiv` | the project's own checks; each has a `-case` target that must fail |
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
| `constraints/` | SDC by mode |
| `flow/` | Tcl flow by stage |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script and tool notes |
| `tests/cases/` | bad inputs of the own checks |
