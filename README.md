# Holbrook-MCDI

Holbrook-MCDI is the phase-correlation motion-compensated deinterlacer of the
525/625 standards converter. It measures motion between the previous and next
fields on 32x32 tiles of decimated luma with a 1,024-point FFT, keeps the
three strongest correlation peaks of each tile as candidate vectors, scores up
to eight candidates for every missing pixel by a five-pixel match error, and
builds the pixel with a vertical-temporal filter. It is one flat macro on IHP
SG13G2 at 115 MHz with eight 512x64 SRAMs, written in SystemVerilog.

![Routed layout (run R3)](doc/images/mcdi_routed.png)

The picture shows the routed block, the layout of run R3 (`make routed-picture`): the
SRAMs in facing pairs against the west and east edges, the through-bus in the
centre band between its pins, and the logic in the middle column.

## Status

The block is signed off. The whole sign-off command gave **SIGNOFF PASS** at
the release bars (`--release`) on the final database after the repair round,
built from a clean checkout of commit eb089ab with an empty `build/` (run R5,
release 1.0.1), and the project's own checks passed on the same build.
Nothing stands in the pending list. The hand-off views are built and read
back by `make handoff`.

Release 1.0.1 adds to release 1.0 a run of the kit's extra DRC rules on the
final GDS with no marker (runs D1 and R5), the testbench at four and eight
lanes (`make lanes`, runs L1 and R5), measured sizes in the unit table of the
specification (run U1), two corrections of the interface tested at the ports
(run F3), and a proof of the last open mutant survivor, which ended undecided
(run F4). The RTL and the layout are those of release 1.0.

RTL freeze is declared on the RTL of commit efbbdaf, and the outline fixed
then (2450.40 x 1750.14 um) is entered as fixed figures in the floorplan
settings and held by the locked limits. The planned size of 32,500 placed
cells was corrected to the measured size (Holbrook-MCDI Specification,
sections 2 and 11.1); the routed block has 61,092 cells without fill.

The table gives the specification's targets against the measured figures,
with the run and commit that produced each. Run records are in `runs/`.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, slow corner, 5% OCV | 8.695 ns, setup slack >= 0 | +1.298 ns (func), +3.594 ns (shift), extracted | R5, eb089ab | closed |
| Hold, fast corner | >= 0 | +0.081 ns (func and shift) | R5, eb089ab | closed |
| Ring clock | 20 ns | passed in the slack check | R5, eb089ab | closed |
| Tracker loop, flat timing at the slow corner | positive slack, no exception | +1.408 ns (`make tracker-loop`) | R5, eb089ab | closed |
| Through-bus latency | exactly 2 cycles, pin to pin | 2 cycles on every beat, RTL bench and final netlist (`make xbus-latency`) | R5, eb089ab | closed |
| 525-line field | within 1,920,000 cycles | 1,336,360 cycles at two lanes; 1,267,387 at four, 1,236,508 at eight | R5, eb089ab | closed |
| Pixel rate at four lanes | two cycles a pixel | 1.999 cycles a pixel (`make lanes`) | R5, eb089ab | closed |
| Placed cells | 32,500 planned | 61,092 routed, without fill | R5, eb089ab | planned size corrected |
| Utilization at the floorplan | 53% | 52.92%; 55.84% routed | R5, eb089ab | closed |
| Outline | 1.4:1, long side west to east, fixed at RTL freeze | 2450.40 x 1750.14 um die (1.4001) | R5, eb089ab | closed |
| Signal layers | Metal1 to Metal5, TopMetal2 empty | routing check passed with top layer Metal5 | R5, eb089ab | closed |
| Static IR drop | within 3% per rail | 0.068% (0.81 mV), estimate at the typical corner, feed points every 150 um | R5, eb089ab | closed |
| DRC and LVS | no marker, no mismatch | 0 markers of the 590 main rules, LVS matched; 0 markers of all 862 rules with the extra ones (`make drc-full`) | R5, eb089ab | closed |
| Coverage | 90% lines and branches | 99.53% lines, 98.83% branches | R5, eb089ab | closed |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 | R5, eb089ab | closed, survivors listed in F2 and F4 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (30 checks, release bars), project checks passed | R5, eb089ab | closed |

