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
R1     8e77ce3     2        sign-off (stopped)      +1.029    0          +0.052    15 (adj.)   0      1.176
R2     a8c9572     2        SIGNOFF PASS            +1.298    0          +0.081    15 (adj.)   0      1.176
R3     1fff6ba     2        SIGNOFF PASS, release   +1.298    0          +0.081    15 (adj.)   0      1.176
R4     4b49094     2        SIGNOFF PASS, release   +1.298    0          +0.081    15 (adj.)   0      1.176
R5     eb089ab     2        SIGNOFF PASS, release   +1.298    0          +0.081    15 (adj.)   0      1.176
S1     3b1ab95     2        sign-off, 29 passed     +0.642    0          +0.086    12 (adj.)   0      0.945
R6     5b3b94a     2        SIGNOFF PASS, release   +0.642    0          +0.086    12 (adj.)   0      0.945
R7     d3b7194     2        SIGNOFF PASS, release   +0.642    0          +0.086    n/m         0      0.957
R8     3ce80d6     2        sign-off, goals open    +0.642    0          +0.086    n/m         0      0.957
R9     8b66065     2        routed, layout checks   +0.437    0          +0.087    n/m         n/m    0.954
P5-1   2db87af     2        routed, power           +0.46     0          +0.05     n/m         n/m    n/m
P5-2   c72ab44     2        routed, power           +0.71     0          +0.09     n/m         n/m    0.923
P5-3   26d4163     2        routed, power           +0.28     0          +0.08     n/m         n/m    n/m
R10    488528a     2        SIGNOFF PASS, release   +0.634    0          +0.090    n/m         0      0.929
B1     3e4f341     2        routed, timing          +0.315    0          +0.065    n/m         n/m    n/m
B2     9e57164     2        sign-off, 25 passed     +0.563    0          +0.075    n/m         0      0.957
B3     f5b7755     2        SIGNOFF OPEN            +0.517    0          +0.075    n/m         0      0.952
R11    68aa93c     2        SIGNOFF FAIL, release   +0.517    0          +0.075    n/m         0      0.952
R12    81715ad     2        SIGNOFF PASS, release   +0.517    0          +0.075    n/m         0      0.952
G1     1809e4f     2        routed, power           +0.330    0          +0.084    n/m         n/m    0.945
G2     n/c         2        routed                  +0.407    0          +0.081    n/m         n/m    0.939
G3     n/c         2        routed                  +0.325    0          +0.050    n/m         n/m    0.930
G4     28ccbdc     2        SIGNOFF PASS, record    +0.480    0          +0.061    n/m         0      0.929
R13    a0816c4     2        SIGNOFF PASS, release   +0.480    0          +0.061    n/m         0      0.929
H1     d39d607     2        hand-off views          n/m       n/m        n/m       n/m         n/m    n/m
R14    8a68c41     2        SIGNOFF PASS, release   +0.480    0          +0.061    n/m         0      0.929
V1     n/c         2        global routes, placed   +0.202    0          n/m       286 (adj.)  n/a    n/m
V2     e1c2715     2        sign-off, 20 passed     +0.365    0          +0.045    n/m         n/m    0.935
V3     575b7c4     2        sign-off, timing        +0.777    0          +0.043    n/m         n/m    n/m
R15a   575b7c4     2        record, whole DRC       +0.777    0          +0.043    n/m         0      0.937
R15    815e495     2        SIGNOFF PASS, release   +0.777    0          +0.043    n/m         0      0.937
C1     9772f25     2        routed, reset clear     n/m       n/m        n/m       n/m         n/m    n/m
R16a   956793b     2        record, whole DRC       +0.508    0          +0.048    344 (adj.)  0      0.936
R16b   236ea33     2        record, whole DRC       +0.567    0          +0.073    2 (adj.)    0      0.932
R16    ccf6eee     2        SIGNOFF PASS, held      +0.567    0          +0.073    2 (adj.)    0      0.932
R17a   f11de8f     2        record, whole DRC       +0.505    0          +0.034    463 (adj.)  0      0.936
R17    fa1df8a     2        SIGNOFF PASS, release   +0.609    0          +0.062    4 (adj.)    0      0.935
=====  ==========  =======  ======================  ========  =========  ========  ==========  =====  ============

