# Holbrook-MCDI

Holbrook-MCDI is the phase-correlation motion-compensated deinterlacer of the
525/625 standards converter. It measures motion between the previous and next
fields on 32x32 tiles of decimated luma with a 1,024-point FFT, keeps the
three strongest correlation peaks of each tile as candidate vectors, scores up
to eight candidates for every missing pixel by a five-pixel match error, and
builds the pixel with a vertical-temporal filter. It is one flat macro on IHP
SG13G2 at 115 MHz with eight 512x64 SRAMs, written in SystemVerilog.

![Routed layout of release 1.2.1 (run R8)](doc/images/mcdi_routed.png)

The picture shows the routed block of release 1.2.1, the layout of run R8
(`make metal-final`): the SRAMs in facing pairs against the west and east
edges, the through-bus in the centre band between its pins, and the logic in
the middle column. The spare islands of release 1.2 are marked in
`doc/images/mcdi_eco_spares.png`, and the metal-only edit of release 1.2.1 in
`doc/images/mcdi_metal_edit.png`.

## Status

Release 1.2.1 is a metal-only ECO on the routed database of release 1.2
(Holbrook-MCDI Specification, section 13). CONTROL.ENABLE now resets to 0 at
every core reset, so no field starts until software has written WIDTH,
LINES and then ENABLE (Holbrook-MCDI Port and Register Interface, sections
6.6 and 9), and REVISION reads 0x0121. The edit changes four masks, Via1,
Metal2, Via2 and Metal3: the ENABLE flip-flop now holds ENABLE instead of its
complement, a spare inverter of island 7 inverts its next state, the loads
of the complement move to the inverter that the flip-flop already drives
(keeping their Metal4 wire), and REVISION bit 0 moves to its spare tiehi.
Every cell, fill included, keeps its master, place and orientation, and
the base layers, Metal1 and Via3 to TopMetal2 are unchanged as drawn. The RTL and testbench changes are patches
in `eco/metal/` on top of release 1.2's, and the edit is a scripted stage
on release 1.2's final database (`flow/eco_metal.tcl`) with a sign-off
configuration of its own (`signoff/mcdi_metal.toml`, frozen table with
`base_layers` and the unchanged metal and via layers). The plan was reviewed
before the release run (design review findings 46 to 56).

Release 1.2.1 is not signed off at the release bars: its sign-off ends
**SIGNOFF OPEN**, with every check passed but two goals, `cells_added` and
`cells_removed` (each 1, goal 0), listed in `signoff/pending` with a reason
of the tool's. Sign-off counts a cell by its connections, so the spare tie
that takes REVISION bit 0 counts as added and the tie it replaces as
removed; the frozen table's placement and base_layers items show no cell
added, removed or moved, and the stage compares every cell. Releases 1.1
and 1.2 rebuild byte for byte from the same checkout and give **SIGNOFF
PASS** at the release bars (run R8).

