# Holbrook-MCDI

Holbrook-MCDI is the phase-correlation motion-compensated deinterlacer of the
525/625 standards converter. It measures motion between the previous and next
fields on 32x32 tiles of decimated luma with a 1,024-point FFT, keeps the
three strongest correlation peaks of each tile as candidate vectors, scores up
to eight candidates for every missing pixel by a five-pixel match error, and
builds the pixel with a vertical-temporal filter. It is one flat macro on IHP
SG13G2 with eight 512x64 SRAMs, written in SystemVerilog. Release 1.5 runs
at 130 MHz and drops into a 115 MHz socket unchanged.

![Routed layout of release 1.5](doc/images/mcdi_routed.png)

The picture shows the routed block of release 1.5 (run R13, the same layout as R14): the SRAMs in
facing pairs against the west and east edges, the through-bus in the centre
band between its pins, and the logic in the middle column.

## Status

Release 1.5 is commit 8a68c41 and is signed off. Run R14 rebuilt it from
a clean checkout: `make signoff` gave **SIGNOFF PASS** at the release bars
(30 checks) with every project check passed and `signoff/pending` empty,
the layout files came out byte for byte those of run R13 (commit a0816c4),
and `make handoff` and `make handoff-test` passed. `.ci/run` passed on a
clean clone of the same commit (1,089 s). R13 had found the same verdict
and no marker in the whole DRC deck (`make drc-full`), but its hand-off
failed the model check on one port. Run H1 traced that to how the layout
tool times a gate whose two inputs carry one signal, and the model sessions
now time each input alone, as sign-off does.

Release 1.5 is a new layout of release 1.4.1 with REVISION 0x0150. The flow
places every clock gate on its registers before the tree is built, and the
hold repair pads only the ends that miss its margin, first on global routes
(Holbrook-MCDI Specification, section 17). The tree has 12 levels against
16, the mean clock arrival is 0.27 ns earlier, and 244 hold cells stand
against 1,605. Two clean builds give the same DEF, netlist and GDS byte for
byte (`make check-layout`).

## Targets

The table gives the specification's targets against the figures measured in
run R13 on commit a0816c4, which run R14 on commit 8a68c41 repeated on the
same layout files, and the hand-off of R14. Power and IR drop are estimates at the typical
corner, with the SRAMs from their Liberty model.

| Target | Specification | Measured (R13) | State |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 7.692 ns, setup slack >= 0 | +0.480 ns (func), +1.838 ns (shift), extracted | met |
| Hold, fast corner | >= 0 | +0.061 ns | met |
| Ring clock | 20 ns, asynchronous | met in the slack check | met |
| Tracker loop, slow corner | positive slack, no exception | +0.487 ns (`make tracker-loop`) | met |
| Through-bus latency | exactly 2 cycles pin to pin | 2 cycles on every beat, RTL and final netlist | met |
| 525-line field | within 1,920,000 cycles | 1,337,513 at two lanes, 1,267,195 at four, 1,236,213 at eight | met |
| Testbench | every run passes at 7.692 and 8.695 ns | 12 of 12 runs at LANES 2, 4 and 8, both clocks; netlists 24 of 24 | met |
| Coverage, 7.692 ns | 90% of lines and branches | 99.69% lines, 98.99% branches | met |
| Mutants, 7.692 ns | 26 of 30, 14 of 20 control | 28 of 30, 15 of 20; register mutants 7 of 7 | met |
| Function of release 1.4.1 | every port in every cycle, REVISION aside | equivalence proved (8,543 registers); lockstep at two and four lanes, 10,363,179 samples, 0 differed | met |
| Clock tree | at most 13 levels, no deep mode, mean slow arrival at most 2.20 ns, at most 5 gates over 150 um | 12 levels, no deep mode, 2.157 ns, 1 gate | met |
| Hold cells | at most 1,200 | 244 (`make hold-paths`) | met |
| Reset pins and clears | at least +0.801 and +0.938 ns | +0.873 and +1.592 ns | met |
| Power on the workload | at most 43.00 mW | 42.00 mW, estimate | met |
| Static IR drop | within 3% per rail | 0.074%, estimate | met |
| Cells of the function | at most 51,000 without fill and spares | 49,056, with 764 spare cells apart | met |
| Cell area | at most 1,000,000 um2 with the spares | 928,530 um2 | met |
| Outline and pins | 1.4:1, equal to release 1.4.1's | 2344.32 x 1674.54 um, 576 pins equal (`make check-pins`) | met |
| Signal layers | Metal1 to Metal5, TopMetal2 empty | routing check passed | met |
| DRC and LVS | no marker, no mismatch | 0 markers of the main rules, LVS matched; 0 markers of all 862 rules with the extra ones (`make drc-full`, 2,371 s) | met |
| Trial metal-only edit | no cell added, removed, moved or resized | REVISION bit 4: 0, 0, 0, 0, one net rerouted | met |
| Hand-off views | read back and tested, models within 20 ps of flat timing | 10 views; every port within 10.9 ps (slow) and 4.3 ps (fast), R14; `make handoff-test` 17 of 17 | met |

## Releases

Each release is a commit of main, rebuilt and judged from clean checkouts in
its release run (records in `runs/`). A rebuild of an older release now
fails sign-off's lock check alone, because the lock holds the limits of the
day.

