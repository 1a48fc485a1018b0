=========================
U1: size by unit
=========================

U1 measured the size of every unit of the Holbrook-MCDI Specification,
section 2, in two ways at ``LANES`` = 2. Each unit was synthesized alone with
the block's synthesis settings, and the cells of the final netlist of release
1.0 (run R3, commit 1fff6ba) were sorted into the units and into the kinds
of cell that layout adds at block level. The figures below were made with
the scripts of commit 7f09cb6 on the final netlist of the release build
(``build/mcdi/final.v``), and an earlier state of the same scripts gave the
same report. The RTL was not changed.

::

    make unit-size          # 13 unit syntheses, three side by side, the
                            # final netlist's classes and the table
    make unit-cells-test    # the three bad netlists of tests/cases/unit_size

Three runs of ``make unit-size`` from an empty ``build/units`` took 14 s,
256 s and 16 s of wall time on the shared machine (load average about 13),
and their reports were identical. The first ran before the unit constraints
moved to a folder of their own, with no other change. In each run every unit
synthesis took 6 s or less (the vector assigner and the normalizer the
longest), and the classification of the final netlist takes 10 s. Where the
rest of the time in the slow run went was not traced.

1 Count of the final netlist
============================

The README gives the routed block 61,092 cells without fill. The final
netlist (``final.v``) holds 61,104 instances: 61,092 standard cells, the eight
SRAMs and four ``sg13g2_decap_4`` cells (``FILLER_ANT_1``, ``_4``, ``_8``,
``_9``) that the detailed routing stage inserted. The final DEF has 206,236
components, which are these 61,104 and 145,132 fill cells. The kit has no tap
cells. The figure is therefore the standard cells without the SRAMs, the fill
and the decap cells, and ``unit_cells.py`` reproduces it exactly.

The Size section of ``final_report.rpt`` gives 61,096 standard cells, because
its count takes only the ``sg13g2_fill_*`` cells for fill and puts the four
decap cells among the logic cells. The cell area of the recorded sign-off
figures (1.17601e+06 um2) is the report's 1,176,043 um2 less the 29 um2 of
those four cells. The report was left as it is.

2 Units alone
=============

``flow/unit_size.mk`` synthesizes each unit with the libraries, dont-use list,
register policy and clock gating that the block synthesis uses, both reading
them from one shared settings file (``tools/``). The block script was checked
after that change: it wrote the released netlist, hints and cell count byte
for byte. A unit takes the parameters of its instance in the top
(``NORM_LATENCY`` = 8 for the FFT engine and normalizer, ``LANES`` = 2 for the
vector assigner and register file). It is timed on its own clock by a
clock-only constraint with the same period, uncertainty and derates as the
block, and its ports at the clock edge, so no path of the unit is left
untimed. ``ring_node`` runs on the ring clock. The top's own logic is the top
with every unit as a black box, under the block's functional constraints.
Every unit met its clock by the synthesis estimate of layout, with 0.10 ns to
spare at the least (FFT engine and normalizer).

The table below gives the plan's estimates (placed cells at four lanes, with
the vector assigner at two lanes) beside the measured figures. The area is
standard-cell area. In the last column, a unit's cells in the final netlist
include its scan flip-flops and the logic that the rule of section 3 gives
it.

==================  ==========  ==========  ==========  ============  ===========
Unit                Plan        Alone       Flip-flops  Area alone    Final
                                (cells)     alone       (um2)         netlist
==================  ==========  ==========  ==========  ============  ===========
front_end           2,500       1,897       113         22,673        1,835
fft_engine          6,000       5,946       632         81,312        5,606
normalizer          5,000       8,888       558         108,753       9,311
peak_tracker        1,500       1,178       82          14,695        1,108
vector_table        2,000       2,659       860         63,328        2,758
line_buffer         3,500       1,876       558         40,099        1,190
vector_assigner     5,400       17,841      5,616       400,578       16,955
vt_filter           2,500       2,901       663         55,212        2,590
ring_node           1,200       244         84          5,685         338
reg_file                        545         172         12,397        533
xbus_stages         600         291         290         14,214        290
scheduler           1,000       1,122       243         20,446        860
top's own logic                 2,316       961         58,830        2,382
Units               31,200      47,704      10,832      898,221       45,756
==================  ==========  ==========  ==========  ============  ===========

The plan gave ``ring_node`` and ``reg_file`` one figure together. The
vector assigner is the largest gap to the plan, by about 11,600 cells in the
final netlist. Its candidate windows hold 5,596 of the block's 10,788 flip-flops (section 11.1
of the specification gives the cause).

3 Cells of the final netlist
============================

``scripts/unit_cells.py`` reads the final netlist, the kit's LEF for pin
directions and its slow Liberty model for flip-flops and clock gates, and the
RTL for the module hierarchy. Every module of the RTL must have a unit, and
every top instance gives the unit of the names below it. The classes are
decided in this order:

* by cell type: SRAMs, fill and decap cells (counted apart), antenna diodes,
  tie cells;
* by the top instance that begins the name: every flip-flop and the two
  clock gates of the RTL;
* clock gates that synthesis inferred (``clockgate$_N``): the unit of the
  registers behind them, through the clock tree;
