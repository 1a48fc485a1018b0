# Holbrook-MCDI

Holbrook-MCDI is the phase-correlation motion-compensated deinterlacer of the
525/625 standards converter. It measures motion between the previous and next
fields on 32x32 tiles of decimated luma with a 1,024-point FFT, keeps the
three strongest correlation peaks of each tile as candidate vectors, scores up
to eight candidates for every missing pixel by a five-pixel match error, and
builds the pixel with a vertical-temporal filter. It is one flat macro on IHP
SG13G2 at 115 MHz with eight 512x64 SRAMs, written in SystemVerilog.

![Routed layout (run R2)](doc/images/mcdi_routed.png)

The picture shows the routed block of run R2 (`make routed-picture`): the
SRAMs in facing pairs against the west and east edges, the through-bus in the
centre band between its pins, and the logic in the middle column.

## Status

The whole flow runs from RTL to GDS, and the whole sign-off command gave
**SIGNOFF PASS** on the routed block built from a clean clone (run R2, commit
a8c9572, configuration of commit c3d3f9d, figures in `runs/signoff.csv`). The
kit's extra DRC rules were left out of that run, as at a release of this
size, and the ECO round's database is not yet the signed-off one. Nothing
stands in the pending list.
RTL freeze is declared on the RTL of commit efbbdaf, with the outline in the
Holbrook-MCDI Specification, section 11.2. The planned size of 32,500 placed
cells was corrected to the measured size at the first synthesis (section
11.1); clock gating then brought the routed block to 61,096 cells.

The table gives the specification's targets against the measured figures,
with the run and commit that produced each. Run records are in `runs/`.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, slow corner, 5% OCV | 8.695 ns, setup slack >= 0 | +1.298 ns (func), +3.594 ns (shift), extracted | R2, a8c9572 | closed |
| Hold, fast corner | >= 0 | +0.081 ns (func and shift) | R2, a8c9572 | closed |
| Ring clock | 20 ns | passed in the slack check | R2, a8c9572 | closed |
| Tracker loop, flat timing at the slow corner | positive slack, no exception | +1.408 ns (`make tracker-loop`) | R2 build, a8c9572 | closed |
| Through-bus latency | exactly 2 cycles, pin to pin | 2 cycles on every beat, RTL bench and final netlist (`make xbus-latency`) | R2, a8c9572 | closed |
| 525-line field | within 1,920,000 cycles | 1,336,360 cycles at two lanes | F1, a8c9572 | closed |
| Placed cells | 32,500 planned | 61,096 routed, without fill | R2, a8c9572 | planned size corrected |
| Utilization at the floorplan | 53% | 53.05%; 55.84% routed | R2, a8c9572 | closed |
| Outline | 1.4:1, long side west to east | 2450.40 x 1750.14 um die | R2, a8c9572 | fixed at RTL freeze |
| Signal layers | Metal1 to Metal5, TopMetal2 empty | routing check passed with top layer Metal5 | R2, a8c9572 | closed |
| Static IR drop | within 3% per rail | 0.068% (0.81 mV), typical corner, feed points every 150 um | R2, a8c9572 | closed |
| DRC and LVS | no marker, no mismatch | 0 markers of the main rules, LVS matched; extra rules not run | R2, a8c9572 | closed for the main rules |
| Coverage | 90% lines and branches | 99.53% lines, 98.83% branches | F1, cd6e10c | closed |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | F1, a8c9572 | closed, 6 survivors listed |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks), project checks below | R2, a8c9572 | see status |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing the
packages it needs. It runs:

- `signoff run signoff/mcdi.toml --only lock,design,bench,coverage,mutants`
  (the bench's twelve runs on the RTL, coverage and mutants);
- the flow through synthesis, floorplan, global placement, scan stitching and
  detailed placement, which stops on an unconstrained endpoint, a constraint
  that matches nothing, an illegal macro or an unconnected supply;
- the equivalence check of the stitched netlist against the RTL;
- the floorplan and scan check (`scripts/check_floorplan.tcl`) and its two bad
  inputs, which it must catch;
- a check that the committed supply feed points match the floorplan;
- `signoff run --early` on the placed DEF, in both modes.

`make flow` builds through placement and its picture, `make gds eco` through
routing, the GDS and the ECO round, and `make signoff` runs the whole
sign-off command and then the project's own checks (`make checks`: tracker
loop, four-state reset simulation, clock insertion and skew, through-bus
latency and scan shift on the final netlist). Each stage is redone only when
the content of its inputs changes. Build outputs go to `build/`.

The ECO stage runs one repair round on the routed database and writes
`eco.odb`, but sign-off still reads the routed database before it, because
the ECO round's result has not been extracted and signed off yet.

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off (only SIGNOFF PASS is signed off), OpenROAD for pictures
and checks, KLayout for the GDS, Verilator, Python 3 with NumPy, and the IHP
SG13G2 kit in `$PDK_ROOT`. Synthesis, placement and routing, simulation and
equivalence run on the team's tools, whose commands and versions are in
`tools/` (see `tools/README.rst`).

## Contents

| Path | Content |
|---|---|
| `doc/` | specification (`plan.rst`), port and register interface, integration notes, design review table |
| `rtl/` | RTL, one module per file; top module `mcdi` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, GDS and ECO scripts, settings by stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, feed points, locked limits and the pending list |
| `runs/` | run table, run records and the recorded sign-off figures |
| `tools/` | tool commands, synthesis script, versions |
