# Holbrook-MCDI

Holbrook-MCDI is the phase-correlation motion-compensated deinterlacer of the
525/625 standards converter. It measures motion between the previous and next
fields on 32x32 tiles of decimated luma with a 1,024-point FFT, keeps the
three strongest correlation peaks of each tile as candidate vectors, scores up
to eight candidates for every missing pixel by a five-pixel match error, and
builds the pixel with a vertical-temporal filter. It is one flat macro on IHP
SG13G2 with eight 512x64 SRAMs, written in SystemVerilog. Release 1.5 runs
at 130 MHz and drops into a 115 MHz socket unchanged. Release 1.6 adds a
second layout of the same block, `mcdi_tall`, turned to 1:1.4 with the long
side north to south, beside the block `mcdi`. Release 1.6.2 lays out both
again so that a reset reaches every output pin within its port budget.

![Routed layout of release 1.6.2](doc/images/mcdi_routed_1.6.2.png)

The picture shows the routed block of release 1.6.2 (run R17a, equal to
R17's by sha256): the SRAMs in
facing pairs against the west and east edges, the through-bus in the centre
band between its pins, and the logic in the middle column.

## Status

Release 1.6.2 (commit fa1df8a, run R17) is the signed-off release of both
layouts. Two clean checkouts with empty build folders, one a layout, ran
`make signoff`: the sign-off command gave **SIGNOFF PASS** at the release
bars for `mcdi` and for `mcdi_tall` (30 checks each) with `signoff/pending`
empty, and every project check passed, `make reset-clear` among them. Each
layout's final DEF, netlist and stream equal its clean build R17a, on which
the whole DRC deck found no marker.

Release 1.6.2 gives the port registers' clears a tree of their own, so that
a reset changes every output pin within its port's budget, which release
1.6's layouts miss by up to 1.362 ns (block) and 1.564 ns (derivative) at
the slow corner (run record R16). The 1.6.1 candidate (ccf6eee, run R16)
did the same but was not released: the tree stage's repair had put a third
small buffer on the block's `rst_n` net, and the reset pins' bound fell to
+0.687 ns. Release 1.6.2 keeps the reset pins' nets as the placed stage
built them (Specification, section 6.2), and the bound reads +0.914 ns
against +0.801 ns (run record R17).

`mcdi_tall` is the release 1.5 block laid out again for a slot of the same
area turned to 1:1.4, long side north to south, from the same RTL,
constraints and testbench (REVISION 0x0150). Its SRAMs stand in one column
of four facing pairs against the west edge, with the logic in a column of
its own (Holbrook-MCDI Specification, section 18, run V1). One flow builds
both layouts from the settings in `flow/layouts/`, and `make LAYOUT=mcdi_tall`
selects the derivative.

## Targets

The table gives the specification's targets against the figures of run R17
on commit fa1df8a (release 1.6.2), for the block and for the derivative;
every target is met. Release 1.6's figures are in run record R15 and the
1.6.1 candidate's in R16. Where the derivative's limit differs, it is given
after the slash. Power and IR drop are estimates at the typical corner, with the SRAMs
from their Liberty model.

| Target | Specification | `mcdi` | `mcdi_tall` | State |
|---|---|---|---|---|
| Core clock, slow corner, 5% OCV | 7.692 ns, setup slack >= 0 | +0.609 ns (func), +2.013 ns (shift) | +0.505 ns (func), +2.422 ns (shift) | met |
| Hold, fast corner | >= 0 | +0.062 ns | +0.034 ns | met |
| Ring clock | 20 ns, asynchronous | met in the slack check | met in the slack check | met |
| Tracker loop, slow corner | positive slack, no exception | +0.535 ns (`make tracker-loop`) | +0.576 ns | met |
| Through-bus latency | exactly 2 cycles pin to pin | 2 cycles on every beat, RTL and final netlist | 2 cycles on every beat, final netlist | met |
| Through-bus segments | positive slack | west pins to first stage +1.772, stage to stage +2.886, second stage to east pins +2.067 ns | +1.714, +4.075 and +2.206 ns | met |
| Reset clear to the pins | every pin that a reset clears within its port's output budget, slow corner | 71 pins, worst +0.770 ns (`scan_out[6]`, `make reset-clear`) | 69 pins, worst +0.906 ns (`line_next_ready`) | met |
| 525-line field | within 1,920,000 cycles | 1,337,513 at two lanes, 1,267,195 at four, 1,236,213 at eight | same RTL, 1,337,513 in its sign-off | met |
| Testbench | every run passes at 7.692 and 8.695 ns | 12 of 12 runs at LANES 2, 4 and 8, both clocks (RTL of release 1.5); bench and netlists in sign-off | bench and netlists in sign-off | met |
| Coverage, 7.692 ns | 90% of lines and branches | 99.69% lines, 98.99% branches | same RTL | met |
| Mutants, 7.692 ns | 26 of 30, 14 of 20 control | 28 of 30, 15 of 20; register mutants 7 of 7 | same RTL | met |
| Function of release 1.4.1 | every port in every cycle, REVISION aside | equivalence proved (8,543 registers); lockstep at two and four lanes | same RTL | met |
| Equivalence of the final netlist | proved against the RTL | proved (`make handoff`) | proved (`make handoff`) | met |
| Clock tree | at most 13 levels, no deep mode, at most 5 gates over 150 um, mean slow arrival at most 2.20 / 2.40 ns | 12 levels, no deep mode, 1 gate, 2.169 ns | 12 levels, no deep mode, 3 gates, 2.194 ns | met |
| Hold cells | at most 1,200 | 163 (`make hold-paths`) | 328 | met |
| Reset pins and clears | at least +0.801 and +0.938 / +0.601 and +0.738 ns | +0.914 and +1.245 ns | +1.033 and +1.346 ns | met |
| Power on the workload | at most 43.00 mW | 41.90 mW, estimate | 41.61 mW, estimate | met |
| Static IR drop | within 3% per rail | 0.071% VDD, 0.051% VSS, estimate | 0.086% VDD, 0.122% VSS, estimate | met |
| Cells of the function | at most 51,000 without fill and spares | 49,319 | 48,958 | met |
| Cell area | at most 1,000,000 um2 with the spares | 934,931 um2 | 935,614 um2 | met |
| Outline and pins | the block 1.4:1 and equal to release 1.4.1's; the derivative 1:1.4 on the grid, 576 pins on their edges | 2344.32 x 1674.54 um, 576 pins equal (`make check-pins`) | 1674.24 x 2343.60 um (3,923,749 um2), 576 pins on the edges, layers and places of its plan | met |
| Floorplan and scan | utilization, keep-outs, pin sides, orientation, chains, layers | `make check-floorplan` PASS | `make check-floorplan` PASS | met |
| Signal layers | Metal1 to Metal5, TopMetal2 empty | routing check passed | routing check passed | met |
| DRC and LVS | no marker, no mismatch | 0 markers of the main rules, LVS matched; all 862 rules 0 markers (the `make drc-full` check on R17a's equal stream, 5,578 s) | 0 markers of the main rules, LVS matched; all 862 rules 0 markers (on R17a's equal stream, 4,619 s) | met |
| Two clean builds | same DEF, netlist and GDS | equal to run R17a | equal to run R17a | met |
| Trial metal-only edit | no cell added, removed, moved or resized | REVISION bit 4: 0, 0, 0, 0, one net rerouted | not part of the derivative | met |
| Hand-off views | read back and tested, models within 20 ps of flat timing | 10 views; every port within 8.1 ps (slow) and 3.9 ps (fast); `make handoff-test` 17 of 17 | 10 views; within 7.7 ps (slow) and 4.3 ps (fast); 17 of 17 | met |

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
| 1.6 | 130 MHz | 0x0150 | 815e495 | R15 | SIGNOFF PASS for `mcdi` (layout of 1.5) and the derivative `mcdi_tall` |
| 1.6.1 | 130 MHz | 0x0150 | ccf6eee | R16 | SIGNOFF PASS for both; not released, the block's reset pins' bound under its target |
| 1.6.2 | 130 MHz | 0x0150 | fa1df8a | R17 | SIGNOFF PASS for `mcdi` and `mcdi_tall` |

## Open items

- Release 1.6 misses the reset clear check in both layouts (integration
  notes, section 5); release 1.6.2 replaces it.
- The reset pins' nets are kept from the tree stage's repair and from every
  later repair, so their buffers are those that the placed stage chose;
  sign-off's slew, capacitance and fanout checks pass on them, and the
  reset pins' bound is read from sign-off's timing, not held by the flow.
  The block's first stages still stand 264 um from the reset pins, where
  the placer puts them; in the derivative they are held under the pins.
- Power and IR drop are typical-corner estimates from a simulation without
  cell delays, so glitch power is left out.
- The layout's own stages time a gate whose two inputs carry one signal
  as switching together, so their hold repair reads such paths shorter
  than sign-off does, by up to 23.6 ps on release 1.5's layout (run H1 and
  Specification, section 17.6). The released layouts were not measured,
  and the hold cells that this costs were not counted.
