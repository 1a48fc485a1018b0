=========================
R7: release 1.2 sign-off
=========================

R7 is the release run of release 1.2, on commit d3b7194. A clean checkout
with an empty build folder ran ``make signoff`` from 02:35 to 03:05 UTC: the
flow rebuilt release 1.1 into ``build/mcdi`` from the frozen RTL and scripts,
the sign-off command and the project's checks ran on it, and the ECO of
release 1.2 (Specification 12) then ran on its final database into
``build/eco``, followed by the sign-off command on the ECO configuration and
the project's checks on the ECO's database, netlist and patched RTL. ``make
lanes``, ``make eco-lanes``, ``make unit-size``, ``make eco-handoff`` and
``make eco-handoff-test`` followed, and the ``drc`` check with the kit's
extra rules ran on the ECO's GDS beside the hand-off (the command of ``make
eco-drc-full``). CI (``.ci/run``, empty home folder) passed on a second clean
checkout of the same commit in 471 s.

1 Verdicts
==========

``make signoff`` took 1,832 s. Both configurations passed every check at the
release bars, ``record`` among them against ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS mcdi: 30 passed; not applicable: frozen, rebuilt, levels, faults
   check-base: PASS, build/mcdi holds release 1.1's final DEF and netlist
   PASS  frozen       7 of 7 items passed, 230 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mcdi_eco: 31 passed; not applicable: rebuilt, levels, faults

The project's checks passed on both builds. On the ECO's final database and
netlist they gave:

.. code-block:: text

   tracker-loop: PASS, worst slack 1.191 ns on the final layout, parasitics extracted by the flow, build/eco/final.spef
   clock-check: PASS on the final layout, parasitics extracted by the flow, build/eco/final.spef
   four-state: PASS
   xbus-latency: PASS, every beat out exactly 2 clk cycles after it went in
   scan-shift: PASS, every chain delivers its pattern after exactly its length, with no X
   PASS cell count: 49627 cells without fill, at most 50000
   spares apart: 852 cells, 10596.1 um2
   eco-frozen: PASS, signoff/mcdi_eco.frozen.toml holds the 194 removed cells and 38 spare flip-flops of the ECO stage
   eco-spares: 0 registers beyond 200 um (reach 150 and island spread 50)
   eco-spares-test: PASS, eco-spares: 2126 registers beyond 40 um (reach 40 and island spread 0)

The four-state simulation ran on the patched RTL, and the scan shift
simulation took its chain lengths from release 1.1's stitching report, so
each of the eight chains kept its length (1,206 or 1,207 on ``clk``, 86 on
``ring_clk``). The ECO configuration's goals held the cell area with the
spares (956,706 um2, at most 1,000,000), the die area, the field cycles,
cells added (1,022, at most 1,150), nets rerouted (1,121, at most 1,330),
cells moved and resized (0) and the workload power (47.31 mW, at most 47.40).

The rebuilt release 1.1 equals R6 byte for byte in its final DEF and netlist
(``make check-base``). The checksums of both releases' views were:

=========================  ==================================================================
File                       sha256
=========================  ==================================================================
1.1 ``final.def``          3e10ffb052d5e7941ffe48c3c0f716271e557fe7096664438191aa61f43f8132
1.1 ``final.v``            081de7025c4916124a7531e43f2b90ac22dd536c6d9f82b0d25b86a4351a2d14
1.2 ``final.def``          a49ffad9a1b19232ccff20ac4bc941abd4fcac7f465ae6d82dffcb7d4f9c691d
1.2 ``final.v``            cc45702307aafd5b626f3eff2bbd13df8245cb23f81ad9661f6f79f8d8d87c32
1.2 ``final.gds``          80e13566f44f9c1a27376fadad1b348c7fd655a4a5389805ea295a2cdbdf0e96
=========================  ==================================================================

The ECO's final DEF is also equal to that of the ECO build in the working
tree before the release commit, so the stage repeats exactly at 8 threads.
The stream carries the time it was written, so the GDS of release 1.1 is not
compared.

``make lanes`` passed the 12 bench runs at four and eight lanes in 32 s, and
``make eco-lanes`` the 36 runs of the patched bench on the patched RTL at two,
four and eight lanes in 49 s, with the figures of run L2 (1,337,513,
1,267,195 and 1,236,213 field cycles; 4.025 and 4.030, 1.999 and 1.999,
1.105 and 1.127 cycles a pixel in the motion fields). ``make unit-size`` gave
the table of run U2.

``make eco-handoff`` built the ten views from the ECO's final database, on
the patched RTL, and read each back, the netlist by equivalence with the
patched RTL. The Liberty models differ from flat timing of the routed block
by at most 9.7 ps at the slow corner (``line_prev_field[1]``) and 4.0 ps at
the fast corner (``line_next_data[28]``), against a bound of 20 ps. ``make
eco-handoff-test`` then caught each of its 17 bad inputs on these views. A
first ECO hand-off, before the release commit, had compared the ECO's netlist
with release 1.1's RTL and ended without a proof at the read logic. The rule
now passes the patched RTL.

The ``drc`` check with the kit's extra rules (``-D decks=full``, the command
of ``make eco-drc-full``) ran on the ECO's GDS in 1,960 s beside the hand-off.
It ran all 862 rules and found no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1958 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

2 ECO stage
===========

The stage's report on the routed database of release 1.1:

