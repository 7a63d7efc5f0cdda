# zconv: mixed-rate 2x2 MIMO channel convolver

`zconv` is the channel convolver of a carrier-aggregation channel emulator.
Two transmit antennas enter at 245.76 Msps, each of two carriers is mixed to
baseband and decimated (carrier A to 122.88 Msps, carrier B to 30.72 Msps)
into a banked history memory, up to 32 taps of the active tap set are
convolved against it in four MAC lanes, and the result is interpolated,
remixed and summed into two receive antennas at 245.76 Msps. It is one flat
ASAP7 block at 1.2288 GHz in an L-shaped outline, with four
`fakeram_256x128` history banks and two `fakeregfile_64x64` tap stores.

![Placed layout, run r03](doc/zconv_placed.png)

The block is **not signed off**. The full-size design is placed at the real
clock with placed timing met, and the clock tree, routing, GDS and the full
sign-off run are open.

## Targets and results

The table gives each target of the requirements against the latest measured
figure and the run that produced it. Figures are from commit `24d00d7`
unless a row says otherwise. Runs are recorded in `runs/`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 24.5 ps uncertainty | 813.8 ps met | placed WNS +25.1 ps, TNS 0 (ideal clocks) | r03 |
| Placed timing within 5% of the period | WNS at least -41 ps | +25.1 ps | r03 |
| Hold at FF, 8 ps uncertainty | met | not run (no clock tree yet) | open |
| Throughput | at most 5.0 cycles per beat | 5.000 | bench `workload` |
| Output bit-exact, latency constant | every beat | 10 of 10 bench runs pass | sign-off bench |
| RTL line and branch coverage | 90% | passes | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | open: the baseline run fails on the RTL as the mutant flow reads it | sign-off mutants |
| Cells | ceiling 100,000 | 70,342 synthesized, 74,024 placed plus 5,279 taps | r01, r03 |
| Utilization over the L | 53% at the start | 53.2% floorplan, 54.1% placed | r03 |
| SLVT share | at most 32% of cells | 9.2% | r03, `make vt-mix` |
| Full scan | 24 chains | 24 chains, 706 or 707 flops, cfg_clk chain 191 | r03, `make scan-shift` |
| Pins, macro orientation, notch, layers | as planned | floorplan check passes | r03 |
| Constraints and taps before routing | sign-off early | passes (lock, placement, sdc, constrained, exceptions) | r03 |
| Static IR drop | at most 2% per rail | not run | open |
| Routing, DRC, LVS, antennas | clean | not run | open |

## What is closed and what is open

Closed: the specification, the interface and the design review; the
full-size RTL with its model and testbench; the constraints of both modes;
the flow through placement on the L floorplan with scan inserted; the
project's floorplan, scan shift, four-state reset and Vt checks.

Open: the mutant check's baseline run, the clock tree, routing, GDS and the
hand-off views, the full sign-off run in both modes, power and IR drop, and
the routed report of the hold and coefficient nets. `signoff/pending` will
list every miss once the full sign-off has run.

## Use

The test command is `make ci`. It runs the sign-off command's design, bench
and coverage checks on the RTL, the flow from synthesis through placement
with its gates, equivalence of the placed netlist with the RTL, the early
sign-off of the placed layout, and the floorplan check with its bad case.
`.ci/run` calls it.

| Command | Result |
|---|---|
| `make synth`, `make floorplan`, `make place` | flow stages, each saved under `build/zconv/` |
| `make picture`, `make doc-picture` | layout picture, and the reduced copy above |
| `make floorplan-check`, `make scan-shift`, `make reset-xcheck`, `make vt-mix` | the project's own checks; each has a `-case` target that must fail |
| `make early` | sign-off of constraints and taps on the placed DEF |

The project needs the sign-off command `signoff`, OpenROAD, Verilator,
ImageMagick for the reduced picture, and the synthesis, layout, simulation
and equivalence tools named in `tools/README.rst`. `build/` may be a link to a
cache folder.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | RTL, one module per file, and the macros' simulation models |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC by mode |
| `flow/` | Tcl flow by stage |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script and tool notes |
