=====================================
F2: register writes and mutant tests
=====================================

The bench was extended on the frozen RTL (commit d372c6e, two lanes) with the
register-write case of design review finding 13 and with cases for the six
mutant survivors of F1. The sign-off command was run with ``--only
lock,design,bench`` and twice with ``--only mutants``, before and after the
changes. The RTL was not changed.

1 Register writes against the field start
=========================================

The ``parity`` run now goes on, after its two fields, with twelve fields that
test the rule of Interface 9 and 11. The case went into an existing run
because the bench already has the twelve runs that the sign-off command
allows. The cases ``strip`` (64x32) and ``strip_tall`` (64x64) were added to
the model's case list for them. The first field (``small_top``, 128x32) has WIDTH, LINES and CONTROL written
while its second tile is taken and before its first output beat, and the
second field has LINES and WIDTH written the same way. Each field finished
with its own geometry and the next one took the new values, and the field
after the CONTROL write of 0 did not start until CONTROL was written back.

The bench sees no core cycle directly, so the start cycle is placed from the
ports in two steps.

* The ring clock is aligned before a timed write: one low phase is stretched
  so that ``ring_clk`` rises 3 ns after a rising edge of ``clk`` (edge E).
  The ring side of the write then always stands in the same phase to
  ``clk``, and the core performs it on edge E + c, with c fixed.
* The second field is held by CONTROL.ENABLE = 0 and started by an aligned
  write of 1, which the core performs on E + c, so the field starts on
  E + c + 1. Its third tile beat was taken 15 cycles after E. The third field
  is started by the first beat on ``line_next``, held back by the bench to
  edge P, and its third tile beat was taken 6 cycles after P.

From the two latencies the bench places P for each later field so that an
aligned write is performed a chosen number of cycles (the offset) after the
start. It checks after each field that ``line_next`` took its first beat on
the planned edge and that the tile stream resumed 6 cycles later, so the
field was started by that beat. Every field is checked in full against the
model (CRC of every output line and the three peaks of every tile). The run
printed the following lines.

::

    field start: third tile beat 15 cycles after an aligned CONTROL write, 6 after the last first beat
    register 03 written with 64, -2 cycles after the field start: field is 64x32
    register 03 written with 128, -1 cycles after the field start: field is 128x32
    register 03 written with 64, 0 cycles after the field start: field is 128x32
    register 03 written with 128, 1 cycles after the field start: field is 64x32
    register 03 written with 64, 2 cycles after the field start: field is 128x32
    register 02 written with 0, -1 cycles after the field start: field is 64x32
    register 04 written with 64, -1 cycles after the field start: field is 64x64
    register 04 written with 32, 0 cycles after the field start: field is 64x64
    register 02 written with 0, 0 cycles after the field start: field is 64x32
    544 output lines, 24 tiles of peaks, 0 torn peak reads, 11359 ring messages, 249812 through-bus beats checked
    BENCH PASS

The offsets hit are listed in the table below. A write one cycle before the
start applied to the field, and a write in the start cycle or later applied
from the next field, as the Interface requires.

================  ======================  ====================================
Register          Offsets (cycles)        Outcome
================  ======================  ====================================
WIDTH             -2, -1, 0, 1, 2         new value at -2 and -1, old from 0
LINES             -1, 0                   new value at -1, old at 0
CONTROL (0)       -1, 0                   no start at -1, start at 0
================  ======================  ====================================

The placement rests on the rule that ENABLE is read in the cycle after the
write, which is the Interface's own. The arithmetic was not checked against
an internal signal, since the bench must stay black-box at the ports. The
bench was seen to fail on a bad input: with the field at offset 0 sent as
64 pixels wide (the new value), the run ended with "no stream transfer for
100,000 cycles" in that field.

The PEAK monitor took a field of one tile for a stale read, because its last
code equals the next field's first (0x0000). It now compares PEAK0_POS and
PEAK0_VALUE as well and re-reads PEAK_TILE around them, so a torn read is
retried. ``strip_tall`` uses another seed than ``strip``, so that their
first tiles differ.

2 Mutant survivors
==================

The mutant run before the changes drew the same six survivors as F1 (same
seed and draw). Their outcomes are given in the table below.

==============================  ============================================================
Place                           Outcome
==============================  ============================================================
rtl/fft_engine.sv:608           no effect at any port. The term decides ``last_col`` only
                                in a cycle with both ``abort`` and ``field_start``.
                                ``field_start`` is registered from the ARM state and
                                ``abort`` from ``abort_now``, which needs RUN, so the two
                                are never 1 in one cycle, and both are 0 in reset.
