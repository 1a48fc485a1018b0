# Holbrook-MCDI

Holbrook-MCDI is the phase-correlation motion-compensated deinterlacer of the
525/625 standards converter. It measures motion between the previous and next
fields on 32x32 tiles of decimated luma with a 1,024-point FFT, keeps the
three strongest correlation peaks of each tile as candidate vectors, scores up
to eight candidates for every missing pixel by a five-pixel match error, and
builds the pixel with a vertical-temporal filter. It is one flat macro on IHP
SG13G2 at 115 MHz with eight 512x64 SRAMs, written in SystemVerilog.

![Routed layout of release 1.2 (run R7)](doc/images/mcdi_routed.png)

The picture shows the routed block of release 1.2, the layout of run R7
(`make eco-final`): the SRAMs in facing pairs against the west and east
edges, the through-bus in the centre band between its pins, and the logic in
the middle column. The spare islands are marked in
`doc/images/mcdi_eco_spares.png`.

## Status

Release 1.2 is a functional ECO on the routed database of release 1.1
(Holbrook-MCDI Specification, section 12). It adds the read-only REVISION
register at 0x11, which reads 0x0120 (Holbrook-MCDI Port and Register
Interface, section 9), each of its bits on a tie cell of its own with a tie
of the other value against it, and 38 islands of spare cells (852 cells,
10,596 um2, 1.1% of the cell area) within reach of the register file, the
scheduler, the stream ports, the ring node, the filter and the assigner's
control, for later metal-only fixes. The frozen RTL, testbench and flow are
unchanged, so make still rebuilds release 1.1 byte for byte in
`build/mcdi`; the RTL and testbench changes are patches in `eco/`, which
make applies to copies, and the ECO is a scripted stage on release 1.1's
final database with a sign-off configuration of its own
(`signoff/mcdi_eco.toml`, with a frozen table). The plan was reviewed before
the release run (design review findings 30 to 45).

