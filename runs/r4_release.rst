==========================
R4: release 1.0 sign-off
==========================

R4 is the release run of release 1.0, on commit 4b49094. A
clean checkout with an empty build folder ran ``make signoff`` and then ``make
handoff``, from 12:43 to 13:15 UTC. ``make signoff`` built the flow from RTL
to GDS (184 s of stages at 8 threads), ran the whole sign-off command at the
release bars and then the project's checks, in 1,680 s in all. The command
ended with ``SIGNOFF PASS mcdi: 30 passed`` and every project check passed.
``make handoff`` then built the ten views and read each back in 174 s.

1 Verdicts
==========

The command's summary lines and the project's checks were:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  bench        16 of 16 items passed, 47 s
   PASS  placement    3 of 3 items passed, 57 s
   PASS  structure    6 of 6 items passed, 64 s
   PASS  antenna      1 of 1 items passed, 119 s
   PASS  grid         7 of 7 items passed, 119 s
   PASS  macros       7 of 7 items passed, 170 s
   PASS  parasitics   3 of 3 items passed, 181 s
   PASS  electrical   19 of 19 items passed, 181 s
   PASS  crossings    7 of 7 items passed, 193 s
   PASS  slack        36 of 36 items passed, 194 s
   PASS  corners      12 of 12 items passed, 198 s
   PASS  equiv        6 of 6 items passed, 214 s
   PASS  coverage     3 of 3 items passed, 222 s
   PASS  exceptions   3 of 3 items passed, 509 s
   PASS  clocks       16 of 16 items passed, 513 s
   PASS  constrained  19 of 19 items passed, 513 s
   PASS  sdc          23 of 23 items passed, 515 s
   PASS  routing      6 of 6 items passed, 966 s
   PASS  mutants      2 of 2 items passed, 1038 s
   PASS  power        4 of 4 items passed, 1040 s
   PASS  gatesim      24 of 24 items passed, 1042 s
   PASS  lvs          10 of 10 items passed, 1236 s
   PASS  ir           2 of 2 items passed, 1325 s
   PASS  drc          3 of 3 items passed, 1349 s
   PASS  rtl          7 of 7 items passed, 1354 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mcdi: 30 passed; not applicable: frozen, rebuilt, levels, faults
   tracker-loop: PASS, worst slack 1.408 ns on the final layout, parasitics extracted by the flow, build/mcdi/final.spef
   clock-check: PASS on the final layout, parasitics extracted by the flow, build/mcdi/final.spef
   four-state: PASS
   xbus-latency: PASS, every beat out exactly 2 clk cycles after it went in
   scan-shift: PASS, every chain delivers its pattern after exactly its length, with no X

The repair round again found nothing under its margins and passed the routed
database through. Every figure of the record equals R3's (setup +1.298 ns,
hold +0.081 ns, power 52.09 mW, IR drop 0.068%), as the flow is run with a
fixed thread count and repeats exactly.

2 Hand-off views
================

``make handoff`` built the views into ``build/handoff/`` from the final
database and read each back:

.. code-block:: text

   compare ports slow: 1144 slacks of 572 ports, largest difference -8.0 ps at ring_out_valid (setup, 10.4490 ns through the model, 10.4570 ns flat), bound 20 ps
   compare ports fast: 1144 slacks of 572 ports, largest difference -4.4 ps at out_valid (setup, 3.8162 ns through the model, 3.8206 ns flat), bound 20 ps
   equiv: PASS
   handoff: 10 views in build/handoff, each read back

``make handoff-test`` then ran on the same build, and each of its 17 bad
inputs failed its read-back with the expected message.

3 Not run
=========

As in R3: the kit's extra DRC rules and the density rules, equivalence with
``test_mode`` at 1, and glitch power. Power and IR drop are estimates at the
typical corner. The corner SPEF files of the hand-off scale one nominal
extraction and were not compared with the sign-off command's own extraction.
