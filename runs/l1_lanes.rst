==============================
L1: testbench at other LANES
==============================

The frozen RTL (released at two lanes) was run through every testbench run
at four and eight lanes with ``make lanes``, on commit f921b50. The command
builds the bench files of the design description once for each value and
runs its twelve plusargs entries on four threads, each with the clock period
of the description added last, as sign-off does. The value reaches the DUT
through a configuration that sets its parameter, so the bench and the RTL are
unchanged, and the bench reads it back from the CONFIG register. The build
uses the simulator's Verilator-compatible form (tools/simulator.mk), which
runs in two states like the sign-off command's bench check.

::

    make lanes
    make lanes LANES_LIST=2 LANES_DIR=build/lanes_released

1 Figures
=========

Every run passed at two, four and eight lanes. The figures are given in the
table below. At two lanes the field cycles equal the ``bench_field_cycles``
of the last sign-off run (run R3, 1,336,360).

======  ==============  =======================  ======================
LANES   Field cycles    Cycles per pixel, even   Cycles per pixel, odd
======  ==============  =======================  ======================
2       1,336,360       3.999                    3.999
4       1,267,387       1.999                    1.999
8       1,236,508       1.108                    1.112
======  ==============  =======================  ======================

The command printed the lines below at four and eight lanes, with a PASS line
for each of the other ten runs of both values.

::

    LANES 4
      test=workload  field_cycles   1267387
      test=motion    motion_even    1.999 cycles per pixel (24571 cycles, 12288 pixels)
      test=motion    motion_odd     1.999 cycles per pixel (24571 cycles, 12288 pixels)
      PASS  test=workload                                              52 s
      PASS  test=motion                                                 8 s
    LANES 8
      test=workload  field_cycles   1236508
      test=motion    motion_even    1.108 cycles per pixel (13623 cycles, 12288 pixels)
      test=motion    motion_odd     1.112 cycles per pixel (13676 cycles, 12288 pixels)
      PASS  test=workload                                              47 s
      PASS  test=motion                                                 6 s
    lanes: PASS, 24 runs at LANES 4 8, 69 s

2 Time
======

From an empty build folder ``make lanes`` took 69 s of wall time at four
threads (218 s of CPU time). Other jobs held the machine's load average near
18 on its 15 cores, so the figure is an upper one. The workload run sets the
time (52 s at four lanes). CI takes 8 to 10 minutes and aims at 20, so
``make lanes`` was added to the ``ci`` target.

3 Checks seen to fail
=====================

A run fails on an exit status other than 0, on a ``BENCH FAIL`` line, when
its last ``BENCH`` line is not ``BENCH PASS``, when the workload or motion run
lacks one of its figures, or when the DUT reads back another LANES than the
build's. Two bad inputs were run.

The case folder ``tests/cases/lanes`` holds a ``motion_even`` case of
128 by 96 pixels from the reference model (``scripts/lanes_case.py``). Its
three tile rows make the output wait for the correlation of the next row, so
the pixel rate is no longer set by the lanes. With it in place of the
released case, at four lanes (tree of commit 7a7b874), the motion run failed
on the bench's own bound, its second field was not reached, and make ended
with an error. The other eleven runs passed.

::

    make lanes LANES_LIST=4 LANES_CASES=tests/cases/lanes

      test=motion    motion_even    3.364 cycles per pixel (41339 cycles, 12288 pixels)
      FAIL  test=motion                                                 4 s, BENCH FAIL: 3.364 cycles per pixel at four lanes, two expected; no cycles per pixel for motion_odd, see /var/cache/mcdi-lanes/lanes_bad/lanes_4/test_motion.log
    lanes: FAIL, 1 of 12 runs failed, 54 s

A configuration that named a DUT instance missing from the bench was passed
over by the simulator without a message, and the DUT was built at the
released two lanes. The workload and motion runs then failed on the
read-back ("the DUT reports LANES 2, built at 4") and printed the figures of
two lanes. The runner then named the mismatch once per run (commit f921b50).

4 Not checked
=============

The motion rate at eight lanes is a figure of the two motion cases only.
The specification expects the luma reads to limit eight lanes when every
candidate window is refilled, and whether these cases reach that load was
not examined. LANES values 3, 5, 6 and 7 were not run. Coverage and mutants
were not measured at four or eight lanes, and no netlist was built at either
value. A trial in the simulator's four-state mode, outside ``make lanes``,
also passed all 24 runs with the same figures at four and eight lanes.
Whether that mode takes the Verilator plusargs of the ``reset_both`` run,
which set a random start state, was not checked.
