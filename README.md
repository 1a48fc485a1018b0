# Holbrook-MCDI

Holbrook-MCDI is the phase-correlation motion-compensated deinterlacer of the
525/625 standards converter. It measures motion between the previous and next
fields on 32x32 tiles of decimated luma with a 1,024-point FFT, keeps the
three strongest correlation peaks of each tile as candidate vectors, scores up
to eight candidates for every missing pixel by a five-pixel match error, and
builds the pixel with a vertical-temporal filter. It is one flat macro on IHP
SG13G2 with eight 512x64 SRAMs, written in SystemVerilog, at 130 MHz in
release 1.4 and 115 MHz in releases 1.0 to 1.3.

![Routed layout of release 1.4 (run R11)](doc/images/mcdi_routed.png)

The picture shows the routed block of release 1.4, the layout of run R11
(`make flow`): the SRAMs in facing pairs against the west and east edges,
the through-bus in the centre band between its pins, and the logic in the
middle column.

## Status

Release 1.4 is the 130 MHz speed grade of release 1.3 (Holbrook-MCDI
Specification, section 15): the core clock is 7.692 ns at the slow corner,
with release 1.3's function, outline, pins, port budgets in ns, register
map and 50 MHz ring clock, so that it drops into a 115 MHz or a 130 MHz
socket. REVISION reads 0x0140. The RTL is release 1.3's with the REVISION
constant changed, and the flow is release 1.3's, synthesized for the new
period. Release 1.3's layout at 7.692 ns already met setup and hold (run
B1, +0.315 ns and +0.065 ns), since synthesis maps for the shorter period,
so no logic changed. The SRAM reads keep their margin because the SRAMs are
clocked from the root of the tree, 1.6 to 1.9 ns ahead of their read
registers (section 15.2). The plan was reviewed before the release run
(design review findings 72 to 82).

Release 1.4.1 signs off release 1.4's layout, with the testbench's
watchdog of each run set from the clocks that pace it (Specification,
section 16, run W1). Its release run is R12.

Release 1.4 is commit 68aa93c, built and checked from clean checkouts in
run R11 after `.ci/run` had passed on a clean clone of that commit (1,249
s). It is not signed off. The locked testbench's `ring_sweep` run ends
at its watchdog at 7.692 ns: the watchdog scales with the core period
(1,326,970 ns), while the run's reset sweep is paced by the 20 ns ring
clock and needs 1,561,686 ns. Sign-off's bench, coverage, mutants and
gatesim checks stop on it and stand in `signoff/pending`, with every other
check passed: R11 gave SIGNOFF FAIL at the release bars, which take no open
item, with 26 checks passed, the recorded figures among them. `make
signoff-function-115` runs those four checks with the bench at release
1.3's 8.695 ns, where they pass, and `make lanes` and the lockstep runs
report `ring_sweep` at 7.692 ns as a listed miss (`tests/bench_misses.tsv`).
The cells without fill and spares, 50,935, also exceed the 50,000 set in
release 1.1 (`make cell-count`, in `signoff/pending`), while the cell area
with spares, 951,622 um2, is within 1,000,000. The trial metal-only edit
of REVISION bit 4 added, removed, moved and resized no cell, but its
sign-off stopped on the power goal that the limits of release 1.4 add,
which it did not measure. Commit a142ce5 adds the power check to it, and
with that check on R11's trial database its goals passed.

Release 1.3 is a new full-layer implementation of the function of release
1.2.1 that cuts the workload power from 47.29 mW to 37.26 mW (Holbrook-MCDI
Specification, section 14). It keeps the outline, every pin, the port
budgets and the register map, and REVISION reads 0x0130. The RTL is that of
release 1.2.1 with enables on registers whose value is unchanged or unused
in the cycles they skip, a clock gate on each SRAM read register that opens
only after a read, and clock gates of their own for the normalizer and the
peak tracker. The floorplan merges the clock gates that synthesis infers
for one enable, so the tree builder puts a gated subtree behind each. The
base flow now places the spare islands and the revision spare ties itself,
with every pin connected, so that a later metal-only edit adds or removes no
cell as sign-off counts them (trial edit of REVISION bit 4, section 12.9).
The plan was reviewed before the release run (design review findings 57 to
71).

