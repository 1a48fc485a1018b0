====================================================
F3: field start, field launch and the abort hold-off
====================================================

Two points of the Port and Register Interface were corrected, and the bench
was extended to check both at the ports. The RTL was not changed (frozen
RTL, two lanes). The sign-off command was run with ``--only
lock,design,bench,coverage,mutants`` before the change (at commit fb874e9)
and after it (at commit d51ea1c, which became 68c6f01 on main with the same bench and RTL).

1 Cause
=======

The Interface used "field start" for two cycles. WIDTH, LINES,
CONTROL.ENABLE and ``line_cur_bottom`` are taken at the end of the cycle in
which the start conditions hold and the field numbers agree. FIELD_CYCLES
counts from the cycle in which the four held first beats are offered to the
units, three cycles later. In the scheduler these are the cycle that arms the
field and the first cycle of RUN, with ARM and START between them. The
register rules and the geometry-write case of run record F2 use the first
cycle, so it keeps the name field start. The second is now the field launch.
At the ports, the field start is cycle P+2 for a last first beat at edge P,
and a port that holds its first beat with a second one behind it takes its
third beat at edge S+4.

The Interface also left out that no field can start for seven cycles after
an abort. In the abort cycle the scheduler loads its settle counter with
``LINGER_CYCLES`` (7), and a field can only be armed once the counter is
back at 0, so the seven cycles after the abort cycle are closed to a start.
The units are cleared at the first edge after the abort cycle. The Interface
now defines the abort cycle at the ports (the first cycle after the early
beat's transfer in which its port's ready is 1) and states the hold-off with
what the ports do during it.

2 New checks
============

The ``framing`` run now ends with four strip fields. The first three are
cut short (500 tile beats, 60 line beats), and each is aborted by the first
beats of the next one, sent after every port has drained, so that the early
beats reach the framing logic in the cycle after they transfer. The bench
checks that ready is 1 in that cycle on every early port, which places the
abort cycle A at the ports. In the first trial all four first beats are
early. In the other two, ``line_next`` first sends three beats without
``_first``, which must be discarded, and then the last first beat at edge
A+5 (the last edge at which the hold-off still delays the start) and at
A+6. The field start is read from the third beat of every stream, which
must transfer at edge S+4, and is compared with A + 1 + the hold-off, taken
from the bench's constant for the Interface's seven cycles, or P+2 where that
is later. The last field runs to its end and is checked against the model.
The run printed the following lines.

::

    abort hold-off: all four first beats early, field start 8 cycles after the abort cycle, planned 8
    abort hold-off: last first beat 5 cycles after the abort cycle, field start 8 cycles after it, planned 8
    abort hold-off: last first beat 6 cycles after the abort cycle, field start 8 cycles after it, planned 8
    framing: 391 output lines checked

No field started in cycles A+1 to A+7 although the first beats were there,
and the field started in cycle A+8 in all three trials, so the hold-off is
exactly seven cycles at the ports.

FIELD_CYCLES was checked before within eight cycles of a count from the last
first beat. The bench now records, for every first beat, the first cycle
after its transfer in which ready is 1, and checks FIELD_CYCLES exactly
against a count from the launch. It matched in every run that reads it, for
example ``field 0: FIELD_CYCLES 41380, bench count from the launch 41380``
in ``parity`` and 1336355 in ``workload``. The ``parity`` run also checks
that its third tile beat comes 6 cycles after the last first beat, as P+2
and S+4 give.

3 Failure on a bad input
========================

The hold-off check was run with the hold-off set off by one through a
plusarg, with the RTL unchanged. Both runs failed at the first trial.

::

    +abort_holdoff=6
    abort hold-off: all four first beats early, field start 8 cycles after the abort cycle, planned 7
    BENCH FAIL: stream 0 took its third beat 12 cycles after the abort cycle, planned 11

    +abort_holdoff=8
    abort hold-off: all four first beats early, field start 8 cycles after the abort cycle, planned 9
    BENCH FAIL: stream 0 took its third beat 12 cycles after the abort cycle, planned 13

The two port relations were checked the same way, on copies of the bench in
the build folder with one constant changed. With the launch 4 cycles after
the start, ``parity`` failed with ``FIELD_CYCLES 41380 against 41379 counted
by the bench from the launch``. With the start 1 cycle after the last first
beat, it failed with ``third tile beat 6 cycles after the last first beat,
the field start gives 5``.

4 Figures
=========

The sign-off figures before and after the change are given in the table
below. Both runs passed design, bench, coverage and mutants, and the lock
check had nothing to compare in this checkout. The simulation time was
taken on a machine shared with other jobs, so both times are upper figures.

========================  ====================  ====================
Figure                    Before                After
========================  ====================  ====================
Bench runs passed         12 of 12              12 of 12
rtl_simulation_s          35.6                  33.2
Line coverage             99.53% (1923/1932)    99.53% (1923/1932)
Branch coverage           98.83% (844/854)      98.83% (844/854)
Mutants, all modules      28 of 30 (93.3%)      28 of 30 (93.3%)
Mutants, control logic    17 of 20 (85%)        17 of 20 (85%)
========================  ====================  ====================

The ``framing`` run grew from 5.08 ms to 5.28 ms of simulated time. The
report of the run after the change ended as follows.

::

    PASS  bench        16 of 16 items passed, 182 s
    PASS  coverage     3 of 3 items passed, 185 s
    PASS  mutants      2 of 2 items passed, 792 s
    SIGNOFF PARTIAL mcdi (not signed off): 4 passed; not applicable: lock; not run: gatesim, ...

The five survivors are those of run record F2. The new case did not catch
the interpolation clock linger survivor (``rtl/scheduler.sv:452``), which is
still neither caught nor shown to have no effect.

5 Not checked
=============

The hold-off was measured with the early beats reaching the framing logic
in the cycle after their transfer. An early beat held in its port by a
stalled unit, whose abort cycle comes later, was not run. The late first
beat was sent on ``line_next`` only, at one seed and one ring phase, and
CONTROL.ENABLE stayed 1 throughout. The bound of section 10 on output beats
of an aborted field (none presented for the first time after cycle A+16) was
restated from the abort cycle with the same meaning, and no bench case checks
it. The gate-level runs and the team's four-state simulator were not run for
this change.
