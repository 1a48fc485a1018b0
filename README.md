# Holbrook-MCDI

Holbrook-MCDI is the phase-correlation motion-compensated deinterlacer of the
525/625 standards converter. It measures motion between the previous and next
fields on 32x32 tiles of decimated luma with a 1,024-point FFT, keeps the
three strongest correlation peaks of each tile as candidate vectors, scores up
to eight candidates for every missing pixel by a five-pixel match error, and
builds the pixel with a vertical-temporal filter. It is one flat macro on IHP
SG13G2 at 115 MHz with eight 512x64 SRAMs, written in SystemVerilog.

![Placed layout, two lanes (run P3-2)](doc/images/mcdi_placed.png)

The picture shows the placed block of run P3-2 (`make picture`): the SRAMs in
facing pairs against the west and east edges, the through-bus stages in the
centre band next to their pins, and the logic in the middle column.

## Status

The block is **not signed off**. The RTL, bench, constraints and flow run
through detailed placement, and CI holds the bench, coverage, mutants,
equivalence, the floorplan and the constraints of both modes to their limits.
The clock tree, routing, GDS and the whole sign-off run are not done yet. The
planned size of 32,500 placed cells was corrected to about 71,400 at the first
synthesis (Holbrook-MCDI Specification, section 11.1). RTL freeze has not been
declared.

The table gives the specification's targets against the latest measured
figures, with the run and commit that produced each. Run records are in
`runs/`.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, slow corner with OCV | 8.695 ns, setup slack >= 0 | +0.618 ns placed, ideal clocks | P3-2, 5af51f3 | open: no tree, no parasitics |
| Hold, fast corner | >= 0 | not measured | | open |
| Ring clock | 20 ns | +8.9 ns placed, ideal clocks | P2, 3a47fe9 | open: no tree |
| Tracker loop, flat timing at the slow corner | positive slack, no exception | +1.406 ns placed (four lanes) | P1, dd49c44 | open: routed figure needed |
| Through-bus latency | exactly 2 cycles, pin to pin | 2 cycles on every beat, RTL bench | F1, cd6e10c | RTL closed; netlist check open |
| Through-bus segments | each within the core period | +3.55 / +4.34 / +2.99 ns placed | P1, dd49c44 | open: routed figure needed |
| 525-line field | within 1,920,000 cycles | 1,336,360 cycles at two lanes | P3, this commit | closed on RTL |
| Placed cells | 32,500 planned | 71,351 at two lanes | P3-2, 5af51f3 | planned size corrected |
| Utilization at the floorplan | 53% | 53.05% | P1, dd49c44 | closed |
| Outline | 1.4:1, long side west to east | 2508.48 x 1791.72 um die | P3-2, 5af51f3 | fixed at RTL freeze |
| Signal layers | Metal1 to Metal5, TopMetal2 empty | Metal2 to Metal5 pins, grid on Metal1, Metal5, TopMetal1 | P3, floorplan check | closed for placement |
| Static IR drop | within 3% per rail | not measured | | open |
| Coverage | 90% lines and branches | 99.53% lines, 98.83% branches | F1, cd6e10c | closed |
| Mutants | 26 of 30, 14 of 20 control | 25 of 30 at two lanes (27 of 30 at four) | F1, 794cf20 | open: listed in signoff/pending |
| Sign-off | SIGNOFF PASS | not run in full | | open |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing the
packages it needs. It runs:

- `signoff run signoff/mcdi.toml --only lock,design,bench,coverage,mutants`
  (the bench's eleven runs on the RTL, coverage and mutants);
- the flow through synthesis, floorplan, global placement, scan stitching and
  detailed placement, which stops on an unconstrained endpoint, a constraint
  that matches nothing, an illegal macro or an unconnected supply;
- the equivalence check of the stitched netlist against the RTL;
- the floorplan and scan check (`scripts/check_floorplan.tcl`) and its two bad
  inputs, which it must catch;
- `signoff run --early` on the placed DEF, in both modes.

`make flow` builds through placement and the picture. Each stage is redone
only when the content of its inputs changes. Build outputs go to `build/`.

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off (only SIGNOFF PASS is signed off), OpenROAD for pictures
and checks, Verilator, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`. Synthesis, placement, simulation and equivalence run on the
team's tools, whose commands and versions are in `tools/` (see
`tools/README.rst`).

## Contents

| Path | Content |
|---|---|
| `doc/` | specification (`plan.rst`), port and register interface, design review table |
| `rtl/` | RTL, one module per file; top module `mcdi` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, grid, scan, placement and report scripts, settings by stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and run records |
| `tools/` | tool commands, synthesis script, versions |
