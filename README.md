# Holbrook-MCDI

Holbrook-MCDI is the phase-correlation motion-compensated deinterlacer of the
525/625 standards converter. It measures motion between the previous and next
fields on 32x32 tiles of decimated luma with a 1,024-point FFT, keeps the
three strongest correlation peaks of each tile as candidate vectors, scores up
to eight candidates for every missing pixel by a five-pixel match error, and
builds the pixel with a vertical-temporal filter. It is one flat macro on IHP
SG13G2 at 115 MHz with eight 512x64 SRAMs, written in SystemVerilog.

![Routed layout of release 1.1 (runs S1 and R6)](doc/images/mcdi_routed.png)

The picture shows the routed block of release 1.1, the layout of runs S1 and R6
(`make routed-picture`): the SRAMs in facing pairs against the west and east
edges, the through-bus in the centre band between its pins, and the logic in
the middle column.

## Status

Release 1.1 takes back area at the same function, interface, clocks and
pixel rate: the candidate windows at two lanes prime themselves at a tile
boundary instead of holding a shadow copy, the normalizer forms the cross
power from squares and products of its input words, the peak vector table
lives in free words of an SRAM, and layout shares the SRAM tie cells, clocks
the SRAMs from the root of the tree and builds the test control trees by
position (Holbrook-MCDI Specification, sections 2, 3.4, 3.5 and 9). Each
change of the architecture was reviewed first (design review findings 16 to
29).