Release 1.3 is signed off: `make signoff` from a clean checkout of commit
488528a gave **SIGNOFF PASS** at the release bars (30 checks, run R10).
Every project check that `make signoff` ran passed. `make check-floorplan`,
which CI runs and `make signoff` does not, failed on the release commit: it
took utilization after the gate merge and read 0.5245 against 53% within 0.5
point. It now counts utilization on the synthesized netlist as the
floorplan does (0.5302, commit c3acc6e), with no change to the layout. `make
four-state-netlist` adds the four-state check on the final netlist, run on
the same netlist as R10 (commit a9a465c). CI did not run on the release
commit before R10. From release 1.4 on, the release run starts only on a
commit on which `.ci/run` has passed, and the README names that CI run.

Each release is rebuilt from its own commit, with the limits file that was
committed with it. Sign-off's lock check compares that file with the
project's locked limits of the day, which now give the 130 MHz clock, so a
rebuild of release 1.3 or earlier fails the lock check alone (seen on a
clean checkout of 488528a). Every other check reads the committed limits,
so the older release's own figures come back from `make flow` and
`signoff run signoff/mcdi.toml --only` with every check but `lock`.

The table gives the specification's targets against the measured figures of
release 1.4, with the run and commit that produced each. Run records are in
`runs/`.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, slow corner, 5% OCV | 7.692 ns, setup slack >= 0 | +0.517 ns (func), +2.198 ns (shift), extracted | R11, 68aa93c | closed |
| Hold, fast corner | >= 0 | +0.075 ns (func and shift) | R11, 68aa93c | closed |
| Ring clock | 20 ns | passed in the slack check | R11, 68aa93c | closed |
| Tracker loop, flat timing at the slow corner | positive slack, no exception | +0.668 ns (`make tracker-loop`), +0.804 ns in sign-off's timing | R11, 68aa93c | closed |
| Through-bus latency | exactly 2 cycles, pin to pin | 2 cycles on every beat, RTL bench and the final netlist | R11, 68aa93c | closed |
| 525-line field | within 1,920,000 cycles | 1,337,513 cycles at two lanes; 1,267,195 at four, 1,236,213 at eight, each equal to release 1.3's, at 7.692 ns and at 8.695 ns | R11, 68aa93c | closed |
| Testbench at 7.692 ns | every run passes | 11 of 12 runs; `ring_sweep` ends at the testbench's watchdog (1,326,970 ns, needs 1,561,686 ns); all 12 pass at 8.695 ns | R11, 68aa93c | open (testbench) |
| Function of release 1.3 | every port in every cycle, REVISION aside | `make equiv-release`: 8,543 registers, 14 outputs and 128 SRAM pins equal, no difference listed; `make release-lockstep`: 12 runs, 5,438,289 samples, 0 differed (`ring_sweep` up to its watchdog) | R11, 68aa93c | closed |
| Power on the workload, typical corner | at most 45.00 mW at 130 MHz | 43.35 mW, estimate (clock tree 7.52, registers 15.53, logic 7.12, SRAMs 13.19) | R11, 68aa93c | closed |
| Cell area | at most 1,000,000 um2 with the spares | 951,622 um2 without fill | R11, 68aa93c | closed |
| Cells of the function | at most 50,000 without fill (release 1.1) | 50,935, and 764 spare cells apart | R11, 68aa93c | open |
| Outline and pins | equal to release 1.3's | `make check-pins`: outline and 576 pins (635 shapes) of the abstract and the final DEF equal to the table of release 1.2.1, which release 1.3 kept | R11, 68aa93c | closed |
| Outline | 1.4:1, long side west to east, fixed at RTL freeze | 2344.32 x 1674.54 um die (1.4000), 3,925,658 um2, unchanged | R11, 68aa93c | closed |
| Utilization at the floorplan | 53% | 55.26% routed with the spares | R11, 68aa93c | closed |
| Signal layers | Metal1 to Metal5, TopMetal2 empty | routing check passed with top layer Metal5 | R11, 68aa93c | closed |
| Static IR drop | within 3% per rail | 0.090% (1.08 mV), estimate at the typical corner, feed points every 150 um | R11, 68aa93c | closed |
| DRC and LVS | no marker, no mismatch | 0 markers of the main rules, LVS matched; 0 markers of all 862 rules with the extra ones on the 1.4 GDS (`make drc-full`, 2,332 s) | R11, 68aa93c | closed |
| Coverage | 90% lines and branches | at 7.692 ns stopped by `ring_sweep`; at 8.695 ns 99.69% lines, 98.99% branches | R11, 68aa93c, and `make signoff-function-115` | open at 7.692 ns |
| Mutants | 26 of 30, 14 of 20 control | at 7.692 ns stopped by `ring_sweep`; at 8.695 ns 28 of 30, 15 of 20, the seven survivors of release 1.3 | R11, 68aa93c, and `make signoff-function-115` | open at 7.692 ns |
| Pixel rate at four lanes | two cycles a pixel | 1.999 in the motion runs of release 1.3; 2.15 to 2.18 in the unit testbench's worst case (`make assigner-load`) | R10, L2 | open in the worst case |
| Trial metal-only edit | no cell added, removed, moved or resized | REVISION bit 4: 0, 0, 0, 0, one net rerouted; the trial's goals stopped on the power goal it did not measure, and passed with the power check of a142ce5 on R11's trial database | R11, 68aa93c | closed |
| Hand-off views | read back and tested | 10 views at 7.692 ns, models within 8.5/4.0 ps of flat timing, `make handoff-test` 17 of 17 | R11, 68aa93c | closed |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL at the release bars, 26 checks passed, bench, coverage, mutants and gatesim stopped by `ring_sweep` (pending) | R11, 68aa93c | open |