## Releases

Each release is a commit of main, listed in the table below with the run
that rebuilt it from a clean checkout and signed it off.

| Version | Commit | Release run |
|---|---|---|
| 1.0 | 4b49094 | R4: `make signoff` (SIGNOFF PASS, 30 checks at the release bars, every project check passed) and `make handoff` |
| 1.0.1 | eb089ab | R5: `make signoff` (SIGNOFF PASS, 30 checks at the release bars, every project check passed), `make lanes`, `make handoff`, `make drc-full` |

Open or weak:

- The planned size was wrong by about 2x (section 11.1 of the
  specification): the vector assigner's candidate windows and the
  normalizer's pipelined multipliers set it. Section 2 gives the size of
  each unit.
- The block is delivered without fill, and the kit's density rules are left
  to the chip (integration notes, section 8).
- Power and IR drop are estimates at the typical corner, with the SRAMs from
  their Liberty model.
- Equivalence holds `test_mode` at 0; the test paths rest on the scan shift
  simulation.
- Mutants that survive are listed with their reasons in run records F2 and
  F4. The interpolation clock linger survivor is neither caught nor shown to
  have no effect: its proof from reset ended undecided, and the proof's own
  test (`make mutant-equiv-test`) misses a deeper bad input, so it fails.
- The timing models leave out the reset pins' bound, so the chip constrains
  both resets as asynchronous inputs (integration notes, section 5).
- The rate at eight lanes (1.11 cycles a pixel) comes from the two motion
  cases only; whether they load the luma reads as far as section 3.3 of the
  specification expects was not examined.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing the
packages it needs. It runs:

- `signoff run signoff/mcdi.toml --only lock,design,bench,coverage,mutants`
  (the bench's twelve runs on the RTL, coverage and mutants);
- the flow through synthesis, floorplan, global placement, scan stitching and
  detailed placement, which stops on an unconstrained endpoint, a constraint
  that matches nothing, an illegal macro or an unconnected supply;
- the equivalence check of the stitched netlist against the RTL;
- the floorplan and scan check (`scripts/check_floorplan.tcl`) and its five bad
  inputs, which it must catch;
- a check that the committed supply feed points match the floorplan;
- `signoff run --early` on the placed DEF, in both modes;
- `make lanes`: every bench run at `LANES` = 4 and 8, with the field cycles
  and the pixel rate of each.

`make flow` builds through routing, the repair round, the final database,
its GDS and the pictures. `make signoff` runs the whole sign-off command at
the release bars on the final database and then the project's own checks
(`make checks`: tracker loop, four-state reset simulation, clock insertion
and skew, through-bus latency and scan shift on the final netlist).
`make signoff-record` writes the figures to `runs/signoff.csv` in a run of
its own. `make drc-full` runs the `drc` check with the kit's extra rules,
which the release bars leave out (about 90 min). `make handoff` builds the
views for chip integration into `build/handoff/` and reads each back, and
`make handoff-test` shows each read-back failing on a bad input. `make
density` gives the layer densities of the unfilled block, `make unit-size`
the size of each unit, `make outline` the die and core that 53% utilization
at 1.4:1 gives the synthesized netlist (to be entered at an RTL freeze),
and `make mutant-lockstep` and `make mutant-equiv` run a kept mutant beside
the design and try to prove it equal. Each stage is
redone only when the content of its inputs changes. Build outputs go to
`build/`.

The repair round (`make eco`) runs on the routed database with an extraction
of its own, reports what it changed and the slacks before and after, and
passes the database through unchanged when nothing is under the margins.
The final database, its netlist, GDS and views come from its result.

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
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO, GDS and hand-off scripts, settings by stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, feed points, locked limits and the pending list |
| `runs/` | run table, run records and the recorded sign-off figures |
| `tools/` | tool commands, synthesis script, versions |