Release 1.1 is signed off. Its RTL freeze is declared on the RTL of commit
a2a954b, and the outline derived then (2344.32 x 1674.54 um) is entered as
fixed figures in the floorplan settings and held by a die-area goal in the
block's sign-off configuration. On a clean checkout of the release commit
5b3b94a with an empty `build/`, the whole sign-off command gave **SIGNOFF
PASS** at the release bars (`--release`, 30 checks) on the final database
after the repair round, and the project's own checks, `make lanes`, `make
handoff`, `make handoff-test`, `make unit-size` and `make drc-full` passed
(run R6). Nothing stands in the pending list.

The table gives the specification's targets against the measured figures,
with the run and commit that produced each. Run records are in `runs/`.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, slow corner, 5% OCV | 8.695 ns, setup slack >= 0 | +0.642 ns (func), +3.123 ns (shift), extracted | R6, 5b3b94a | closed |
| Hold, fast corner | >= 0 | +0.086 ns (func and shift) | R6, 5b3b94a | closed |
| Ring clock | 20 ns | passed in the slack check | R6, 5b3b94a | closed |
| Tracker loop, flat timing at the slow corner | positive slack, no exception | +1.191 ns (`make tracker-loop`) | R6, 5b3b94a | closed |
| Through-bus latency | exactly 2 cycles, pin to pin | 2 cycles on every beat, RTL bench and final netlist (`make xbus-latency`) | R6, 5b3b94a | closed |
| 525-line field | within 1,920,000 cycles | 1,337,513 cycles at two lanes; 1,267,195 at four, 1,236,213 at eight | R6 (two lanes), L2 | closed |
| Pixel rate at four lanes | two cycles a pixel | 1.999 in the motion runs; 2.15 to 2.18 in the unit testbench's worst case (`make assigner-load`) | L2, dbbdef1 | open in the worst case |
| Cell area (release 1.1) | at most 1,000,000 um2 | 945,406 um2 without fill (1,176,014 in 1.0.1) | R6, 5b3b94a | closed |
| Cells (release 1.1) | at most 50,000 without fill | 49,559 (`make cell-count`; 61,092 in 1.0.1) | R6, 5b3b94a | closed |
| Power on the workload, typical corner | at most 52.09 mW (release 1.1) | 47.30 mW, estimate (clock tree 11.53, registers 17.60, logic 6.49, SRAMs 11.67; 52.09 in 1.0.1) | R6, 5b3b94a | closed |
| Utilization at the floorplan | 53% | 52.95%; 55.10% routed | R6, 5b3b94a | closed |
| Outline | 1.4:1, long side west to east, fixed at RTL freeze | 2344.32 x 1674.54 um die (1.4000), 3,925,658 um2 | R6, 5b3b94a | closed |
| Signal layers | Metal1 to Metal5, TopMetal2 empty | routing check passed with top layer Metal5 | R6, 5b3b94a | closed |
| Static IR drop | within 3% per rail | 0.084% (1.01 mV), estimate at the typical corner, feed points every 150 um | R6, 5b3b94a | closed |
| DRC and LVS | no marker, no mismatch | 0 markers of the 590 main rules, LVS matched; 0 markers of all 862 rules with the extra ones (`make drc-full`) | R6, 5b3b94a | closed |
| Coverage | 90% lines and branches | 99.69% lines, 98.96% branches | R6, 5b3b94a | closed |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 15 of 20 | R6, 5b3b94a | closed, survivors listed in F5 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (30 checks, release bars), project checks passed | R6, 5b3b94a | closed |

## Releases

Each release is a commit of main, listed in the table below with the run
that rebuilt it from a clean checkout and signed it off.

| Version | Commit | Release run |
|---|---|---|
| 1.0 | 4b49094 | R4: `make signoff` (SIGNOFF PASS, 30 checks at the release bars, every project check passed) and `make handoff` |
| 1.0.1 | eb089ab | R5: `make signoff` (SIGNOFF PASS, 30 checks at the release bars, every project check passed), `make lanes`, `make handoff`, `make drc-full` |
| 1.1 | 5b3b94a | R6: `make signoff` (SIGNOFF PASS, 30 checks at the release bars, every project check passed), `make lanes`, `make handoff`, `make unit-size`, `make drc-full` |

Open or weak:

- The planned size of 32,500 placed cells was wrong (section 11.1 of the
  specification); release 1.1 has 49,559 cells without fill, section 2
  gives each unit.
- At four lanes a pixel takes two cycles in the motion runs, but 2.15 to 2.18
  cycles in the worst case of the vector assigner's unit testbench (eight
  distinct candidates on one word phase, seven new at every boundary), the
  cost of read bursts at tile boundaries and line ends in the preloaded
  windows, as release 1.0.1 had it. Two lanes are released (run L2).
- The top-level luma-load case cannot load the reads to the worst case,
  because the testbench draws two moving regions at most; its checker fails
  on it (`make luma-load-check`, outside CI). The unit testbench reaches it.
- The block is delivered without fill, and the kit's density rules are left
  to the chip (integration notes, section 8).
- Power and IR drop are estimates at the typical corner, with the SRAMs from
  their Liberty model.
- Equivalence holds `test_mode` at 0; the test paths rest on the scan shift
  simulation. The RTL of 1.0.1 and 1.1 differ in registers, so equivalence
  between the releases does not apply; the locked testbench, `make lanes`
  and the unit testbenches carry the function.
- Mutants that survive are listed with their answers in run record F5. Two
  survivors of the window read path are caught only by the assigner's unit
  testbench (`make mutant-assigner`), two reset values are shown harmless by
  reasoning only, and the interpolation clock linger survivor stays
  undecided (run record F4; `make mutant-equiv-test` fails on its deeper bad
  input).
- The vector table's rule that no read goes out while its own write is
  pending (design review finding 26) is reached by no bench run.
- The SRAM tie nets run up to 121 um along an SRAM edge, and sign-off has no
  noise check.
- The timing models leave out the reset pins' bound, so the chip constrains
  both resets as asynchronous inputs (integration notes, section 5).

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
  and the pixel rate of each;
- `make normalizer-bench`: the normalizer alone against the reference model,
  bin by bin;
- `make lanes-luma-load` and `make luma-load-checks`: the motion run with the
  luma-load fields at two, four and eight lanes, and the load checker's own
  tests;
- `make assigner-load` and `make assigner-load-test`: the vector assigner's
  unit testbench at the worst luma-read load and on milder cases at two, four
  and eight lanes, and a wrong expected winner that it must report;
- `make mutant-assigner`: two mutant survivors of the window read path, each
  caught by the unit testbench.

`make flow` builds through routing, the repair round, the final database,
its GDS and the pictures. `make signoff` runs the whole sign-off command at
the release bars on the final database and then the project's own checks
(`make checks`: tracker loop, four-state reset simulation, clock insertion
and skew, through-bus latency, scan shift on the final netlist, and the cell
count against 50,000).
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
| `tests/` | test cases the project writes (`tests/cases/`), and the unit testbenches of the normalizer and the vector assigner |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO, GDS and hand-off scripts, settings by stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, feed points, locked limits and the pending list |
| `runs/` | run table, run records and the recorded sign-off figures |
| `tools/` | tool commands, synthesis script, versions |