.. code-block:: text

   eco-logic: 30546 endpoints compared with 4096 random patterns
   eco-logic: 17 changed inputs, 17 shown by the patterns and 0 more reached by new named cells
   logic: 17 register inputs moved, 234 cells copied, 16 named cells added, 194 cells and 194 nets of the old logic removed
   electrical: 0 slew, 0 capacitance, 3 fanout violations at placement
   electrical: 0 slew, 0 capacitance, 0 fanout violations after repair
   repair: 12 cells added
   fill: 128943 start fillers restored, 1313 under new cells removed
   routing: 693 nets routed again
   checks: 0 router violations, 0 antenna violations
   eco: the round found nothing to repair; eco.odb is route.odb unchanged

The cells that the stage added are given by class in the table below. The
sign-off command's ``cells_added`` (1,022) counts the cells with a
connection, so it leaves out the 38 free tiehi, the 38 free tielo and the 16
revision spare ties, and it leaves fill out.

============================================  =======  ===============
Class                                         Cells    In cells_added
============================================  =======  ===============
Copied logic (``eco_N``)                      234      234
Repair buffers on the touched nets            12       12
Revision cells                                16       16
Revision spare ties                           16       0
Island gates and flip-flops (38 x 15)         570      570
Island tie cells holding inputs (38 x 5)      190      190
Island free ties (38 x 2)                     76       0
New fillers (``ECO_FILLER_*``)                769      0
============================================  =======  ===============

The frozen check compared the final layout with release 1.1's: ports, pins,
pin order and outline unchanged; no start cell moved or resized; 194 start
cells removed, each named in the exceptions; the 38 spare flip-flops named
there for the clock tree comparison; 1,121 nets rerouted. The stage itself
routed 693 nets again, so the router moved 428 neighbours as well, within
the estimate of half as many again.

A first build of the stage let repair act on every net. It buffered 37 nets,
among them a normalizer net far from the change, which cost the path into
``u_normalizer.cross_re[32]`` 0.12 ns in the flow's report (0.719 to 0.613
ns; sign-off, which reads its own extraction, gave 0.642 ns either way,
since its worst path is elsewhere). Repair now holds every net that no new
cell is on, and adds 12 buffers. The review of the plan (design review
findings 30 to 45) came before this run, and its fixes are in it.

The placed islands are shown below, red, with the copied logic and the
revision cells in the blue frame and the SRAMs grey (``make eco-picture`` on
R7's database, with the picture script of the commit after the release,
which draws the SRAMs instead of the metal layers that hid the frames).

.. image:: ../doc/images/mcdi_eco_spares.png
   :width: 720

3 Before and after
==================

The table compares release 1.1 (R6) with release 1.2 (R7), from the sign-off
command's figures and the project's checks.

====================================  =================  =================
Figure                                R6 (1.1)           R7 (1.2)
====================================  =================  =================
Setup slack, func, slow corner        +0.642 ns          +0.642 ns
Setup slack, shift, slow corner       +3.123 ns          +3.258 ns
Hold slack, fast corner               +0.086 ns          +0.086 ns
Setup slack into the read data        +4.64 ns           +3.97 ns
Tracker loop                          +1.191 ns          +1.191 ns
Static IR drop, VDD / VSS             0.058% / 0.084%    0.058% / 0.084%
Power, clock tree                     11.53 mW           11.54 mW
Power, registers                      17.60 mW           17.60 mW
Power, logic                          6.49 mW            6.50 mW
Power, SRAMs                          11.67 mW           11.67 mW
Power (workload, typical)             47.30 mW           47.31 mW
Cells without fill and spares         49,559             49,627
Spare cells                           0                  852 (10,596 um2)
Cell area without fill                945,406 um2        956,706 um2
Utilization, routed                   55.10%             55.39%
Wire length                           3,706,018 um       3,724,917 um
Coverage, lines / branches            99.69% / 98.96%    99.69% / 98.96%
Mutants caught (all / control)        28/30, 15/20       28/30, 15/20
Field cycles, two lanes               1,337,513          1,337,513
Verdict                               SIGNOFF PASS       SIGNOFF PASS
====================================  =================  =================

The read data of the register file now comes through the copied cones,
whose cells are placed beside their loads, so the setup slack into
``access_rdata`` fell by 0.67 ns and stays over 3.9 ns. The slack into the
read data is from a timing session on each final database with the flow's
extraction, the other slacks from the sign-off command. In ``shift`` the
worst path ends at WIDTH in both runs, and starts at ``access_addr[5]`` in R6
and at ``access_wdata[3]`` in R7; the cause of that change was not traced.
The cells without fill and spares are 49,559 - 194 removed + 234 copied + 16
revision cells + 12 repair buffers = 49,627, and the register file's own
count went from 532 to 597 cells.

4 Rebuilding each release
=========================

Release 1.1 is rebuilt by ``make flow`` (or ``make signoff-base``) into
``build/mcdi`` from ``rtl/``, ``tb/`` and the flow, and ``make check-base``
holds it to the checksums above. Release 1.2 is rebuilt by ``make
eco-final`` into ``build/eco``: it applies ``eco/rtl.patch`` and
``eco/tb.patch`` to copies, synthesizes the patched RTL, and runs the ECO
stage on ``build/mcdi/final.odb``. ``make signoff`` does both and signs off
each.

5 Not run
=========

Equivalence with ``test_mode`` at 1 and glitch power were not run. Power and
IR drop are estimates at the typical corner with the SRAMs from their
Liberty model. No metal-only edit of a spare or of a revision bit was tried.
REVISION is read in the ``ring_sweep`` run only, not in the reset runs
(design review finding 38). The patched bench's moved 0x12 check and the
read-back after the refused write were not seen to fail on a bad input.