- Both trees' mean clock arrival rests on three settings of the tree stage:
  the root held at the clock pin on sg13g2_buf_16, a skew bound of 0.20 ns
  and the inferred gates held in place (runs V2 and R16). Without them the
  block's tree of ccf6eee took 13 levels and 2.452 ns (run R16a). The tree
  is sensitive to small changes of the placement.
- Three unit clock gates of the derivative stand over 150 um from the
  registers they clock directly, and its global routes have 463 gcell edges
  over the router's adjusted capacity (all with free tracks), against 4 in
  the block (run R17); detailed routing left no violation.
- The reset pins' bound of the derivative holds only with the first stages
  of the reset synchronizers kept under the reset pins (run V3); the bound
  still follows the insertion delay in both layouts.
- The trunk of each port clear tree is kept from repair, so its buffers are
  those that the placed stage chose; the reset clear check, not the flow,
  times the path.
- The block has 49,319 cells without fill and spares and the derivative
  48,958 (run R17), against the 32,500 that the plan estimated
  (Specification, sections 11.1 and 16.3).
- The motion run's watchdog is set by the luma-load fields, so on the
  released fields it leaves 46.5% over the run's length (run W1).
- The lockstep with release 1.4.1 runs at two and four lanes, not eight.
  The register comparison does not see a register that nothing reads.
