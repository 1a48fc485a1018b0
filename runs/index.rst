==========================
Holbrook-MCDI Run Records
==========================

1 Runs
======

Every run that decided something is listed below, with the stage it reached
and its figures. Slack is setup slack in ``func`` at the slow corner (1.08 V,
125 C) with 5% derates and the clock uncertainty. Before the clock tree the
clocks are ideal. Area is the placed standard-cell area without the SRAMs
(1.201 mm2 for all eight).

=====  ==========  =======  ======================  ========  =========  ========  ==========  =====  ============
Run    Commit      LANES    Stage reached           WNS (ns)  TNS (ns)   Hold      Overflow    DRC    Area (mm2)
=====  ==========  =======  ======================  ========  =========  ========  ==========  =====  ============
P1     dd49c44     4        detailed placement      +1.104    0          -0.64     11 (est.)   n/a    1.235
P2     3a47fe9     4        detailed placement      +0.903    0          n/m       n/m         n/a    1.246
P3-2   5af51f3     2        detailed placement      +0.618    0          n/m       n/m         n/a    1.215
P3-4   5af51f3     4        detailed placement      +0.903    0          n/m       n/m         n/a    1.246
P3-8   5af51f3     8        detailed placement      +1.029    0          n/m       n/m         n/a    1.319
=====  ==========  =======  ======================  ========  =========  ========  ==========  =====  ============

Hold is the worst hold slack at the slow corner with ideal clocks, before any
hold repair (P1 only). Overflow is from a global-route estimate made outside
the flow (P1 only). "n/m" marks a figure that the run did not measure, and
"n/a" a check that does not apply before routing.

2 Records
=========

Each run that decided something has a record of its own beside this table:

======  ===================================================
Run     Record
======  ===================================================
P1, P2  First synthesis and placement (p1_first_placement)
P3      Sizing by match-error lanes (p3_sizing)
F1      Bench, coverage and mutants (f1_function)
======  ===================================================