## Releases

Each release is a commit of main, listed in the table below with the run
that rebuilt it from a clean checkout and judged it. Each release is
rebuilt from its own commit: the ECO stages of releases 1.2 and 1.2.1 and
their configurations are on commits d3b7194 and 3ce80d6, not on the head.
Such a rebuild now fails sign-off's lock check alone (Status, above).

| Version | REVISION | Commit | Release run |
|---|---|---|---|
| 1.0 | unmapped | 4b49094 | R4: `make signoff` (SIGNOFF PASS, 30 checks at the release bars, every project check passed) and `make handoff` |
| 1.0.1 | unmapped | eb089ab | R5: `make signoff` (SIGNOFF PASS, 30 checks at the release bars, every project check passed), `make lanes`, `make handoff`, `make drc-full` |
| 1.1 | unmapped | 5b3b94a | R6: `make signoff` (SIGNOFF PASS, 30 checks at the release bars, every project check passed), `make lanes`, `make handoff`, `make unit-size`, `make drc-full`; last rebuilt byte for byte in R8 |
| 1.2 | 0x0120 | d3b7194 | R7: `make signoff` (release 1.1 rebuilt byte for byte and SIGNOFF PASS; the ECO SIGNOFF PASS, 31 checks with the frozen comparison; every project check passed on both), `make lanes`, `make eco-lanes`, `make unit-size`, `make eco-handoff`, `make eco-handoff-test`, whole DRC deck on the ECO's GDS; last rebuilt byte for byte in R8 |
| 1.2.1 | 0x0121 | 3ce80d6 | R8: `make signoff` (releases 1.1 and 1.2 rebuilt byte for byte, each SIGNOFF PASS; the metal-only ECO SIGNOFF OPEN, 29 checks passed and 2 goals open, cells counted by their connections), `make lanes`, `make eco-lanes`, `make metal-lanes`, `make metal-mutants`, `make metal-handoff`, `make metal-handoff-test`, whole DRC deck on the 1.2.1 GDS. Not signed off at the release bars. |
| 1.3 | 0x0130 | 488528a | R10: `make signoff` (SIGNOFF PASS, 30 checks at the release bars, every project check that it runs passed, the trial metal-only edit signed off with no cell added, removed, moved or resized), `make lanes`, `make release-lockstep`, `make equiv-release`, `make register-mutants`, `make handoff`, `make handoff-test`, `make drc-full`; `make check-floorplan`, which CI runs, failed on this commit and was mended in c3acc6e with no layout change; CI did not run on this commit |
| 1.4 | 0x0140 | 68aa93c | R11, after `.ci/run` passed on a clean clone of 68aa93c (1,249 s): `make signoff` (SIGNOFF FAIL at the release bars, 26 checks passed, bench, coverage, mutants and gatesim stopped by the testbench's `ring_sweep` watchdog at 7.692 ns and passed at 8.695 ns; every project check passed but the cell count, 50,935 against 50,000; the trial edit with no cell added, removed, moved or resized, its goals stopped on the unmeasured power goal), `make lanes` at 7.692 and 8.695 ns, `make release-lockstep`, `make equiv-release` and their tests, `make register-mutants`, `make handoff`, `make handoff-test`, `make drc-full`. Not signed off. |

Open or weak:

- The locked testbench's `ring_sweep` run ends at its watchdog at 7.692 ns
  (design review finding 82), so release 1.4's function is checked at
  7.692 ns by eleven of the twelve runs and by `ring_sweep` up to 1,326,970
  ns, and in full at 8.695 ns only. Sign-off's coverage, mutants and gatesim
  figures come from the bench at 8.695 ns (`make signoff-function-115`).
- The cells without fill and spares (50,935) exceed release 1.1's 50,000,
  because synthesis for 7.692 ns and its repair add about 1,500 cells and
  the deeper clock tree about 700 with its hold cells (run record B1 to
  B3).
- Power and IR drop are estimates at the typical corner, with the SRAMs
  from their Liberty model and the activity from a simulation without cell
  delays, so glitch power is left out. Sign-off's power needs routed wires,
  so changes are judged on the routed database of their build rather than
  at placement (run record P5).
- The register-by-register comparison with release 1.3 compares next-state
  functions, and the lockstep run shows the ports equal on the twelve bench
  runs at two lanes only, with the reference's REVISION set to the head's.
  A register that nothing reads leaves synthesis without a record, so the
  comparison does not see it (`tools/README.rst`, section 5). The SRAM read
  registers rest on the kit's model, in which the macro's output changes
  only on a read.
- The mean clock arrival at the registers is 2.42 ns at the slow corner,
  0.27 ns later than release 1.3's, and the reset pins' bound loses what the
  tree adds (+0.601 ns).
- At four lanes a pixel takes two cycles in the motion runs, but 2.15 to 2.18
  cycles in the worst case of the vector assigner's unit testbench (eight
  distinct candidates on one word phase, seven new at every boundary), the
  cost of read bursts at tile boundaries and line ends in the preloaded
  windows. Two lanes are released (run L2).
