================================================
R3: release sign-off of the ECO round's database
================================================

R3 built commit 1fff6ba from a clean clone with an empty build folder and ran
``make signoff``: the flow from RTL to GDS, including the repair round, then
``signoff run signoff/mcdi.toml --release`` on the final database, then the
project's own checks. The make run took 42 min 37 s (flow 3 min at 8
threads). The command ended with ``SIGNOFF PASS mcdi: 30 passed`` at the
release bars, and every project check passed.

Three changes since R2 decided it. The outline is now entered as the figures
fixed at RTL freeze, and the locked limits hold the die area as a goal. The
repair round runs between routing and the final database, so the GDS and
every view are built from its result and sign-off reads it. The bench gained
the geometry-write case of review finding 13 and the tests of run record F2.

1 Repair round
==============

The round read an extraction of the routed database (``route.spef``) and
found every slack above the flow's margins (0.10 ns setup, 0.05 ns hold) and
no slew, capacitance or fanout violation, so it passed the routed database
through unchanged. Its report (``eco_report.rpt``) was:

.. code-block:: text

   eco: before, route.spef: slow setup 1.029 hold 0.167, fast setup 3.403 hold 0.052 ns
   eco: the round found nothing to repair; eco.odb is route.odb unchanged
   eco: after, eco.spef: slow setup 1.029 hold 0.167, fast setup 3.403 hold 0.052 ns

The editing path of the round was run once outside the release, on a copy
of the same build with the hold margin raised to 0.10 ns. It added 1,375
buffers and delay cells, resized 46, moved none, routed 2,489 nets again with
no router or antenna violation, and its own extraction gave a fast-corner hold
slack of 0.125 ns, up from 0.052 ns. That database was not signed off.

2 Sign-off
==========

The command's summary lines were:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  bench        16 of 16 items passed, 43 s
   PASS  placement    3 of 3 items passed, 57 s
   PASS  structure    6 of 6 items passed, 65 s
   PASS  antenna      1 of 1 items passed, 136 s
   PASS  grid         7 of 7 items passed, 146 s
   PASS  crossings    7 of 7 items passed, 220 s
   PASS  macros       7 of 7 items passed, 221 s
   PASS  parasitics   3 of 3 items passed, 244 s
   PASS  electrical   19 of 19 items passed, 246 s
   PASS  equiv        6 of 6 items passed, 252 s
   PASS  slack        36 of 36 items passed, 256 s
   PASS  corners      12 of 12 items passed, 266 s
   PASS  coverage     3 of 3 items passed, 269 s
   PASS  exceptions   3 of 3 items passed, 826 s
   PASS  clocks       16 of 16 items passed, 827 s
   PASS  constrained  19 of 19 items passed, 828 s
   PASS  sdc          23 of 23 items passed, 844 s
   PASS  routing      6 of 6 items passed, 1578 s
   PASS  mutants      2 of 2 items passed, 1903 s
   PASS  gatesim      24 of 24 items passed, 1954 s
   PASS  power        4 of 4 items passed, 2051 s
   PASS  rtl          7 of 7 items passed, 2151 s
   PASS  lvs          10 of 10 items passed, 2154 s
   PASS  drc          3 of 3 items passed, 2286 s
   PASS  ir           2 of 2 items passed, 2396 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mcdi: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars refuse to write the record, so the figures in
``signoff.csv`` were written by a recording run of the same build (``make
signoff-record``, 40 min 16 s, also SIGNOFF PASS). The release run's record
check held its own figures to that file and passed. The figures are compared
with R2 in the table below.

====================================  =================  =================
Figure                                R2                 R3
====================================  =================  =================
Setup slack, func, slow corner        +1.298 ns          +1.298 ns
Hold slack, func, fast corner         +0.081 ns          +0.081 ns
Setup slack, shift, slow corner       +3.594 ns          +3.594 ns
Hold slack, shift, fast corner        +0.081 ns          +0.081 ns
Clock latency / skew (clk, slow)      2.143 / 0.241 ns   2.143 / 0.241 ns
Port skew                             0.146 ns           0.146 ns
Clock pin slew, typical               110 ps             110 ps
Power (workload, typical)             52.08 mW           52.09 mW
Static IR drop                        0.068%             0.068% (0.81 mV)
DRC markers (main rules)              0                  0
Die area                              4,288,543 um2      4,288,543 um2
Mutants caught (all / control)        27/30, 17/20       28/30, 17/20
Bench time                            20.8 s             26.3 s
Verdict                               SIGNOFF PASS       SIGNOFF PASS,
                                                         release bars
====================================  =================  =================

The layout is the same as R2's, because the frozen outline equals the one that
R2 derived and the round changed nothing, so the timing, DRC and IR figures
repeat exactly. Power moved by 0.002 mW. The layout did not change, but the
workload run's register reads did, with the bench's new peak monitor (run
record F2).

The worst path of each group (SRAM reads, tracker loop, the three through-bus
segments, every port interface, resets and crossings) in both modes is listed
in the R3 worst-path page, generated from this run's timing folder.

3 Project checks
================

``make checks`` ran on the same build and each check passed:

.. code-block:: text

   tracker-loop: PASS, worst slack 1.408 ns on the final layout, parasitics extracted by the flow, build/mcdi/final.spef
   clock-check: PASS on the final layout, parasitics extracted by the flow, build/mcdi/final.spef
   four-state: PASS
   xbus-latency: PASS, every beat out exactly 2 clk cycles after it went in
   scan-shift: PASS, every chain delivers its pattern after exactly its length, with no X

The tracker-loop check now requires slack above zero.

4 Power and IR drop
===================

The power figure of 52.09 mW is the workload run on the final netlist at the
typical corner (1.20 V, 25 C) with extracted parasitics. It includes the
eight SRAMs, 11.69 mW together, from the kit's typical Liberty model of the
macro (its internal power tables, with no leakage given), and the IR-drop
analysis draws that same power, SRAMs included. Both figures are therefore
estimates: they rest on a typical-only corner and on an abstract SRAM model,
and leave out glitch power, since the activity comes from a run without cell
delays.

5 Not run
=========

The kit's extra DRC rules were not run, as the release bars leave them out for
a block of over 10,000 cells, and the density rules were not checked (no fill
is added to the GDS). Equivalence holds ``scan_en`` and ``test_mode`` at 0,
so the test paths rest on the scan shift simulation. The mutant survivors are
those of run record F2. Two points of the Port and Register Interface were
found unclear while its bench case was written: "field start" names both the
cycle in which the start conditions hold and the cycle in which the four first
beats are taken, and the seven cycles after an abort in which no field can
start are not stated. Nothing failed, so nothing stands in the pending list.