The table gives the specification's targets against the measured figures of
release 1.2.1, with the run and commit that produced each. Run records are
in `runs/`.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, slow corner, 5% OCV | 8.695 ns, setup slack >= 0 | +0.642 ns (func), +3.276 ns (shift), extracted | R8, 3ce80d6 | closed |
| Hold, fast corner | >= 0 | +0.086 ns (func and shift) | R8, 3ce80d6 | closed |
| Ring clock | 20 ns | passed in the slack check | R8, 3ce80d6 | closed |
| Tracker loop, flat timing at the slow corner | positive slack, no exception | +1.191 ns (`make tracker-loop` on the 1.2.1 database) | R8, 3ce80d6 | closed |
| Through-bus latency | exactly 2 cycles, pin to pin | 2 cycles on every beat, RTL bench and the 1.2.1 netlist | R8, 3ce80d6 | closed |
| 525-line field | within 1,920,000 cycles | 1,337,513 cycles at two lanes; 1,267,195 at four, 1,236,213 at eight | R8 | closed |
| Pixel rate at four lanes | two cycles a pixel | 1.999 in the motion runs; 2.15 to 2.18 in the unit testbench's worst case (`make assigner-load`) | R8, L2 | open in the worst case |
| Metal-only edit (release 1.2.1) | no cell added, removed, moved or resized; only the plan's metal and via layers change; nets rerouted at most 9 | 0 moved, 0 resized; placement and base_layers 0 changes; Via3 to TopMetal2 0 changes; streams differ in Via1, Metal2, Via2 and Metal3 only (`make metal-masks`); 7 nets rerouted; sign-off's `cells_added` and `cells_removed` 1 and 1 (count by connections) | R8, 3ce80d6 | open (2 goals, `signoff/pending`) |
| Cell area | at most 1,000,000 um2 with the spares | 956,706 um2 without fill, unchanged | R8, 3ce80d6 | closed |
| Cells of the function | at most 50,000 without fill | 49,628, and 851 spare cells apart (2 taken, 1 given; `make metal-cell-count`) | R8, 3ce80d6 | closed |
| Power on the workload, typical corner | at most 47.40 mW | 47.29 mW, estimate (clock tree 11.54, registers 17.60, logic 6.49, SRAMs 11.67) | R8, 3ce80d6 | closed |
| Utilization at the floorplan | 53% | 52.95%; 55.39% routed with the spares | R8, 3ce80d6 | closed |
| Outline | 1.4:1, long side west to east, fixed at RTL freeze | 2344.32 x 1674.54 um die (1.4000), 3,925,658 um2, unchanged | R8, 3ce80d6 | closed |
| Signal layers | Metal1 to Metal5, TopMetal2 empty | routing check passed with top layer Metal5 | R8, 3ce80d6 | closed |
| Static IR drop | within 3% per rail | 0.084% (1.01 mV), estimate at the typical corner, feed points every 150 um | R8, 3ce80d6 | closed |
| DRC and LVS | no marker, no mismatch | 0 markers of the 590 main rules, LVS matched; 0 markers of all 862 rules with the extra ones on the 1.2.1 GDS (`make metal-drc-full`) | R8, 3ce80d6 | closed |
| Coverage | 90% lines and branches | 99.69% lines, 98.96% branches (1.2.1 RTL) | R8, 3ce80d6 | closed |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 15 of 20 (1.2.1 RTL); `make metal-mutants` 7 of 7 caught | R8, 3ce80d6 | closed, survivors listed in F5 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS on release 1.1 (30 checks) and 1.2 (31 checks); SIGNOFF OPEN on 1.2.1 (29 checks passed, 2 goals open) | R8, 3ce80d6 | open |

## Releases

Each release is a commit of main, listed in the table below with the run
that rebuilt it from a clean checkout and signed it off.

| Version | REVISION | Commit | Release run |
|---|---|---|---|
| 1.0 | unmapped | 4b49094 | R4: `make signoff` (SIGNOFF PASS, 30 checks at the release bars, every project check passed) and `make handoff` |
| 1.0.1 | unmapped | eb089ab | R5: `make signoff` (SIGNOFF PASS, 30 checks at the release bars, every project check passed), `make lanes`, `make handoff`, `make drc-full` |
| 1.1 | unmapped | 5b3b94a | R6: `make signoff` (SIGNOFF PASS, 30 checks at the release bars, every project check passed), `make lanes`, `make handoff`, `make unit-size`, `make drc-full` |
| 1.2 | 0x0120 | d3b7194 | R7: `make signoff` (release 1.1 rebuilt byte for byte and SIGNOFF PASS; the ECO SIGNOFF PASS, 31 checks with the frozen comparison; every project check passed on both), `make lanes`, `make eco-lanes`, `make unit-size`, `make eco-handoff`, `make eco-handoff-test`, whole DRC deck on the ECO's GDS |
| 1.2.1 | 0x0121 | 3ce80d6 | R8: `make signoff` (releases 1.1 and 1.2 rebuilt byte for byte, each SIGNOFF PASS; the metal-only ECO SIGNOFF OPEN, 29 checks passed and 2 goals open; every project check passed on all three), `make lanes`, `make eco-lanes`, `make metal-lanes`, `make metal-mutants`, `make metal-handoff`, `make metal-handoff-test`, whole DRC deck on the 1.2.1 GDS. Not signed off at the release bars; it is what ships. |