- The top-level luma-load case cannot load the reads to the worst case,
  because the testbench draws two moving regions at most; its checker fails
  on it (`make luma-load-check`, outside CI). The unit testbench reaches it.
- The start-up window of the Port and Register Interface, section 6.6 (a
  core reset between the reads of step 4 and step 5), is seen only at step
  6, and the field it may start is not compared with the model; the bench
  places each core reset of the start-up sequence at one timing, at seed 1.
  The twelve bench runs take about 40 s in all.
- The planned size of 32,500 placed cells was wrong (section 11.1 of the
  specification); release 1.4 has 50,935 cells without fill and spares.
- The block is delivered without fill, and the kit's density rules are left
  to the chip (integration notes, section 8).
- Equivalence holds `test_mode` at 0; the test paths rest on the scan shift
  simulation.
- Mutants that survive are listed with their answers in run record F5: the
  same seven as in releases 1.2.1 and 1.3, with the bench at 8.695 ns. Two survivors of the window read path are
  caught only by the assigner's unit testbench (`make mutant-assigner`), and
  the interpolation clock linger survivor stays undecided (run record F4).
- The vector table's rule that no read goes out while its own write is
  pending (design review finding 26) is reached by no bench run.
- The SRAM tie nets run up to 121 um along an SRAM edge, and sign-off has no
  noise check.
