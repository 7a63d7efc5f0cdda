# zconv: mixed-rate 2x2 MIMO channel convolver

`zconv` is the channel convolver of a carrier-aggregation channel emulator.
Two transmit antennas enter at 245.76 Msps, each of two carriers is mixed to
baseband and decimated (carrier A to 122.88 Msps, carrier B to 30.72 Msps)
into a banked history memory, up to 32 taps of the active tap set are
convolved against it in four MAC lanes, and the result is interpolated,
remixed and summed into two receive antennas at 245.76 Msps. It is one flat
ASAP7 block at 1.2288 GHz in an L-shaped outline of 291.2 x 182.0 um, with
four `fakeram_256x128` history banks and two `fakeregfile_64x64` tap stores.

![Routed layout, run r08](doc/zconv_routed.png)

The block is **not signed off**. The full sign-off run ends in SIGNOFF OPEN:
27 checks pass, and the static IR drop, 2.42% on VDD and 2.33% on VSS at the
tap stores against a limit of 2%, stands in `signoff/pending` (runs r09 to
r11; r11 wrote `runs/signoff.csv`).

The RTL is frozen. Its last change is commit `d6fd45f`, and later work
changes the bench, the flow and the documents only.

## Targets and results

The table gives each target of the requirements against the latest figure
and the run that produced it. Sign-off figures are those of run r09, the
full sign-off run on the routed layout of r08 (flow of commit `47505aa`,
RTL of `d6fd45f`). Runs are recorded in `runs/`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 24.5 ps uncertainty | 813.8 ps met | +19.1 ps, TNS 0 | r09 |
| Hold at FF, 8 ps uncertainty, both modes | met | +7.8 ps | r09 |
| Shift mode at 200 MHz | met | setup +591 ps, hold +7.8 ps | r09 |
| Throughput | at most 5.0 cycles per beat | 5.000 | r09, bench `workload` |
| Output bit-exact, latency constant | every beat | 10 of 10 bench runs, RTL and netlists | r09 bench, gatesim |
| Coverage | 90% of lines and branches | 99.6% lines, 99.2% branches | r09 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | r09 |
| Equivalence, structure, crossings | pass | pass | r09 |
| Clock skew, port skew | within 5% of the period or 30 ps | 21.8 ps, 15.4 ps | r09 |
| Hold and coefficient nets, routed | the budgets of the specification | all within budget, worst setup +141 ps | r08, `make hold-net-report` |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers, LVS passes | r09 |
| Static IR drop | at most 2% per rail | 2.42% VDD, 2.33% VSS (open) | r09, r10 |
| Power at the workload | estimate | 102.6 mW | r09 |
| Cells | ceiling 100,000 | 70,336 synthesized | r09 |
| Utilization over the L | 53% at the start | 53.2% floorplan, 55.0% routed | r03, r08 |
| SLVT share | at most 32% of cells | 9.2% | r03, `make vt-mix` |
| Full scan | 24 chains | 24 chains of 706 or 707 flops, cfg_clk chain of 191 | r08, `make scan-shift` |

The macros have a typical Liberty view only, so the power, the drop and the
slack of paths through them are estimates.

## What is closed and what is open

Closed: the specification, the interface and the design review; the
full-size RTL with its model and testbench; constraints of both modes; the
flow from synthesis to GDS and the hand-off views; every sign-off check but
the drop; the project's own checks (floorplan, scan shift, four-state reset,
Vt mix, clock report, hold-net report), each seen to fail on its bad case.

Open: the static IR drop at the tap stores (`signoff/pending`, runs r09 and
r10). A grid of M5 straps over each macro brought VDD to 1.81% but moved the
VSS peak to 2.77% on the rail along the notch's south edge, so it was not
kept.

`zconv` is one flat level, so there is no hierarchy to time flat.

## Use

The test command is `make ci`. It runs the sign-off command's design, bench,
coverage and mutant checks on the RTL, the flow from synthesis through
placement with its gates, equivalence of the placed netlist with the RTL,
the early sign-off of the placed layout, and the floorplan check with its bad
case. `.ci/run` calls it, and it passed on a clean checkout of `f061c8e` with
an empty HOME in 10 minutes.

| Command | Result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `final`, `gds` | flow stages, each saved under `build/zconv/` |
| `make views` | hand-off views: LEF, SS and FF Liberty, netlist, SPEF, SDC by mode |
| `make signoff THREADS=8` | the full sign-off from a clean checkout, then the own checks |
| `make picture`, `make doc-picture` | layout pictures, and the reduced copies in `doc/` |
| `make floorplan-check`, `scan-shift`, `reset-xcheck`, `vt-mix`, `clock-report`, `hold-net-report`, `equiv` | the project's own checks; each has a `-case` target that must fail |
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