| Version | Clock | REVISION | Commit | Run | Verdict |
|---|---|---|---|---|---|
| 1.0 | 115 MHz | unmapped | 4b49094 | R4 | SIGNOFF PASS |
| 1.0.1 | 115 MHz | unmapped | eb089ab | R5 | SIGNOFF PASS |
| 1.1 | 115 MHz | unmapped | 5b3b94a | R6 | SIGNOFF PASS |
| 1.2 | 115 MHz | 0x0120 | d3b7194 | R7 | SIGNOFF PASS, base and functional ECO |
| 1.2.1 | 115 MHz | 0x0121 | 3ce80d6 | R8 | not signed off: metal-only ECO open on two cell-count goals |
| 1.3 | 115 MHz | 0x0130 | 488528a | R10 | SIGNOFF PASS |
| 1.4 | 130 MHz | 0x0140 | 68aa93c | R11 | not signed off: testbench watchdog of `ring_sweep` at 7.692 ns |
| 1.4.1 | 130 MHz | 0x0140 | 81715ad | R12 | SIGNOFF PASS, layout of 1.4 |
| 1.5 | 130 MHz | 0x0150 | 8a68c41 | R14 | SIGNOFF PASS, layout of R13 (a0816c4) with mended hand-off models |

## Open items

- Power and IR drop are typical-corner estimates from a simulation without
  cell delays, so glitch power is left out.
- The layout's own stages time a gate whose two inputs carry one signal
  as switching together, so their hold repair reads such paths up to
  23.6 ps shorter than sign-off does (Specification, section 17.6). The
  hold cells that this costs were not counted.
- 51 hold cells stay on the tile stream's inputs, whose skid registers are
  the latest of the tree (0.13 ns after the mean at the fast corner).
- The block has 49,056 cells without fill and spares, against the 32,500
  that the plan estimated (Specification, sections 11.1 and 16.3).
- The motion run's watchdog is set by the luma-load fields, so on the
  released fields it leaves 46.5% over the run's length.
- The lockstep with release 1.4.1 runs at two and four lanes, not eight.
  The register comparison does not see a register that nothing reads.
- At four lanes a pixel takes two cycles in the motion runs, but 2.15 to 2.18
  in the worst case of the vector assigner's unit testbench. The top-level
  luma-load case cannot reach that case (`make luma-load-check` fails,
  outside CI).
- A core reset between steps 4 and 5 of the start-up sequence (Port and
  Register Interface, section 6.6) is seen only at step 6, and each reset of
  the start-up sequence is placed at one timing, at seed 1.
- Seven mutants survive (run record F5). Two are caught only by the
  assigner's unit testbench, and one stays undecided (run record F4).
- The vector table's rule against a read while its own write is pending
  (design review finding 26) is reached by no bench run.
- The SRAM tie nets run up to 121 um, and sign-off has no noise check.
- The timing models leave out the reset pins' bound (integration notes,
  section 5), and the hand-off parasitics are the nominal extraction scaled.
- Equivalence holds `test_mode` at 0. The test paths rest on the scan shift
  simulation.
- The block is delivered without fill (integration notes, section 8).
- CI took 1,089 s on a clean clone of the release commit. It took 1,504 s
  once on a newly started machine (commit 2c761fe, release 1.4.1), over its
  aim of 20 minutes. The bad-input tests of the comparisons with release
  1.4.1 run in `make signoff`, not in CI.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing the
packages it needs. It runs the sign-off command's lock, design, bench,
coverage and mutants checks, the flow through detailed placement with its
equivalence check and `signoff run --early` in both modes, the floorplan and
scan check with its bad inputs, the supply feed points' check, the bench at
four and eight lanes at 7.692 and 8.695 ns (sign-off's bench runs it at two),
the watchdog test, the unit testbenches, the register mutants, the pin and
trial-edit tests, the tree-mode and layout-check tests, and the comparisons
with release 1.4.1.

The other main targets are given in the table below. Each stage is redone
only when the content of its inputs changes, and build outputs go to
`build/`.

| Target | What it does |
|---|---|
| `make flow` | synthesis, scan, floorplan, grid, placement, clock tree, routing, repair round, GDS and pictures |
| `make signoff` | the flow, the project's checks (`make checks`), the sign-off command at the release bars, the power report, the trial metal-only edit and the release comparisons' tests |
| `make drc-full` | the `drc` check with the kit's extra rules (about 40 min) |
| `make handoff`, `make handoff-test` | views for chip integration in `build/handoff/`, read back, and their bad inputs |
| `make lanes`, `make lanes-115` | every bench run at `LANES_LIST` lanes at 7.692 and 8.695 ns |
| `make equiv-release`, `make release-lockstep` | comparison with release 1.4.1 by register, and port by port at two and four lanes |
| `make tree-depth`, `make hold-paths` | clock tree depth by gate and the gates' distance from their registers, and every hold cell by class and cause |
| `make signoff-record` | writes the sign-off figures to `runs/signoff.csv` |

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
| `tests/` | test cases (`tests/cases/`) and the unit testbenches |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, repair, trial edit, GDS and hand-off scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, feed points, locked limits and the pending list |
| `runs/` | run table, run records and the recorded sign-off figures |
| `tools/` | tool commands, synthesis script, versions |