Release 1.2 is signed off. On a clean checkout of the release commit d3b7194
with an empty `build/`, `make signoff` rebuilt release 1.1 and gave **SIGNOFF
PASS** at the release bars on it (30 checks, final DEF and netlist equal to
run R6's), then built the ECO and gave **SIGNOFF PASS** at the release bars
on the ECO configuration (31 checks, the frozen comparison with release 1.1
included: no start cell moved or resized, 194 cells of the old read logic
removed, 1,022 cells added, 1,121 nets rerouted). The project's own checks
passed on both, and `make lanes`, `make eco-lanes`, `make unit-size`, `make
eco-handoff`, `make eco-handoff-test` and the whole DRC deck on the ECO's
GDS followed (run R7). Nothing stands in the pending list.

The table gives the specification's targets against the measured figures of
release 1.2, with the run and commit that produced each. Run records are in
`runs/`.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, slow corner, 5% OCV | 8.695 ns, setup slack >= 0 | +0.642 ns (func), +3.258 ns (shift), extracted | R7, d3b7194 | closed |
| Hold, fast corner | >= 0 | +0.086 ns (func and shift) | R7, d3b7194 | closed |
| Ring clock | 20 ns | passed in the slack check | R7, d3b7194 | closed |
| Tracker loop, flat timing at the slow corner | positive slack, no exception | +1.191 ns (`make tracker-loop` on the ECO's database) | R7, d3b7194 | closed |
| Through-bus latency | exactly 2 cycles, pin to pin | 2 cycles on every beat, RTL bench and the ECO's netlist | R7, d3b7194 | closed |
| 525-line field | within 1,920,000 cycles | 1,337,513 cycles at two lanes; 1,267,195 at four, 1,236,213 at eight (patched RTL) | R7 | closed |
| Pixel rate at four lanes | two cycles a pixel | 1.999 in the motion runs; 2.15 to 2.18 in the unit testbench's worst case (`make assigner-load`) | R7, L2 | open in the worst case |
| ECO size (release 1.2) | cells added at most 1,150, nets rerouted at most 1,330, no start cell moved or resized | 1,022 added, 1,121 rerouted, 0 moved, 0 resized, 194 removed (named) | R7, d3b7194 | closed |
| Cell area (release 1.2) | at most 1,000,000 um2 with the spares | 956,706 um2 without fill | R7, d3b7194 | closed |
| Cells of the function | at most 50,000 without fill | 49,627, and 852 spare cells apart (`make eco-cell-count`) | R7, d3b7194 | closed |
| Power on the workload, typical corner | at most 47.40 mW (release 1.2) | 47.31 mW, estimate (clock tree 11.54, registers 17.60, logic 6.50, SRAMs 11.67) | R7, d3b7194 | closed |
| Utilization at the floorplan | 53% | 52.95%; 55.39% routed with the spares | R7, d3b7194 | closed |
| Outline | 1.4:1, long side west to east, fixed at RTL freeze | 2344.32 x 1674.54 um die (1.4000), 3,925,658 um2, unchanged by the ECO | R7, d3b7194 | closed |
| Signal layers | Metal1 to Metal5, TopMetal2 empty | routing check passed with top layer Metal5 | R7, d3b7194 | closed |
| Static IR drop | within 3% per rail | 0.084% (1.01 mV), estimate at the typical corner, feed points every 150 um | R7, d3b7194 | closed |
| DRC and LVS | no marker, no mismatch | 0 markers of the 590 main rules, LVS matched; 0 markers of all 862 rules with the extra ones on the ECO's GDS (`make eco-drc-full`) | R7, d3b7194 | closed |
| Coverage | 90% lines and branches | 99.69% lines, 98.96% branches (patched RTL) | R7, d3b7194 | closed |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 15 of 20 (patched RTL) | R7, d3b7194 | closed, survivors listed in F5 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS on release 1.1 (30 checks) and on the ECO (31 checks), project checks passed | R7, d3b7194 | closed |

## Releases

Each release is a commit of main, listed in the table below with the run
that rebuilt it from a clean checkout and signed it off.

| Version | Commit | Release run |
|---|---|---|
| 1.0 | 4b49094 | R4: `make signoff` (SIGNOFF PASS, 30 checks at the release bars, every project check passed) and `make handoff` |
| 1.0.1 | eb089ab | R5: `make signoff` (SIGNOFF PASS, 30 checks at the release bars, every project check passed), `make lanes`, `make handoff`, `make drc-full` |
| 1.1 | 5b3b94a | R6: `make signoff` (SIGNOFF PASS, 30 checks at the release bars, every project check passed), `make lanes`, `make handoff`, `make unit-size`, `make drc-full` |
| 1.2 | d3b7194 | R7: `make signoff` (release 1.1 rebuilt byte for byte and SIGNOFF PASS; the ECO SIGNOFF PASS, 31 checks with the frozen comparison; every project check passed on both), `make lanes`, `make eco-lanes`, `make unit-size`, `make eco-handoff`, `make eco-handoff-test`, whole DRC deck on the ECO's GDS |

Open or weak:

- The planned size of 32,500 placed cells was wrong (section 11.1 of the
  specification); release 1.2 has 49,627 cells without fill and spares
  (release 1.1: 49,559), section 2 gives each unit of release 1.1.
- REVISION is read only in the `ring_sweep` run of the patched testbench,
  not in the reset runs, since the ECO's bench patch may change only the
  0x11 and 0x12 checks (design review finding 38). The moved 0x12 check and
  the read-back after the refused write to 0x11 were not seen to fail on a
  bad input, and a write decode that aliased 0x11 onto another register
  would pass the bench (finding 43).
- No metal-only edit of a spare or of a revision bit has been tried. The
  revision edit may also have to move another net's Metal2 over the spare
  tie's pin (finding 40).
- The changed logic is found by random simulation of the two synthesized
  netlists and by reach from the new named cells; a change that neither
  shows is caught only by the sign-off command's equivalence check on the
  ECO (finding 30).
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
`make signoff-record` writes the figures of both configurations to
`runs/signoff.csv` in runs of their own. `make drc-full` runs the `drc` check with the kit's extra rules,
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

Release 1.2 is an ECO on release 1.1's database (Holbrook-MCDI
Specification, section 12).
`make signoff` runs `signoff-base` (release 1.1 in `build/mcdi`, its
sign-off, `make checks` and `make check-base`, which holds the final DEF and
netlist to run R6's checksums) and then `signoff-eco`: `make eco-final`
applies the patches of `eco/` to copies of `rtl/` and `tb/`, synthesizes the
patched RTL, finds the changed logic (`flow/eco_logic.py`) and the spare
islands (`flow/eco_spares.py`), runs the ECO stage
(`flow/eco_functional.tcl`) on `build/mcdi/final.odb` and the frozen flow's
tail in `build/eco`; then `make check-eco-frozen`, the sign-off command on
`signoff/mcdi_eco.toml` and `make eco-checks` (the project's checks on the
ECO's database, netlist and patched RTL, with the chains at their 1.1
lengths). `make eco-lanes`, `make eco-handoff`, `make eco-handoff-test` and
`make eco-drc-full` are the ECO's counterparts of the block's targets; the
views of release 1.2, which is what ships, come from `make eco-handoff` into
`build/eco/handoff/`. `make eco-frozen` rewrites the frozen table's
exceptions from the stage's lists. CI also runs `make eco-patch-check`
(every patch applies at fuzz 0 and changes a file), `make eco-patch-test`
(four bad patches refused), `make signoff-eco-function` (lock, design and the
patched bench's twelve runs on the patched RTL) and `make eco-lanes`.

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
| `rtl/` | RTL of release 1.1, one module per file; top module `mcdi` |
| `eco/` | patches of release 1.2 to the RTL and the testbench, the ECO's make rules, release 1.1's checksums |
| `designs/` | description of the patched design and bench |
| `tb/` | self-checking top-level testbench |
| `tests/` | test cases the project writes (`tests/cases/`), and the unit testbenches of the normalizer and the vector assigner |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO, GDS and hand-off scripts, settings by stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of the block and of the ECO, the frozen table's exceptions, feed points, locked limits and the pending list |
| `runs/` | run table, run records and the recorded sign-off figures |
| `tools/` | tool commands, synthesis script, versions |
