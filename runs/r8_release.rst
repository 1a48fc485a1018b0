===========================
R8: release 1.2.1 sign-off
===========================

R8 is the release run of release 1.2.1, on commit 3ce80d6. A clean checkout
with an empty build folder ran ``make signoff`` from 05:50 to 06:40 UTC
(2,957 s): the flow rebuilt release 1.1 into ``build/mcdi``, the ECO of
release 1.2 rebuilt ``build/eco`` from it, and the metal-only ECO of release
1.2.1 (Specification 13) ran on release 1.2's final database into
``build/metal``. The sign-off command and the project's checks ran on each of
the three. ``make metal-handoff``, ``make metal-handoff-test``, ``make
metal-lanes``, ``make eco-lanes``, ``make lanes``, ``make metal-mutants``,
``make metal-patch-check`` and ``make metal-patch-test`` followed, and ``make
metal-drc-full`` ran last. CI (``.ci/run``, empty home folder) passed on a
clean checkout of commit ca74749, which differs from 3ce80d6 only in the
prerequisites of the sign-off targets, in 730 s beside the first attempt of
this run.

A first attempt on commit ca74749 stopped at the 1.2.1 configuration: its
``equiv`` check found no ``build/metal/synth/mcdi.v``, because no target of
``make signoff`` built the synthesis of the 1.2.1 RTL, which the layout stage
does not need. Commit 3ce80d6 makes the sign-off targets build it, and the
run was started again from a new clean checkout.

1 Verdicts
==========

Releases 1.1 and 1.2 passed every check at the release bars and rebuilt byte
for byte. Release 1.2.1 passed every check but ``goals``, whose two open
items (``signoff/pending``) fail at the release bars, so ``make signoff``
ended with an error after the last configuration:

