=========================
R6: release 1.1 sign-off
=========================

R6 is the release run of release 1.1, on commit 5b3b94a. A clean checkout
with an empty build folder ran ``make signoff`` from 23:22 to 23:40 UTC, then
``make handoff``, ``make handoff-test``, ``make lanes`` and ``make
unit-size``. ``make drc-full`` ran beside the sign-off command on the same
final GDS. ``make density``, started at the same time, stopped at once on a
content stamp that the two make processes wrote together, and was run again
on its own after the others had ended. The RTL is that of the release 1.1
freeze (commit a2a954b), and the final DEF, netlist and parasitics are equal
byte for byte to those of run S1.

1 Verdicts
==========

``make signoff`` took 1,066 s, including the flow from RTL to GDS at 8
threads. The command passed all 30 checks at the release bars, ``record``
among them against the figures recorded from S1's build. Its last lines and
those of the project's checks were:

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mcdi: 30 passed; not applicable: frozen, rebuilt, levels, faults
   tracker-loop: PASS, worst slack 1.191 ns on the final layout, parasitics extracted by the flow, build/mcdi/final.spef
   clock-check: PASS on the final layout, parasitics extracted by the flow, build/mcdi/final.spef
   four-state: PASS
   xbus-latency: PASS, every beat out exactly 2 clk cycles after it went in
   scan-shift: PASS, every chain delivers its pattern after exactly its length, with no X
   PASS cell count: 49559 cells without fill, at most 50000

The goals held the cell area (945,406 um2, at most 1,000,000), the die area
(3,925,658 um2, within 3,925,200 to 3,926,100), the field cycles (1,337,513,
at most 1,920,000) and the locked upper bound on the die.

``make lanes`` passed every bench run at four and eight lanes in 30 s, with
the figures of run L2 (1,267,195 and 1,236,213 field cycles; 1.999 cycles a
pixel in both motion fields at four lanes, 1.105 and 1.127 at eight).
``make unit-size`` gave the unit table of run U2, line for line.

``make handoff`` built the ten views and read each back in 135 s. The
Liberty models differ from flat timing of the routed block by at most 9.7 ps
at the slow corner (``line_prev_field[1]``) and 4.0 ps at the fast corner
(``line_next_data[28]``), against a bound of 20 ps. ``make handoff-test``
then caught each of its 17 bad inputs.

``make density`` ran the kit's density deck on the unfilled block in 512 s.
Its figures are those of the integration notes, section 8. As expected
without fill, every layer but GatPoly is under its minimum.

``make drc-full`` ran the ``drc`` check with the kit's extra rules on the
final GDS in 2,045 s. It ran all 862 rules and found no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2038 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

2 Before and after
==================

The table compares R6 with R5 by unit and by block-level class, counted by
``make unit-cells`` in the final netlists, with areas from the cells' sizes
in the kit's LEF (the sign-off command's ``cell_area_um2``). The figures of
R5 come from a rebuild of commit eb089ab, whose netlist gave R5's totals.

========================  =========  =========  ===========  ===========
Unit or class             Cells R5   Cells R6   um2 R5       um2 R6
========================  =========  =========  ===========  ===========
``front_end``             1,835      1,843      24,146       24,133
``fft_engine``            5,606      5,619      88,548       88,053
``normalizer``            9,311      8,408      122,621      99,449
``peak_tracker``          1,108      1,087      15,079       14,903
``vector_table``          2,758      160        73,171       5,608
``line_buffer``           1,190      1,181      42,675       42,765
``vector_assigner``       16,955     13,831     475,155      380,962
``vt_filter``             2,590      2,599      61,844       61,886
``ring_node``             338        334        7,459        7,479
``reg_file``              533        532        14,599       14,619
``xbus_stages``           290        290        18,416       18,416
``scheduler``             860        849        22,027       21,960
Top's own logic           2,382      2,524      73,681       75,245
Tie cells                 2,878      1,135      20,887       8,237
Clock tree                1,918      1,525      25,169       21,680
Hold delay cells          2,378      1,349      32,416       11,188
Repair buffers            7,536      5,691      52,360       42,713
Port buffers              580        575        5,409        5,861
Antenna diodes            42         23         229          125
Shared clock gates        4          4          123          123
Total without fill        61,092     49,559     1,176,014    945,406
========================  =========  =========  ===========  ===========

The vector assigner lost the shadow windows and the builder's reads at two
lanes (94,000 um2), the normalizer its third general product and two pipeline
stages (23,000 um2), and the vector table its 840 flip-flops, now words of an
SRAM (67,600 um2). Of the block-level classes, the shared SRAM ties took 1,743
cells off, the SRAM clock branches 1,029 hold cells, and the smaller
block and the test control trees a quarter of the repair buffers.

The sign-off figures are compared in the table below.

====================================  =================  =================
Figure                                R5                 R6
====================================  =================  =================
Setup slack, func, slow corner        +1.298 ns          +0.642 ns
Setup slack, shift, slow corner       +3.594 ns          +3.123 ns
Hold slack, func and shift, fast      +0.081 ns          +0.086 ns
Cells without fill                    61,092             49,559
Cell area                             1,176,014 um2      945,406 um2
Die                                   2450.40 x 1750.14  2344.32 x 1674.54
Utilization, routed                   55.84%             55.10%
Power, clock tree                     13.23 mW           11.53 mW
Power, registers                      20.11 mW           17.60 mW
Power, logic                          7.06 mW            6.49 mW
Power, SRAMs                          11.69 mW           11.67 mW
Power (workload, typical)             52.09 mW           47.30 mW
Static IR drop                        0.068%             0.084%
Tracker loop slack                    +1.408 ns          +1.191 ns
DRC markers, all rules (862)          0                  0
Coverage, lines and branches          99.53%, 98.83%     99.69%, 98.96%
Mutants caught (all / control)        28/30, 17/20       28/30, 15/20
Field cycles, two lanes               1,336,360          1,337,513
Cycles a pixel, motion, four lanes    1.999              1.999
Verdict                               SIGNOFF PASS       SIGNOFF PASS
====================================  =================  =================

The power groups are the sign-off command's clock, sequential, combinational
and macro power. Those of R5 come from its ``power`` check on the rebuild of
commit eb089ab, whose total equals R5's. The worst setup path is now inside
the vector assigner's primed windows (run record S1, worst paths), and the
static drop rose with the smaller die, which has fewer straps and feed
points per rail.

3 Not run
=========

Equivalence with ``test_mode`` at 1 and glitch power were not run. Power and
IR drop are estimates at the typical corner. The corner SPEF files of the
hand-off scale one nominal extraction and were not compared with the
sign-off command's own extraction. The density rules were run for figures
only, since fill is the chip's (integration notes, section 8). Equivalence
between the RTL of 1.0.1 and 1.1 does not apply, since their registers
differ; the locked testbench, ``make lanes`` and the unit testbenches carry
the function (run records F5 and L2).