For P1, hold is the worst hold slack at the slow corner with ideal clocks
before any hold repair, and overflow comes from a global-route estimate made
outside the flow. For R1 to R7 and S1, hold is at the fast corner after the clock
tree, R1's slacks come from the flow's own extraction and those of R2 to R7 and
S1 from the sign-off command, overflow counts tracks over the global router's adjusted
capacity (all on edges with free real tracks), and DRC counts the router's
markers (R1) and the kit deck's main rules (R2 to R7, S1). R7 is the ECO of
release 1.2 on R6's database, whose stage routes only the touched nets
incrementally and reports no global-route overflow, and its area includes
the spare cells. R8 is the metal-only ECO of release 1.2.1 on R7's
database; it passed every check but two goals that stand open in the pending
list, and its area is R7's. R9 is release 1.3 with the spares placed by
the base flow and the trial edit; its slacks are the flow's own, it ran
sign-off's routing, antenna and LVS checks only, and its area includes the
spare cells. P5-1 to P5-3 are the builds of record P5 (the folded RTL of
release 1.2.1, the gate merge, and the RTL recoveries with it, all without
the spares); their slacks are the flow's own and their figure is
sign-off's power. R10 is release 1.3 from a clean checkout, with slacks,
DRC and area from the sign-off command. S1 passed every
check but the record of release 1.0.1's figures, which its recording run
renewed. "n/m" marks a figure that the run did not measure, and
"n/a" a check that does not apply before routing. B1 to B3 are release 1.3
at 7.692 ns and the builds of release 1.4. B1's slacks are sign-off's from
its ``slack`` check alone. B2 and B3 ran the whole command, which stopped on
the testbench's ``ring_sweep`` watchdog in four checks (B2 before the pending
list named them, B3 with them listed), and their area includes the spare
cells. R11 is release 1.4 from clean checkouts, with the same layout as B3;
its release bars take no open item, so the four listed checks give SIGNOFF
FAIL there. G1 to G4 are the builds of release 1.5 before its release run:
G1 to G3 give the flow's own slacks, and G2 and G3 were built from an
uncommitted tree ("n/c") whose changes landed in 28ccbdc. G4 ran the whole
command as the recording run, which wrote ``signoff.csv``, with slacks,
DRC and area from it. R13 is release 1.5 from clean checkouts, with the
same layout as G4. H1 wrote and checked the hand-off views again on R13's
database, and measured no layout figure. R14 is release 1.5 with the mended
hand-off from a clean checkout, with R13's layout files byte for byte.
V1 and V2 are builds of the derivative ``mcdi_tall``. V1's figures are those
of its chosen placement (A1), built from an uncommitted tree whose changes
landed in b949215 and e1c2715, with the overflow of global routes made on the
placed stage. V2 is the routed build of e1c2715 with sign-off's timing,
layout and logic checks alone, whose slacks and area come from that run.
V3 is the routed build of 575b7c4 with sign-off's slack and clock checks
alone.
R15a is the derivative's clean build of 575b7c4, with the recording run of
its size, placement, routing, power, slack and constraint checks and the
whole DRC deck. R15 is release 1.6 from a clean checkout; its row gives the
derivative's figures, and the block's equal those of R14. C1 rebuilt release
1.6's layouts and ran the reset clear check alone, which failed in both.
R16a is the clean build of both layouts with the port clear trees, with the
recording run of each; its row gives the derivative's figures and its whole
DRC deck, since the block's layout was replaced. R16b is the block's clean
build with the derivative's tree settings, with its recording run and whole
DRC deck. R16 is the release 1.6.1 candidate from a clean checkout; its row
gives the block's figures, and the derivative's equal those of R16a. It is
held back because the block's reset pins' bound misses its target.
R17a is the clean build of both layouts with the reset pins' nets kept
through the tree stage's repair, each in its own checkout, with the
recording run and the whole DRC deck of each; its row gives the
derivative's figures. R17 is release 1.6.2 from two clean checkouts, one a
layout; its row gives the block's figures, and the derivative's equal those
of R17a.

2 Records
=========

Each run that decided something has a record of its own beside this table:

======  ===================================================
Run     Record
======  ===================================================
P1, P2  First synthesis and placement (p1_first_placement)
P3      Sizing by match-error lanes (p3_sizing)
F1      Bench, coverage and mutants (f1_function)
F2      Register writes and mutant tests (f2_bench)
R1      First routed block and sign-off (r1_first_route)
R2      Whole sign-off run, SIGNOFF PASS (r2_signoff)
R3      Release sign-off of the ECO round's database
        (r3_release_signoff, worst paths in r3_paths)
R4      Release 1.0: make signoff and make handoff from a
        clean checkout (r4_release)
R5      Release 1.0.1: make signoff, make lanes, make
        handoff and make drc-full from a clean checkout
        (r5_release)
F3      Field start, field launch and the abort hold-off at
        the ports (f3_interface)
L1      Testbench at two, four and eight lanes (l1_lanes)
U1      Size by unit, alone and in the final netlist
        (u1_unit_size)
