=====================================
R2: whole sign-off run, SIGNOFF PASS
=====================================

R2 built commit a8c9572 from a clean clone through every stage (the flow took
2 min 31 s at 8 threads) and ran the whole sign-off command with the
configuration of commit c3d3f9d, in 35 min 17 s at 10 cores. The command
ended with ``SIGNOFF PASS mcdi: 29 passed``. The figures were recorded in
``runs/signoff.csv`` by that run (``--record``).

Two changes since R1 decided it. The scan output buffers lost the brackets
in their names, so the extracted parasitics annotate every loaded net (the
parasitics check went from 16 unannotated nets to none, and power and IR drop
could run). The kit's extra DRC rules were left out, as a release run of a
block over 10,000 cells does (``[decks] extra_rules = false``). In R1 they
were still running after 25 minutes.

The command's summary lines were:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  bench        16 of 16 items passed, 54 s
   PASS  structure    6 of 6 items passed, 60 s
   PASS  placement    3 of 3 items passed, 79 s
   PASS  antenna      1 of 1 items passed, 153 s
   PASS  grid         7 of 7 items passed, 158 s
   PASS  macros       7 of 7 items passed, 200 s
   PASS  crossings    7 of 7 items passed, 203 s
   PASS  coverage     3 of 3 items passed, 241 s
   PASS  equiv        6 of 6 items passed, 249 s
   PASS  parasitics   3 of 3 items passed, 280 s
   PASS  electrical   19 of 19 items passed, 281 s
   PASS  corners      12 of 12 items passed, 290 s
   PASS  slack        36 of 36 items passed, 290 s
   PASS  exceptions   3 of 3 items passed, 597 s
   PASS  constrained  19 of 19 items passed, 598 s
   PASS  clocks       16 of 16 items passed, 598 s
   PASS  sdc          23 of 23 items passed, 603 s
   PASS  routing      6 of 6 items passed, 1240 s
   PASS  power        4 of 4 items passed, 1626 s
   PASS  lvs          10 of 10 items passed, 1643 s
   PASS  gatesim      24 of 24 items passed, 1658 s
   PASS  mutants      2 of 2 items passed, 1747 s
   PASS  drc          3 of 3 items passed, 1874 s
   PASS  ir           2 of 2 items passed, 2001 s
   PASS  rtl          7 of 7 items passed, 2100 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared

The main figures of the run are given below.

==================================  =====================
Figure                              Value
==================================  =====================
Setup slack, func, slow corner      +1.298 ns
Hold slack, func, fast corner       +0.081 ns
Setup slack, shift, slow corner     +3.594 ns
Hold slack, shift, fast corner      +0.081 ns
Clock latency / skew (clk, slow)    2.143 ns / 0.241 ns
Port skew                           0.146 ns
Clock pin slew, typical             110 ps
Power (workload, typical)           52.08 mW
Static IR drop                      0.068% (0.81 mV)
DRC markers (main rules)            0
Synthesized cells                   47,563
Cell area                           1,176,010 um2
Die area                            4,288,540 um2
Wire length                         4.23 m
==================================  =====================

The project's own checks (``make checks``) then ran on the same build in
3 min 27 s, and each passed:

.. code-block:: text

   tracker-loop: PASS, worst slack 1.408 ns on the final layout, parasitics extracted by the flow, build/mcdi/final.spef
   clock-check: PASS on the final layout, parasitics extracted by the flow, build/mcdi/final.spef
   four-state: PASS
   xbus-latency: PASS, every beat out exactly 2 clk cycles after it went in
   scan-shift: PASS, every chain delivers its pattern after exactly its length, with no X

Not run by the command: the kit's extra DRC rules, and the ECO round's
database (sign-off reads the routed database before it). Power and IR drop
rest on the typical corner and on feed points every 150 um where the chip's
TopMetal2 rails are assumed to cross the straps (Holbrook-MCDI Integration
Notes, section 3).