.. code-block:: text

   SIGNOFF PASS mcdi: 30 passed; not applicable: frozen, rebuilt, levels, faults
   check-base: PASS, build/mcdi holds release 1.1's final DEF and netlist
   SIGNOFF PASS mcdi_eco: 31 passed; not applicable: rebuilt, levels, faults
   check-eco-base: PASS, build/eco holds release 1.2's final DEF and netlist
   PASS  frozen       15 of 15 items passed, 225 s
   FAIL  goals        8 of 10 items passed, 0 s
           fail cells_added: 1 (at most 0) [open: tool: 1 (goal 0). cells_added counts a cell by its connections, ...]
           fail cells_removed: 1 (at most 0) [open: tool: 1 (goal 0). cells_removed counts a cell by its connections, ...]
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL mcdi_metal (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

Release 1.2.1 is therefore not signed off at the release bars. Its two open
goals count cells by their connections: the spare tiehi of REVISION bit 0,
placed in release 1.2 with no connection, counts as added once it drives the
bit, and the tielo that drove the bit, left in place with none, counts as
removed. The frozen table's placement and base_layers items show no cell
added, removed or moved, and the stage's own comparison of all 180,199 cells
(fill included) agrees. A recording run of the same build before the release
commit gave SIGNOFF OPEN with the same two items, and the release run's
``record`` check found every figure equal to it.

The project's checks of release 1.2.1 ran before its sign-off and passed:

.. code-block:: text

   tracker-loop: PASS, worst slack 1.191 ns on the final layout, parasitics extracted by the flow, build/metal/final.spef
   clock-check: PASS on the final layout, parasitics extracted by the flow, build/metal/final.spef
   four-state: PASS
   xbus-latency: PASS, every beat out exactly 2 clk cycles after it went in
   scan-shift: PASS, every chain delivers its pattern after exactly its length, with no X
   PASS cell count: 49628 cells without fill, at most 50000
   spare cells in use: 2
   spares apart: 851 cells, 10588.8 um2
   metal-edit-test: 3 of 3 bad edits stopped as expected

The scan shift simulation took its chain lengths from release 1.1's
stitching report, so every chain kept its length. The four-state simulation
writes CONTROL.ENABLE after WIDTH and LINES since this release, because with
ENABLE at 0 after reset no field, and so no output beat, would come out to
check.

2 Edit
======

The stage took 16 s at 8 threads. It moved the pins given in the table below
by name, each checked against its net at the start.

.. list-table::
   :header-rows: 1
   :widths: 30 6 26 26 12

   * - Cell
     - Pin
     - Net cut
     - Net joined
     - Layers of the new wire
   * - ``u_reg_file.enable$_DFFE_PP1P_``
     - D
     - ``_24796_``
     - ``metal_enable_next`` (new)
     - Metal2, Metal3
   * - ``spare_07_inv_2_1``
     - A
     - ``spare_07_tielo_1_net``
     - ``_24796_``
     - Metal2, Metal3
   * - ``spare_07_inv_2_1``
     - Y
     - open
     - ``metal_enable_next``
     - Metal2, Metal3
   * - ``_55870_``
     - A2
     - ``_02384_``
     - ``_00022_``
     - Metal2, Metal3
   * - ``eco_65``
     - A
     - ``_00022_``
     - ``_02384_``
     - kept wire
   * - ``_33453_``
     - A
     - ``_00022_``
     - ``_02384_``
     - kept wire
   * - ``u_reg_file.g_revision[0].u_tie.g_low.u_cell``
     - L_LO
     - REVISION bit 0
     - open
     - none
   * - ``spare_revision_0``
     - L_HI
     - open
     - REVISION bit 0
     - Metal2, Metal3

Via1 joins every pin, and Via2 joins Metal2 to Metal3. The stage's report
gives the kept wire and the routed nets:

.. code-block:: text

   kept: _00022_, 4 shapes to eco_65/A, for _02384_
   dropped: _00022_, 11 shapes to _33458_/A, u_reg_file.enable$_DFFE_PP1P_/Q, u_scheduler.field_cycles\[0\]$_DFFE_PP0P_/SCD
   kept: _00022_, 4 shapes to _33453_/A, for _02384_
   kept: _02384_ joins its kept wire at (1113.12, 1090.74) on Metal3
   kept: _00022_, 5 shapes on Via3 and above, for _02384_
   route: eco_net_4_Y (Metal2 over spare_revision_0/L_HI)
   held: 50632 nets
   cells: 180199, none added, removed, moved or resized
   upper layers: 5 shapes of the routed nets above Metal3, as at the start
   wire: _00022_ Metal2 9.1 um, Metal3 19.6 um; vias 4 up from Metal1, 4 up from Metal2
   wire: _02384_ Metal2 3.0 um, Metal3 8.1 um, Metal4 71.0 um; vias 3 up from Metal1, 3 up from Metal2, 3 up from Metal3
   wire: _24796_ Metal2 14.8 um, Metal3 70.8 um; vias 2 up from Metal1, 2 up from Metal2
   wire: eco_net_4_Y Metal2 41.7 um, Metal3 28.4 um; vias 2 up from Metal1, 6 up from Metal2
   wire: eco_u_reg_file_g_revision_0_u_tie_g_low_u_cell_L_LO_net Metal2 3.9 um, Metal3 6.4 um; vias 2 up from Metal1, 2 up from Metal2
   wire: metal_enable_next Metal2 15.3 um, Metal3 67.3 um; vias 2 up from Metal1, 2 up from Metal2
   wire: spare_07_tielo_1_net Metal2 19.0 um, Metal3 28.4 um; vias 8 up from Metal1, 8 up from Metal2
   checks: 0 router violations, 0 antenna violations

The spare tie's pin lay under ``eco_net_4_Y``'s Metal2, as design review
finding 40 foresaw, and that net was routed again. The edit took
``spare_07_inv_2_1`` and ``spare_revision_0`` from the spares and gave them
the tielo of bit 0, so the function has 49,628 cells and the spares 851.

3 Frozen comparison and masks
=============================

The frozen check compared the final DEF with release 1.2's:

.. code-block:: text

   pass ports, pins, pin_order, outline, placement, base_layers, clock_tree: 0 changes
   pass layer/Via3, layer/Metal4, layer/Via4, layer/Metal5: 0 changes
   pass layer/TopVia1, layer/TopMetal1, layer/TopVia2, layer/TopMetal2: 0 changes
   figures: cells_added=1 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=7

The drawn layers of the two streams were compared over the whole die by
``flow/metal_masks.py`` on this run's build, after the release commit
(``make metal-masks``, 273 s at 4 threads): every layer was merged and the
two compared by exclusive or. Only four of the 36 layers differ:

.. code-block:: text

   metal-masks: 36 layers compared, 4 differ: 10/0 19/0 29/0 30/0
       layer   shapes   area (um2)
       10/0        29       19.880     Metal2
       19/0        10        0.339     Via1
       29/0        37        1.241     Via2
       30/0        16       51.984     Metal3

The masks that change are therefore Via1, Metal2, Via2 and Metal3. Metal1
(8/0) does not differ, because every Via1 of the edit lands inside a cell's
Metal1 pin. The DEF counts each Via1's Metal1 pad as a shape of its own,
which is why the frozen table cannot name Metal1 among the layers it keeps: a
trial configuration that kept Metal1 failed on those pads. In the window of
the picture, 102 x 134 um around the named cells, ``make metal-picture``
counted the shapes given in the table below.

========  =======  =========
Layer     Added    Removed
========  =======  =========
Via1      6        5
Metal2    26       22
Via2      20       17
Metal3    8        8
Others    0        0
========  =======  =========

The picture below shows the window, with the shapes added in blue, the shapes
removed in red, the unchanged Metal1 to Metal4 in grey and the named cells
framed.

.. image:: ../doc/images/mcdi_metal_edit.png
   :width: 520

4 Before and after
==================

The figures of release 1.2 (run R7, and the same rebuild in this run) and of
release 1.2.1 are given in the table below. The slacks are the sign-off
command's own.

=========================================  ===============  ===============
Figure                                     Release 1.2      Release 1.2.1
=========================================  ===============  ===============
Setup, func, slow corner                   +0.642 ns        +0.642 ns
Setup, shift, slow corner                  +3.258 ns        +3.276 ns
Hold, func and shift, fast corner          +0.086 ns        +0.086 ns
Tracker loop (``make tracker-loop``)       +1.191 ns        +1.191 ns
Power on the workload, typical corner      47.31 mW         47.29 mW
Clock tree                                 11.54 mW         11.54 mW
Registers                                  17.60 mW         17.60 mW
Logic                                      6.50 mW          6.49 mW
SRAMs                                      11.67 mW         11.67 mW
Static IR drop                             0.084%           0.084%
Cells of the function, without fill        49,627           49,628
Spare cells                                852              851
Cell area without fill                     956,706 um2      956,706 um2
Wire length                                3,724,917 um     3,725,074 um
Vias                                       416,130          416,134
=========================================  ===============  ===============

The shift setup slack rose because the worst path of the crossing from
``ring_clk`` to ``clk`` in shift mode ran through ``eco_net_4_Y``, which was
routed again; the worst path of that group now ends at
``u_reg_file.width[3]$_DFFE_PP0P_/D`` (``runs/r8_paths.rst``). Power by group
moves by at most 5 uW, within the change of the workload, whose bench now
starts the block by the start-up sequence.

``make metal-paths`` gave the slacks through the driver of each routed net on
each release's own extraction, in ns. Hold has no check on ``eco_net_4_Y``,
which ends at the register crossing's maximum delay, and the tie nets carry
constants.

======================  ===========  ===========  ===========  ===========
Net, func mode          Setup 1.2    Setup 1.2.1  Hold 1.2     Hold 1.2.1
                                                  (fast)       (fast)
======================  ===========  ===========  ===========  ===========
``_00022_`` (Q)         2.849        2.785        0.181        0.154
``_02384_`` (~Q)        7.361        2.785        0.285        0.432
``_24796_``             4.566        4.307        0.285        0.326
``metal_enable_next``   (new)        4.307        (new)        0.326
``eco_net_4_Y``         4.660        4.671        no check     no check
Whole block             0.719        0.719        0.085        0.085
======================  ===========  ===========  ===========  ===========

The D path lost 0.259 ns, inside the estimate of 0.24 to 0.28 ns of
Specification 13.6. In shift mode the hold slacks are the same and the
flip-flop's nets keep 34 ns of setup.

5 Function
==========

Every bench run of the 1.2.1 bench passed on the 1.2.1 RTL at two lanes in
sign-off (``bench`` 16 of 16, coverage 99.69% of lines and 98.96% of
branches, mutants 28 of 30 and 15 of 20), and at two, four and eight lanes in
``make metal-lanes`` (36 runs, 51 s, field cycles 1,337,513, 1,267,195 and
1,236,213). ``make eco-lanes`` passed the 36 runs of the 1.2 bench on the 1.2
RTL, and ``make lanes`` the 24 runs of the locked bench at four and eight
lanes. The bench's through-bus run resets the core after steps 2, 3, 4 and 6
of the start-up sequence and compares the next field with the model, and the
reset sweep cuts core and ring resets into the sequence's writes.

``make metal-mutants`` caught each of its seven mutants of the 1.2.1 RTL with
its message, and the unmutated copy passed the same runs:

.. code-block:: text

   ok   enable_reset_one: test=xbus, BENCH FAIL: CONTROL reads 0001 after the core reset, 0000 expected
   ok   refused_write_lands: test=ring_sweep, BENCH FAIL: read of 03 answers 0081 with ERR 0, 0080 expected
   ok   request_after_core_reset: test=ring_sweep, BENCH FAIL: read of 10 answers bc1b with ERR 0, 0000 expected
   ok   revision_write_alias: test=parity, BENCH FAIL: read of 10 answers 00c8 with ERR 0, c35a expected
   ok   ring_reset_clears_registers: test=xbus, BENCH FAIL: read of 02 answers 0000 with ERR 0, 0001 expected
   ok   start_ignores_enable: test=reset_core, BENCH FAIL: stream 0 took 324 beats with ENABLE at 0, 2 expected
   ok   unmapped_0x12: test=ring_sweep, BENCH FAIL: read of 12 answers 0000 with ERR 0, 0000 with ERR expected

``make metal-patch-check`` applied both patches at fuzz 0 after release 1.2's,
and ``make metal-patch-test`` refused its three bad patches (empty, reversed
and written against release 1.1's context).

6 Hand-off and whole DRC
========================

``make metal-handoff`` built the ten views from the 1.2.1 database and read
each back, the netlist by equivalence with the 1.2.1 RTL. The Liberty models
differ from flat timing by at most 9.7 ps at the slow corner
(``line_prev_field[1]``) and 4.0 ps at the fast corner
(``line_next_data[28]``), against a bound of 20 ps, and ``make
metal-handoff-test`` caught each of its 17 bad inputs. Before the release
commit the supply netlist check had failed on the tielo that the edit freed,
whose escaped name holds dots and which has no connection: the check took
part of the name for a pin. It now reads pins after the instance name.

The ``drc`` check with the kit's extra rules (``-D decks=full``, ``make
metal-drc-full``) ran on the 1.2.1 GDS in 1,900 s, after the other steps
(section 8). It ran all 862 rules and found no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1891 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

7 Rebuilding each release
=========================

The checksums of the three releases' views in this run are given in the
table below. Those of releases 1.1 and 1.2 equal runs R6 and R7. The 1.2.1
DEF also equals that of the build before the release commit, from which the
recorded figures came.

=========================  ==================================================================
File                       sha256
=========================  ==================================================================
1.1 ``final.def``          3e10ffb052d5e7941ffe48c3c0f716271e557fe7096664438191aa61f43f8132
1.1 ``final.v``            081de7025c4916124a7531e43f2b90ac22dd536c6d9f82b0d25b86a4351a2d14
1.2 ``final.def``          a49ffad9a1b19232ccff20ac4bc941abd4fcac7f465ae6d82dffcb7d4f9c691d
1.2 ``final.v``            cc45702307aafd5b626f3eff2bbd13df8245cb23f81ad9661f6f79f8d8d87c32
1.2.1 ``final.def``        6c30ea3d5a8502c22cd7b63cbae416e8bb71b66c4f6f9f5fdab0b0ba86a2125a
1.2.1 ``final.v``          fc8cba6b4fff0510648392beb07206bce7dbafbe045cc25875530bbbd5d1df71
1.2.1 ``final.gds``        6000be780b2a6d80b17538a60a9f0d58c1d00e7e337f2f7ca68156ec046b6bd9
=========================  ==================================================================

Release 1.1 is rebuilt by ``make flow`` and held by ``make check-base``,
release 1.2 by ``make eco-final`` and ``make check-eco-base``, and release
1.2.1 by ``make metal-final`` (Specification 13.9).

8 Not run or open
=================

The ``drc`` check with the kit's extra rules first failed to start, because
it was launched beside ``make metal-handoff`` on the same build folder and
both rewrote a stage's stamp. It was run again alone on the same build after
the other steps, and passed. The stream comparison (section 3) ran on this
run's build with ``flow/metal_masks.py`` as committed after the release
commit. ``make metal-masks-test`` ran on the working build, whose releases
1.1 and 1.2 have the same checksums, and failed the comparison of 1.1 with
1.2 on the base layers as it must. CI passed on a clean checkout of 45b6964,
the head after this record's first commit, in 580 s.

Release 1.2.1 remains open at the release bars on its two goals of cells
added and removed (section 1). Design review finding 46 leaves one window in
the start-up sequence, which software sees only at its last step, and the
field that it may start with the reset geometry is not compared with the
model in the bench.