Open or weak:

- With the spares in the base flow (run R9), the cells of the function are
  50,097, over the project's 50,000 (`signoff/pending`): the clock tree's
  latency rose from 1.62 to 2.40 ns at the slow corner, and the tree and
  repair added about 1,270 cells. Probes with the revision pairs alone and
  with islands that hold no flip-flop did not settle whether the islands
  cause it or the tree builder varies this much with placement.

- Release 1.2.1 is not signed off at the release bars: sign-off counts
  cells by their connections, so its `cells_added` and `cells_removed` read
  1 and 1 against goals of 0 (`signoff/pending`, reasons of the tool's);
  the frozen table's placement and base_layers items and the stage's own
  comparison show no cell added, removed or moved (run R8).
- A core reset that falls between the reads of step 4 of the start-up
  sequence and the core performing step 5 can start one field with the
  reset geometry; software sees it only at step 6 and treats the field as
  framed wrongly (Interface 6.6, design review finding 46). In the bench
  that field is shown by its start, its abort and the registers read after
  it, not by a model comparison.
- The 1.2.1 bench places each core reset of the start-up sequence at one
  timing, at seed 1; it bounds the first field's start between the issue
  and the response of the ENABLE write, from the design's own `tile_ready`;
  a refused WIDTH value that landed in CONTROL would not show, since ENABLE
  is 1 there; and its mutant of a refused write that lands does so as the
  request falls, after the response took the old value. The twelve runs
  take 56 s in all, over the 40 s at which sign-off notes that gate-level
  simulation and mutants slow down.
- The planned size of 32,500 placed cells was wrong (section 11.1 of the
  specification); release 1.2.1 has 49,628 cells without fill and spares
  (release 1.1: 49,559), section 2 gives each unit of release 1.1.
- The frozen table cannot keep Metal1, because the DEF counts the Metal1
  pad of each new or removed Via1; the drawn Metal1 is unchanged, which the
  project's own comparison of the two streams shows (`make metal-masks`).
- The changed logic of release 1.2 was found by random simulation and by
  reach from the new named cells; a change that neither shows is caught
  only by the sign-off command's equivalence check (finding 30). The edit of
  release 1.2.1 is given pin by pin, and equivalence is its proof.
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
  caught by the unit testbench;
- `make equiv-release`: the head's RTL against release 1.2.1's, register by
  register, with the expected differences of
  `tests/cases/equiv_release/expected.tsv`, and `make equiv-release-test`:
  eight cases of it, four of which must fail naming their register, clock
  gate, port or list row (below);
- for release 1.2, `make eco-patch-check`, `make eco-patch-test`, `make
  signoff-eco-function` and `make eco-lanes` (below);
- for release 1.2.1, `make metal-patch-check` (its patches apply at fuzz 0
  after release 1.2's and each changes a file), `make metal-patch-test`
  (three bad patches refused), `make signoff-metal-function` (lock, design
  and the 1.2.1 bench's twelve runs on the 1.2.1 RTL), `make metal-lanes`
  (every run at two, four and eight lanes) and `make metal-mutants` (seven
  mutants of the 1.2.1 RTL, each caught by its run with its message).

`make flow` builds through routing, the repair round, the final database,
its GDS and the pictures. `make signoff` runs the whole sign-off command at
the release bars on the final database and then the project's own checks
(`make checks`: tracker loop, four-state reset simulation, clock insertion
and skew, through-bus latency, scan shift on the final netlist, the cell
count against 50,000, and `make check-pins`: the outline and every pin shape
of the hand-off abstract and of the final DEF equal to release 1.2.1's, whose
table `tests/cases/pins/release_1.2.1.tsv` came from run R8's abstract
through `flow/handoff/pin_table.py`).
`make check-pins-test` shows that comparison failing on a pin moved by one
track, a pin removed, a pin on another layer, a taller outline, a missing or
truncated abstract and a moved DEF pin, and passing on an unchanged copy.
From release 1.3 `make flow` also places the spare islands and the
revision spare ties after scan stitching (`flow/spares.tcl`, centres from
`flow/spare_centres.py`), with every spare pin connected, and measures the
placed islands against their reach (Holbrook-MCDI Specification, sections
12.4 and 12.5). `make trial-edit` moves REVISION bit 4 to its spare tie in
metal alone on a copy of the final DEF in `build/trial/`, and `make
signoff-trial` signs that trial off on `signoff/mcdi_trial.toml` with the
frozen table and goals of no cell added, removed, moved or resized
(section 12.9, run R9).
`make signoff-record` writes the figures of the three configurations to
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
islands (`flow/eco_spares.py` of that commit), runs the ECO stage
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

Release 1.2.1 is a metal-only ECO on release 1.2's database (Holbrook-MCDI
Specification, section 13). `make signoff` ends with `signoff-metal`: `make
metal-final` applies the patches of `eco/metal/` after release 1.2's,
holds `build/eco` to run R7's checksums (`make check-eco-base`), runs the
metal-only stage (`flow/eco_metal.tcl`, the edit of
`flow/settings/metal.tcl`) on `build/eco/final.odb` and the frozen flow's
final stage, stream and pictures in `build/metal`; `make metal-synth`
synthesizes the 1.2.1 RTL for equivalence; then `make metal-checks` (the
project's checks on the 1.2.1 database, netlist and RTL, `make
metal-cell-count`, `make metal-paths` for the slacks of every edited net
before and after, `make metal-edit-test`, three bad edits that must stop the
stage, and `make metal-masks`, every drawn layer of the 1.2 and 1.2.1
streams compared over the whole die, of which only Via1, Metal2, Via2 and
Metal3 may differ) and the sign-off command on `signoff/mcdi_metal.toml`.
`make metal-masks-test` shows that comparison failing on releases 1.1 and
1.2. `make
metal-handoff`, `make metal-handoff-test`, `make metal-drc-full` and `make
metal-picture` are its counterparts of the block's targets; the views of
release 1.2.1, which is what ships, come from `make metal-handoff` into
`build/metal/handoff/`.

Release 1.3 keeps the function of release 1.2.1 at every port in every
cycle, REVISION aside. `make equiv-release` rebuilds release 1.2.1's RTL
from commit 3ce80d6 (its `rtl/` and `eco/`, both patches at fuzz 0), gives
that copy the head's REVISION_VALUE and compares the head's RTL with it
register by register, registers paired by name. Every output port and SRAM
pin must be equal, and every register or clock gate whose next state
changes, or that only one release has, must match a row of
`tests/cases/equiv_release/expected.tsv` with the reason that no output
changes. Rows that match nothing fail too. `RELEASE_CANDIDATE` names another
folder of RTL and `RELEASE_RUN` its build folder. The target stops with a
message when commit 3ce80d6 is not in the clone (a shallow clone must fetch
its history). `make equiv-release-test` runs the cases of
`tests/cases/equiv_release/cases.tsv`: the head, a stale list row, an
enable on a through-bus register, an output port change, and SRAM read
registers loaded or clocked only after a read, each without and with its
list. The method and its limits are in `tools/README.rst`, section 5.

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
| `eco/` | patches of release 1.2 to the RTL and the testbench, and those of release 1.2.1 in `eco/metal/`, the ECOs' make rules, the checksums of releases 1.1 and 1.2 |
| `designs/` | descriptions of the patched designs and benches of releases 1.2 and 1.2.1 |
| `tb/` | self-checking top-level testbench |
| `tests/` | test cases the project writes (`tests/cases/`), and the unit testbenches of the normalizer and the vector assigner |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO, GDS and hand-off scripts, settings by stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of the block and of the two ECOs, the frozen table's exceptions, feed points, locked limits and the pending list |
| `runs/` | run table, run records and the recorded sign-off figures |
| `tools/` | tool commands, synthesis script, versions |