- At four lanes a pixel takes two cycles in the motion runs, but 2.15 to 2.18
  in the worst case of the vector assigner's unit testbench. The top-level
  luma-load case cannot reach that case (`make luma-load-check` fails,
  outside CI).
- A core reset between steps 4 and 5 of the start-up sequence (Port and
  Register Interface, section 6.6) is seen only at step 6, and each reset of
  the start-up sequence is placed at one timing, at seed 1.
- Seven mutants survive in the sign-off of release 1.6.2 (run R17), at the
  places that run record F5 lists. Two are caught only by the assigner's
  unit testbench, and one stays undecided (run record F4).
- The vector table's rule against a read while its own write is pending
  (design review finding 26) is reached by no bench run.
- The grouped SRAM tie nets ran up to 121 um in run P4, and sign-off has no
  noise check. The released layouts were not measured.
- The timing models leave out the reset pins' bound (integration notes,
  section 5), and the hand-off parasitics are the nominal extraction scaled.
- Equivalence holds `test_mode` at 0. The test paths rest on the scan shift
  simulation.
- Both layouts are delivered without fill (integration notes, section 8).
- CI took 1,532 s on a clean clone of b6cbc30 (1,501 s on 15969a9), alone
  on the machine, over its aim of 20 minutes; it runs the derivative's part
  beside the block's. The bad-input
  tests of the comparisons with release 1.4.1 run in `make signoff`, not in
  CI.
- The whole DRC deck ran on the streams of run R17a, which equal R17's by
  sha256 (`make check-layout`), not in R17 itself. The two layouts' release
  runs ran side by side in two checkouts with the DRC decks, so their times
  are not those of a run alone.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing the
packages it needs. It runs the block's part and the derivative's side by
side. The block's part runs the sign-off command's lock, design, bench,
coverage and mutants checks, the flow through detailed placement with its
equivalence check and `signoff run --early` in both modes, the floorplan and
scan check with its bad inputs, the supply feed points' check, the bench at
four and eight lanes at 7.692 and 8.695 ns (sign-off's bench runs it at two),
the watchdog test, the unit testbenches, the register mutants, the pin and
trial-edit tests, the tree-mode and layout-check tests, and the comparisons
with release 1.4.1. The derivative's part runs its flow through detailed
placement with its equivalence check, `signoff run --early`, its floorplan
check with its bad inputs and its feed points' check.

The other main targets are given in the table below. Each stage is redone
only when the content of its inputs changes, and build outputs go to
`build/`. A target works on the block unless `LAYOUT=mcdi_tall` selects the
derivative, whose build folder is `build/mcdi_tall`; `make signoff` signs
off both.

| Target | What it does |
|---|---|
| `make flow` | synthesis, scan, floorplan, grid, placement, clock tree, routing, repair round, GDS and pictures |
| `make signoff` | for each layout the flow, the project's checks (`make checks`), the sign-off command at the release bars and the power report; for the block also the trial metal-only edit and the release comparisons' tests |
| `make drc-full` | the `drc` check with the kit's extra rules (59 to 93 minutes a layout in runs R16 and R17a) |
| `make handoff`, `make handoff-test` | views for chip integration in `build/handoff/` (`build/handoff/mcdi_tall/`), read back, and their bad inputs |
| `make lanes`, `make lanes-115` | every bench run at `LANES_LIST` lanes at 7.692 and 8.695 ns |
| `make equiv-release`, `make release-lockstep` | comparison with release 1.4.1 by register, and port by port at two and four lanes |
| `make tree-depth`, `make hold-paths` | clock tree depth by gate and the gates' distance from their registers, and every hold cell by class and cause |
| `make signoff-record` | writes the layout's sign-off figures to `runs/signoff.csv` |
| `make reset-clear`, `make reset-clear-test` | times each reset's clear through the port registers to the pins against the port budgets, and its bad inputs |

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
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, repair, trial edit, GDS and hand-off scripts; each layout's settings in `flow/layouts/` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, feed points, locked limits and the pending list |
| `runs/` | run table, run records and the recorded sign-off figures |
| `tools/` | tool commands, synthesis script, versions |