* logic cells that synthesis named ``_N_``: the unit of the registers (or
  inferred gates) that the cell's output reaches through logic, where SRAM
  pins and output ports count as the top's own. A cell that reaches
  registers of several units is the top's own logic. A cell that reaches
  none takes the unit of the registers that feed it, if they lie in one
  unit;
* cells that layout adds, by the names that the flow gives them:
  ``clkbuf_*`` (clock tree), ``holdN`` (hold), ``rebufferN``, ``fanoutN``,
  ``load_slewN`` and ``max_capN`` (repair), ``inputN``, ``outputN``,
  ``PORT_inputN`` and ``PORT_N_buffer`` of a port of the block (port
  buffers).

A cell that fits none of these stops the script, and so does a name under an
instance that the top lacks or a netlist line that it cannot parse. An
inferred gate with registers of two units is counted in a named row of its
own. The classes came out as below, and they add up to 61,092.

=================================  ======  ==========  ======  ======
Class                              Cells   Flip-flops  Clock   Logic
                                                       gates   cells
=================================  ======  ==========  ======  ======
Units (table of section 2)         45,756  10,788      1,037   33,931
Tie cells                          2,878
Clock tree buffers                 1,918
Hold delay cells                   2,378
Repair buffers                     7,536
Port buffers                       580
Antenna diodes                     42
Clock gates shared by two units    4                   4
Total                              61,092  10,788      1,041
=================================  ======  ==========  ======  ======

Of the 33,931 logic cells of the units, 33,338 reached registers of one
unit, 593 reached registers of several and went to the top's own logic, and
none was left to the registers that feed it. The flip-flops, clock gates,
tie cells, antenna diodes and clock tree cells agree with the Size section
of ``final_report.rpt``. The per-cell listing is ``build/units/
final_cells.tsv``, with the rule that placed each cell.

The rule was checked once, outside the make targets, against a synthesis of
the block that keeps every module's cells apart while it optimizes across
their borders (48,235 cells against the block's 47,571), whose cell names
begin with their module's path. With the paths taken off the names, 37,253
of its 37,437 logic cells and inferred gates (99.5%) were placed in the unit
of their own module. Of the 184 misses, 158 were cells that reach no register
and are fed by none, which the rule counts as logic between units (105 of
them in the vector assigner), and the rest were placed in a neighbouring
unit. A first rule gave a cell whose loads lie in several units to the
registers that feed it, and did not count SRAM pins and output ports as the
top's own. It placed only 96.4% right, mostly the top's own logic in the
units that it feeds, and was replaced.

4 Why the two counts differ
===========================

Alone, the units come to 47,704 cells, and they hold 45,756 in the final
netlist. The effects below make the difference.

* Buffers. The unit runs contain 2,087 buffers of their own synthesis (432
  in the line buffer alone). Layout removed all but 10 of the block
  synthesis's 1,497 buffers and buffered again with its own, which the
  block-level rows count (repair, hold, clock tree, port buffers).
* Ports. A unit alone reads all of its outputs and knows nothing of its
  inputs, so logic that the block removes for a constant or unread signal
  stays. The vector assigner keeps 20 flip-flops alone that the block has no
  use for (``current_dx[N][0]``, bit 22 of the match-error path, bit 42 of
  ``queue``), and the top keeps bits 60 to 63 of the six line SRAMs' read
  registers (24 flip-flops), which the line buffer never reads. Every other
  unit has the same flip-flops alone and in the final netlist.
* Flattening. The block is synthesized flat and optimized across unit
  borders, and logic that joins units is counted where its loads lie. The
  line buffer (1,876 alone, 1,190 final) has 1,193 cells in the synthesis
  that keeps modules apart (section 3), so most of its gap is context and
  buffers, not the counting rule.
* Repair. Scan swap replaces every flip-flop one for one, and resizing keeps
  the count, so neither changes a unit's cells. The normalizer gains 423 cells
  in the final netlist, and no reason for that was established (section 5).

5 Not done or unchecked
=======================

* The area of each unit in the final netlist was not summed. The per-unit
  area is that of the unit alone, before scan swap and resizing.
* The unit of a logic cell in the final netlist rests on the rule of section
  3, not on a record that synthesis keeps. Its check against the synthesis
  that keeps modules apart is not a make target.
* Why the normalizer (8,888 alone, 9,311 final) and the ring node (244 alone,
  338 final) hold more cells in the final netlist than alone was not traced.
* No unit was placed or timed after synthesis.
* The bad netlists were refused with the fault that each holds. On the real
  netlist, one logic cell renamed under ``u_spare`` and one hold cell renamed
  ``split19958`` were each refused in the same way (not kept as cases).

The output of ``make unit-cells-test`` was:

::

    ok   tests/cases/unit_size/anonymous_register.v: unit_cells: FAIL line 20: cell _000002_ (sg13g2_sdfrbpq_1) fits no class
    ok   tests/cases/unit_size/unknown_name.v: unit_cells: FAIL line 20: cell split12 (sg13g2_buf_1) fits no class
    ok   tests/cases/unit_size/unknown_prefix.v: unit_cells: FAIL line 20: cell u_spare.flag$_DFF_PP0_ (sg13g2_sdfrbpq_1) lies under u_spare, which is no instance of the top