rtl/normalizer.sv:138           no effect at any port. The mutated branch is the one for
                                span bit 32 (shift 19 becomes 23). The real part of the
                                cross power is 2 (a_re b_im + b_re a_im) and the imaginary
                                part b_re^2 + b_im^2 - a_re^2 - a_im^2, so bit 32 needs a
                                spectrum word of size 2^15 or more. Every spectrum word is a
                                mean of the 1,024 windowed samples with weights of unit
                                size, and saturation only makes it smaller. The windowed
                                samples have a mean size of at most 11,585 (32,512 a
                                component at the window peak), and twiddle and pass
                                rounding add under 40, so no word exceeds 11,623 and the
                                cross power stays below 2^30.
rtl/sram_512x64.sv:24           survives, reason corrected. With REN during a write the
                                macro writes through, and the read register loads the
                                written word one edge later. Every reader of ``line_next_y``
                                (the next-field window bank) takes ``rdata`` only two
                                cycles after its own granted read, and a write in the cycle
                                between lands on the edge at which the read word is
                                captured, so no used value changes.
rtl/scheduler.sv:452            survives. The linger becomes 7, 4, 1, 0, so the
                                interpolation clock stops four edges early after a field
                                ends or is aborted. After ``interp_done`` every stream beat
                                has been taken and ``out_open`` is 0, and after an abort the
                                units are cleared on the first edge, which both versions
                                give, and no field can start for the next 7 cycles. A
                                comparison of the ``line_prev`` transfer edges and the
                                output beat edges with and without the mutant found them
                                equal in ``framing`` (aborts), ``parity`` and
                                ``reset_core``. No input was found that shows it. It was
                                not proved, so it is not listed as a term without effect.
                                A proof from reset ended undecided and
                                a lockstep run found no difference (run
                                record F4), so it stays listed.
rtl/line_arbiter.sv:47          survives. The counter is cleared in every cycle without
                                ``clear``, so a waiting write to ``line_prev_y`` is never
                                forced and waits for a cycle without a read. No data
                                changes, because the readers use only lines that the writer
                                has marked complete. A comparison of port timing with and
                                without the mutant showed that ``content`` (previous-field
                                stream in bursts) moves the ``line_prev`` transfers and the
                                output beats by some cycles, while ``workload`` and
                                ``motion`` are unchanged. The Interface leaves the timing of
                                ready and valid free, so no test can fail it. Reads stop
                                once the readers have used the complete lines, so the write
                                is not held for ever.
rtl/vector_assigner.sv:459      caught by ``stalls`` (both seeds). In the mutated netlist the
                                inverted bit also feeds the register's hold path, so the
                                scored flag of candidate 7 (the zero vector) toggles on every
                                edge of a tile. At two lanes slot 7 is scored in the fourth
                                cycle of a pixel, so without stalls it always sees the loaded
                                value. The new ``strip`` case has a static strip at the right
                                edge, where the zero vector wins on 257 pixels (model), and
                                each ``stalls`` run now adds a ``strip`` field with the output
                                held back 90% of cycles. The pixels then start at odd and
                                even distances from the start of their line, and line 0
                                (seed 1) and line 1 (seed 2) fail their CRC. The strip fields
                                of ``parity`` run without stalls and did not catch it.
==============================  ============================================================

The mutant figures before and after are given in the table below. The
check itself passes its bars in both runs. The report of the run after lists
five survivors.

::

    PASS  mutants      2 of 2 items passed, 398 s
    93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

==================  ====================  ====================
Run                 All modules           Control logic
==================  ====================  ====================
Before              27 of 30 (90%)        17 of 20 (85%)
After               28 of 30 (93.3%)      17 of 20 (85%)
==================  ====================  ====================

3 Bench time
============

The bench passed all twelve runs in the sign-off command (Verilator) and in
the team's four-state simulator, run directly with the kit's cell and SRAM
models, where the register-write runs printed the same lines.
Its time (``rtl_simulation_s``) rose from 20.76 s to 31.3 s, within the
40 s budget, so ``seconds`` in design.json stays at 40. The ``parity`` run
went from 0.6 s to 3.5 s of CPU time on an idle machine, and each ``stalls``
run gained a field of one tile. The mutant check took 398 s against
339 s before. Other sign-off runs shared the machine, so both times are
upper figures.

4 Not checked
=============

The start cycle is placed by arithmetic on port events and was not compared
with the scheduler's state. The register writes were run at one ring phase
(3 ns after ``clk``), with one seed. On the final netlist the sign-off
command's gate-level check later ran every bench run, ``parity`` among them,
from four start states, and passed 24 of 24 items. None of the
survivors was proved equivalent by a tool, so the two findings of no effect
rest on the reasoning above. The interpolation clock linger survivor is
neither caught nor shown to have no effect.