- The timing models leave out the reset pins' bound, so the chip constrains
  both resets as asynchronous inputs (integration notes, section 5). The
  hand-off parasitics of each corner are the nominal extraction scaled, not
  compared with sign-off's.
- `make power-report-test` needs a sign-off run folder and runs in `make
  signoff`, not in CI.
- CI took 1,249 s on a clean clone of release 1.4's commit 68aa93c, over
  its aim of 20 minutes; the comparisons with release 1.3 and their tests,
  and the function checks at 8.695 ns, take several minutes of it.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing the
packages it needs. It runs:

- `signoff run signoff/mcdi.toml --only lock,design,bench,coverage,mutants`
  (the bench's twelve runs on the RTL at 7.692 ns, coverage and mutants);
- `make watchdog-test`: a copy of the design without register acknowledge,
  whose `reset_ring` run must end on its watchdog;
- the flow through synthesis, floorplan, global placement, scan stitching and
  detailed placement, which stops on an unconstrained endpoint, a constraint
  that matches nothing, an illegal macro or an unconnected supply;
- the equivalence check of the stitched netlist against the RTL;
- the floorplan and scan check (`scripts/check_floorplan.tcl`) and its bad
  inputs, which it must catch;
- a check that the committed supply feed points match the floorplan;
- `signoff run --early` on the placed DEF, in both modes;
- `make lanes`: every bench run at `LANES` = 4 and 8, with the field cycles
  and the pixel rate of each, at the design's clock of 7.692 ns (`make lanes
  LANES_PERIOD=8.695` runs them at release 1.3's); each run's length is
  given against its watchdog; a run listed in `tests/bench_misses.tsv` (none
  now) must fail with the listed message; `make lanes-115` runs them at
  8.695 ns;
- `make normalizer-bench`: the normalizer alone against the reference model,
  bin by bin;
- `make lanes-luma-load` and `make luma-load-checks`: the motion run with the
  luma-load fields at two, four and eight lanes, and the load checker's own
  tests;
- `make assigner-load` and `make assigner-load-test`: the vector assigner's
  unit testbench at the worst luma-read load and on milder cases, and a
  wrong expected winner that it must report;
- `make mutant-assigner`: two mutant survivors of the window read path, each
  caught by the unit testbench;
- `make register-mutants`: seven mutants of the register map and start-up,
  each caught by its bench run with its message;
- `make check-pins-test` and `make trial-edit-test` (below), which build the
  block to its final database;
- `make equiv-release` and `make equiv-release-test`, `make release-lockstep`
  and `make release-lockstep-test` (below).

`make flow` builds through routing, the repair round, the final database,
its GDS and the pictures. The floorplan merges the clock gates that
synthesis infers for one enable and clock (`flow/gate_merge.tcl`), and a
stage after scan stitching places the spare islands and the revision spare
ties (`flow/spares.tcl`, centres from `flow/spare_centres.py`), with every
spare pin connected, and measures the placed islands against their reach
(Holbrook-MCDI Specification, sections 12.4, 12.5 and 14.3). The repair
round (`make eco`) runs on the routed database with an extraction of its
own, reports what it changed and the slacks before and after, and passes
the database through unchanged when nothing is under the margins.

`make signoff` runs the project's own checks (`make checks`: tracker loop,
four-state reset simulation on the RTL and on the final netlist, clock insertion and skew,
through-bus latency, scan shift on the final netlist, the cell count against
51,000, `make check-layout` (final DEF, netlist and stream equal to release
1.4's), and `make check-pins`: the outline and every pin shape of the
hand-off abstract and of the final DEF equal to release 1.2.1's, and so to
release 1.3's, whose table
`tests/cases/pins/release_1.2.1.tsv` came from run R8's abstract through
`flow/handoff/pin_table.py`), then the whole sign-off command at the release
bars on the final database, then `make power-report` (the run's power by
group, unit, clock gate and register group, `scripts/power_report.py`) with
its test on bad inputs, and `make signoff-trial`: `make trial-edit` moves
REVISION bit 4 to its spare tie in metal alone on a copy of the final DEF in
`build/trial/`, and sign-off judges it on `signoff/mcdi_trial.toml`, whose
frozen table keeps the base layers and whose goals allow no cell added,
removed, moved or resized (section 12.9). `make check-pins-test` shows the
pin comparison failing on a moved, removed or relayered pin, a taller
outline, a missing or truncated abstract and a moved DEF pin, and `make
trial-edit-test` the trial stage stopping on three bad edits. Every step
runs whatever the verdict of the steps before it, and the target fails if
any did.

Release 1.4 keeps the function of release 1.3 at every port in every
cycle, REVISION aside. `make equiv-release` rebuilds release 1.3's RTL from
commit 488528a, gives that copy the head's REVISION_VALUE and compares the
head's RTL with it register by register, registers paired by name. Every output port and SRAM
pin must be equal, and every register or clock gate whose next state
changes, or that only one release has, must match a row of
`tests/cases/equiv_release/expected.tsv` with the reason that no output
changes; rows that match nothing fail too. The target stops with a message
when commit 488528a is not in the clone. `make equiv-release-test` runs the
cases of `tests/cases/equiv_release/cases.tsv`. `make release-lockstep`
simulates the same copy of release 1.3 beside the head through every bench
run and compares every output in every cycle once both resets have acted;
`make release-lockstep-test` leaves 1.3's REVISION at 0x0130, which must
show. The method and its limits are in `tools/README.rst`, section 5.

`make path-groups` writes the worst setup slack and the failing endpoints
of each path group at placement, the clock tree and global route, from the
flow's own timing, for a run record (`runs/b1_groups.rst`).
`make signoff-record` writes the sign-off figures to `runs/signoff.csv` in
a run of its own, since the release bars compare with them and refuse to
write them. `make drc-full` runs the `drc` check with the kit's extra rules,
which the release bars leave out (about 30 min). `make handoff` builds the
views for chip integration into `build/handoff/` and reads each back, and
`make handoff-test` shows each read-back failing on a bad input. `make
density` gives the layer densities of the unfilled block, `make unit-size`
the size of each unit, `make outline` the die and core that 53% utilization
at 1.4:1 gives the synthesized netlist, and `make mutant-lockstep` and `make
mutant-equiv` run a kept mutant beside the design and try to prove it
equal. Each stage is redone only when the content of its inputs changes.
Build outputs go to `build/`.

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
| `rtl/` | RTL of release 1.4, one module per file; top module `mcdi` |
| `tb/` | self-checking top-level testbench |
| `tests/` | test cases the project writes (`tests/cases/`), and the unit testbenches of the normalizer and the vector assigner |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, grid, scan, gate merge, spares, placement, clock tree, routing, repair round, trial edit, GDS and hand-off scripts, settings by stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of the block and of the trial edit, feed points, locked limits and the pending list |
| `runs/` | run table, run records and the recorded sign-off figures |
| `tools/` | tool commands, synthesis script, versions |