D1      DRC with the kit's extra rules (d1_drc_full)
F4      Proof and lockstep runs of the linger survivor
        (f4_survivor)
P4      Block-level cell classes: SRAM tie cells, SRAM
        clock branches, test control trees (p4_area)
F5      Function checks of release 1.1 (f5_function)
L2      Rates at two, four and eight lanes with the
        luma-load cases (l2_lanes)
U2      Size by unit of release 1.1 (specification,
        section 2; the same figures in S1)
S1      Sign-off of the release 1.1 freeze (s1_signoff,
        worst paths in s1_paths)
R6      Release 1.1: make signoff, make lanes, make
        handoff, make unit-size and make drc-full from a
        clean checkout (r6_release)
R7      Release 1.2, the ECO on release 1.1's database:
        make signoff of both configurations, lanes,
        hand-off and the whole DRC deck from a clean
        checkout (r7_release)
R8      Release 1.2.1, the metal-only ECO on release
        1.2's database: make signoff of the three
        configurations, lanes, mutants, hand-off and the
        whole DRC deck from a clean checkout (r8_release,
        worst paths in r8_paths)
R9      Spares in the base flow of release 1.3 and a trial
        metal-only edit of a revision bit (r9_spares)
P5      Power recoveries of release 1.3, each judged by
        sign-off's power on its routed build (p5_power)
R10     Release 1.3: make signoff with the trial edit, lanes,
        the comparisons with release 1.2.1, hand-off and
        the whole DRC deck from a clean checkout
        (r10_release, worst paths in r10_paths, power in
        r10_power)
B1-B3   Release 1.3 at 7.692 ns and the builds of release
        1.4 before its release run (b1_baseline, path groups
        of B1 in b1_groups)
R11     Release 1.4: make signoff with the trial edit and the
        function checks at 8.695 ns, lanes at both clocks,
        the comparisons with release 1.3, hand-off and the
        whole DRC deck from clean checkouts (r11_release,
        worst paths in r11_paths, power in r11_power)
W1      Lengths of every bench run at four core clocks and
        the watchdogs of release 1.4.1 (w1_watchdog)
T1-T5   Tree stage again on the placements of R10 and R11 at
        both clocks, and with the clock gates moved
        (t1_tree)
R12     Release 1.4.1: make signoff with the trial edit,
        check-layout on two checkouts, lanes at both clocks,
        the comparisons with release 1.3, hand-off, tree depth
        and the whole DRC deck from clean checkouts
        (r12_release)
G1-G4   Clock gate placement, hold repair by missed ends,
        and hold on global routes only, on the netlist of
        release 1.5 (g1_tree)
R13     Release 1.5: make signoff with the trial edit and
        the release tests, hand-off, tree depth and hold
        paths, lanes at both clocks, and the whole DRC deck
        with check-layout from a second clean checkout
        (r13_release, worst paths in r13_paths, power in
        r13_power)
H1      Hand-off timing models of release 1.5 timed as
        sign-off times them, on R13's database (h1_model)
R14     Release 1.5 with its mended hand-off: make signoff,
        check-layout, hand-off and its bad inputs from a
        clean checkout (r14_release)
V1      SRAM arrangements of the derivative ``mcdi_tall``
        at placement, with global routes of the placed
        stage (v1_floorplan)
V2      Clock tree of the derivative: root, skew bound and
        clock pin, on fixed placements (v2_tree)
V3      Reset pins' bound of the derivative: the first
        stages of the reset synchronizers held under the
        reset pins (v3_reset)
R15     Release 1.6: make signoff of both layouts,
        hand-off, tree depth and hold paths of both, and
        the derivative's whole DRC deck on its first clean
        build R15a (r15_release, worst paths of the
        derivative in r15_paths, power in r15_power)
C1-R16  Reset clear of the port registers: the check on
        release 1.6's layouts, the port clear trees, the
        block's tree settings, and the 1.6.1 candidate's
        make signoff, hand-off and whole DRC decks
        (r16_release, worst paths in r16_paths)
R17a,   Release 1.6.2: the reset pins' nets kept through
R17     the tree stage's repair, make signoff, hand-off,
        tree depth and hold paths of both layouts, and
        both whole DRC decks (r17_release, worst paths
        in r17_paths and r17_tall_paths)
======  ===================================================

The figures of the last whole sign-off run of the block (``mcdi``) are kept
in ``signoff.csv``, recorded for release 1.5 by the recording run of build
G4, and those of the derivative (``mcdi_tall``) under its own name, recorded
for release 1.6 in run R15a. Both were recorded again for release 1.6.2,
each by the recording run of its layout's clean build in run R17a. The
release bars refuse to write it, so it is written by a recording run of the
same build as the release run (R3).
