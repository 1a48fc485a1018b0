===================================
Holbrook-MCDI Integration Notes
===================================

1 Block
=======

Holbrook-MCDI is delivered as one flat hard macro, ``mcdi``, on IHP SG13G2,
with a die of 2344.32 x 1674.54 um and eight 512x64 SRAMs inside. Its ports
and registers are specified in the Holbrook-MCDI Port and Register Interface,
and its function, floorplan and budgets in the Holbrook-MCDI Specification.
These notes give what chip integration needs beyond them. Figures name the
run records (``runs/``) that measured them.

2 Views
=======

``make handoff`` builds the views below from the signed-off database (the
routed block after its repair round) into ``build/handoff/``, and reads each
one back. They are built from the project's sources, and none is committed.
The views of release 1.6.2 are those of run R17, and those of release 1.3
those of run R10. Those of releases 1.2.1, 1.2
and 1.1 come from their own commits (runs R8, R7 and R6). The derivative
layout has views of its own (section 14).

=====================  ============================================================
File                   Content
=====================  ============================================================
``mcdi.gds``           routed block with the kit's cell and SRAM layouts merged,
                       top cell ``mcdi``
``mcdi.lef``           abstract: signal pins on their edges, supply straps,
                       obstructions
``mcdi.v``             final netlist with the eight scan chains, without fill
``mcdi_pg.v``          the same netlist with supply pins
``mcdi_slow.lib``      timing model in ``func``, 1.08 V, 125 C, max RC
``mcdi_fast.lib``      timing model in ``func``, 1.32 V, -40 C (SRAMs -55 C), min RC
``mcdi_slow.spef``     parasitics at max RC
``mcdi_fast.spef``     parasitics at min RC
``mcdi_func.sdc``      functional constraints, every value resolved
``mcdi_shift.sdc``     scan shift constraints, every value resolved
=====================  ============================================================

The read-back of each view is given in the table below.

=====================  ============================================================
View                   Read back by
=====================  ============================================================
LEF and Liberty        OpenROAD, on a wrapper that instantiates the block with
                       registers on three of its outputs, at each corner
GDS                    KLayout, against the LEF's outline and pin names
Netlist                equivalence check against the RTL, with ``scan_en`` and
                       ``test_mode`` at 0
Netlist with supplies  compared with the plain netlist, instance by instance
SDC                    OpenROAD, on the netlist, with no message
SPEF                   OpenROAD, every loaded net annotated
=====================  ============================================================

The Liberty models are compared with flat timing of the routed block at each
corner, port by port, with the same port delays on both. For release 1.5
(run H1) the largest difference was 10.9 ps at the slow corner (setup of
``line_cur_data[22]``) and 4.3 ps at the fast corner (setup of
``xbus_out_valid``), against a bound of 20 ps.

The corner parasitics scale the capacitance of one extraction with the
platform's nominal rules by 1.12 and 0.88, as the sign-off command does for
its max and min RC. They were not compared with the sign-off run's own
extraction file by file. The models carry no derate, so the chip applies its
own 5% OCV to the block as a cell.

The models time ``rst_n`` and ``ring_rst_n`` as plain inputs of ``clk``,
because the model writer leaves out exceptions that end on inner pins. The
chip's constraints must treat both as asynchronous inputs (section 5).

3 Pins
======

Signal pins lie on the edges and layers in the table below, in bit order
within each interface. The clocks sit at the middle of the north edge.

=======  ============  ==========================================================
Edge     Layers        Pins
=======  ============  ==========================================================
North    Metal2 121,   tile, line, ring and test interfaces, ``clk``,
         Metal4 120    ``ring_clk``, ``rst_n``, ``ring_rst_n`` (241)
South    Metal2 22,    output stream (43)
         Metal4 21
West     Metal3 73,    ``xbus_in_valid``, ``xbus_in_data[143:0]`` (145)
         Metal5 72
East     Metal3 73,    ``xbus_out_valid``, ``xbus_out_data[143:0]`` (145)
         Metal5 72
=======  ============  ==========================================================

The abstract blocks Metal1 to Metal5 over the whole outline and holds nothing
on TopMetal2, which belongs to the chip.

4 Power
=======

The block's supply pins are 30 VDD and 31 VSS straps on TopMetal1, 4 um wide
at a pitch of 75.6 um, running north to south across the core. VDD straps are
centred at x = 79.44 + 75.6 k um for k = 0 to 29, and VSS straps at x = 41.64
+ 75.6 k um for k = 0 to 30.

The block's IR-drop figure assumes that the chip's TopMetal2 rails run west to
east every 150 um and feed each strap where they cross it, through TopVia2.
These 330 VDD and 341 VSS feed points are listed in the sign-off
configuration. From them the block's static drop was 0.071% of the supply
(0.854 mV) on VDD and 0.051% (0.609 mV) on VSS in run R17 (release 1.6.2),
against the specification's 3%. Because the drops of the two levels add,
the chip's own drop down to the feed points may take the remaining 2.92% of
the supply. The figure rests on the workload's power at the typical corner
(41.90 mW in run R17, 13.19 mW of it in the SRAMs, from the SRAM's typical
Liberty model), so it is an estimate.

5 Clocks and resets
===================

``clk`` (7.692 ns from release 1.4, 8.695 ns in releases 1.0 to 1.3) and
``ring_clk`` (20 ns) are asynchronous. The block's port
budgets count from the mean clock arrival at its port registers, so the chip's
clock tree balances the block's clock pins against that insertion delay. The
table below gives the insertion delay of each clock in the Liberty models, at
zero transition at the pin, rising edge, latest and earliest.

===========  ===============  ===============
Corner       ``clk`` (ns)     ``ring_clk`` (ns)
===========  ===============  ===============
Slow         2.225 / 0.450    0.299 / 0.273
Fast         0.884 / 0.196    0.129 / 0.116
===========  ===============  ===============

The earliest ``clk`` figures are those of the SRAM clock pins, which branch
off at the root of the block's tree (Specification, section 9).

These are the views of release 1.6.2 (run R17), and sections 11, 12 and 13
give releases 1.3, 1.4 and 1.5. The sign-off run R17 measured a mean arrival
at the registers of 2.169 ns (``clk``) and 0.387 ns (``ring_clk``) at the
slow corner, and 0.908 ns and 0.158 ns at the fast corner. The SRAMs are
clocked from the root of the tree, 1.385 to 1.557 ns ahead of their
earliest read registers at the slow corner (the flow's final report).

Each reset pin may be asserted and released at any time. It is synchronized
for both edges inside the block, must stay low for at least 160 ns, and
clears only its own domain. Inside the block the path from each pin to its
synchronizer is bounded at one ``clk`` period with no hold check, and the
chip constrains both pins as asynchronous inputs in the same way. In scan, ``test_mode`` bypasses both synchronizers.

Once a reset asserts inside the block, just after edge 2 of Interface 6.1,
it clears the registers behind the stream readies, ``out_valid``,
``out_first``, ``out_data``, the ring outputs and most scan outputs. In the
layouts of release 1.6 that clear reaches some of these pins after their
output budget at the slow corner: ``out_data`` up to 1.105 ns late in the
block and 1.564 ns in ``mcdi_tall``, and in ``mcdi_tall`` also
``line_cur_ready`` and ``line_next_ready`` (``make reset-clear``, run record
R16). With release 1.6 the chip should therefore not sample those pins in
the cycle after a reset asserts. Release 1.6.2 lays out both again with a
clear tree of their own for these registers, and every such pin changes
within its port's budget at the slow corner: at least 0.770 ns ahead of it
in the block and 0.906 ns in ``mcdi_tall`` (run R17).

6 Through-bus
=============

The 144-bit bus with its valid enters on the west edge and leaves on the east
edge exactly two ``clk`` cycles later. Its stages have no reset, so the sending
block must drive ``xbus_in_valid`` low for two cycles after power-up to flush
them. The budget is 4.3 ns at each end, and each segment between the stages
meets the core period without a timing exception.

7 Test
======

Eight scan chains are stitched after placement. Shift runs at 25 MHz with
``scan_en`` and ``test_mode`` high. ``scan_in[i]`` and ``scan_out[i]`` are the
ends of chain i, whose lengths are given in the table below.

=============  ============  =========
Chains         Clock         Length
=============  ============  =========
0 and 1        ``clk``       1,209
2              ``clk``       1,207
3 to 6         ``clk``       1,208
7              ``ring_clk``  86
=============  ============  =========

8 Fill and density
==================

The block is delivered without fill. Its GDS holds the cells, the SRAMs, the
signal wiring and the supply grid, with no fill shape on any layer, and the
kit's density rules are not part of the block's sign-off. The chip's fill must
cover the block's area on every layer that the density rules count: Activ,
GatPoly, Metal1 to Metal5 and TopMetal1. It must keep the kit's fill
clearances to the block's own shapes, and to the SRAMs' shapes on every layer
up to Metal4. TopMetal2 is the chip's own layer. The block draws nothing on
it, so the chip's TopMetal2 rails and fill may run over the whole block.

The kit's density deck was run on the unfilled block of release 1.1 (``make
density``, run R6) to show what the chip's fill must add. Its global
densities over the die are given in the table below, against the kit's
limits.

===========  ===========  ==============
Layer        Density      Kit's limits
===========  ===========  ==============
Activ        32.00%       35% to 55%
GatPoly      23.60%       at least 15%
Metal1       26.84%       35% to 60%
Metal2       15.84%       35% to 60%
Metal3       18.95%       35% to 60%
Metal4       19.22%       35% to 60%
Metal5       11.64%       35% to 60%
TopMetal1    10.37%       25% to 70%
TopMetal2    0            25% to 70%
===========  ===========  ==============

Every layer but GatPoly needs fill inside the block. Metal2 to Metal5 also
fall under the kit's 25% in 800 x 800 um windows over the block (rules
M2Fil.h to M5Fil.h), so their fill is needed across the block and not only
at its edges. In release 1.0.1 the lowest window density was 5.2%, on
Metal5 (run R5).

9 Spare cells
=============

Release 1.2 contains spare cells for metal-only fixes (run R7). The spares are placed in 38 islands named ``spare_01`` to ``spare_38``,
whose cells are named ``spare_NN_CELL_K`` (for example
``spare_07_nand2_2_2``). The islands cover every register of the register
file, the scheduler, the stream ports, the ring node, the vertical-temporal
filter and the vector assigner outside its window banks, within 150 um of an
island centre. The table below gives where the centres lie, in the bands and
columns of the Holbrook-MCDI Specification, section 7.3.

================================================  =========
Place                                             Islands
================================================  =========
Middle column, from the north to the south band   27
Centre band, west and east of the middle column   4
Channel of the west south pair                    4
Channel of the east south pair                    2
South band, west of the middle column             1
Total                                             38
================================================  =========

The picture below marks the placed islands in red and the copied logic with
the revision cells in blue, with the SRAMs in grey (run R7).

.. image:: images/mcdi_eco_spares.png
   :width: 720

Each island contains the 22 cells in the table below, 275.79 um2 in all, and
the 38 islands hold 836 cells and 10,480 um2.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Cells
     - Count
   * - sg13g2_inv_2, sg13g2_nand2_2, sg13g2_nor2_2, sg13g2_mux2_2
     - 2 each
   * - sg13g2_inv_4, sg13g2_a21oi_1, sg13g2_o21ai_1, sg13g2_a22oi_1,
       sg13g2_buf_2, sg13g2_buf_4
     - 1 each
   * - sg13g2_sdfrbpq_1
     - 1
   * - sg13g2_tielo holding the inputs low
     - 5
   * - sg13g2_tielo and sg13g2_tiehi left free
     - 1 each

Every input of a spare is tied low, at most 8 to a tie cell, and every output
is open. The spare flip-flop has D, SCD, SCE, CLK and RESET_B tied low, so it
is held in reset with its output at 0 from power-up. It has no clock and is
on no scan chain, and the chain lengths of section 7 are unchanged. The
spares and their tie nets are ``dont_touch``.

A metal-only change lifts a spare's input off its tie net, wires it to the
signal and wires the output to the loads. A spare flip-flop also takes its
clock from a leaf net of the clock tree with fewer than 8 sinks (or through a
spare buffer) and its reset from the synchronized reset of its domain. SCE
goes to a leaf of the scan enable tree, and SCD and Q into a scan chain,
whose length then changes. The Holbrook-MCDI Specification, section 12.4, gives the details.

The 16 bits of the REVISION register (0x11, reading 0x0120 in release 1.2)
each come from a tie cell of their own in the register file. A tie cell of
the other value, ``spare_revision_k``, stands against the right side of bit
k's cell in the same row. A metal-only release changes bit k by moving its
net from the one output pin to the other, a change of a few um on Metal1,
Via1 and Metal2 with no base layer touched. Release 1.2.1 reads 0x0121, with
bit 0 moved this way (section 10). The Holbrook-MCDI Specification, section
12.5, describes the revision cells.

10 Release 1.2.1
================

Release 1.2.1 is a metal-only change of release 1.2 (run R8). Every cell,
fill included, keeps its master, place and orientation, so release 1.2.1 can
be made on the base layers of release 1.2. The masks are given in the table
below.

=========================================================  ===============
Layers                                                     Release 1.2.1
=========================================================  ===============
Base layers (Activ to Cont), Metal1                        Unchanged
Via1, Metal2, Via2, Metal3                                 Changed
Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2    Unchanged
TopMetal2                                                  Empty, the chip's
=========================================================  ===============

The streams of releases 1.2 and 1.2.1 differ in those four layers only (run
R8). The edit
takes the inverter ``spare_07_inv_2_1`` of island 7 and the revision spare
tie ``spare_revision_0`` into the function, and the tielo that drove bit 0
becomes a free tie, so 851 spare cells remain. REVISION reads 0x0121.

CONTROL.ENABLE resets to 0 in release 1.2.1. After every core reset the
input streams are held at their ports, with ready at 0 once each port's
two-entry buffer is full, until software has run the start-up sequence of
the Port and Register Interface, section 6.6. The frame store and the rate
converter must accept that wait. The sequence writes a marker to SCRATCH,
WIDTH and LINES, reads them back, then writes CONTROL = 0x0001 and reads
SCRATCH again, and starts over whenever SCRATCH reads 0 or a write answers
ERR = 1. The block gives no other sign of a core reset alone, so software
that does not drive ``rst_n`` itself watches SCRATCH. A ring reset alone
leaves every register as it is.

11 Release 1.3
==============

Release 1.3 is a new layout of the function of release 1.2.1 (run R10) and
replaces it without a change at the chip's level beyond the clock balance
below. The outline, every pin shape, the port budgets, the register map and
the start-up sequence are those of release 1.2.1, and the abstract's pins
equal release 1.2.1's table (``make check-pins``). REVISION reads 0x0130.
Every mask is new, and the differences are given in the table below.

=================================  ===============  ===============
Figure                             Release 1.2.1    Release 1.3
=================================  ===============  ===============
Workload power, typical corner     47.29 mW         37.26 mW
Static IR drop per rail            0.084%           0.058%
Mean ``clk`` arrival, slow corner  2.246 ns         2.155 ns
Mean ``clk`` arrival, fast corner  0.959 ns         0.885 ns
``clk`` insertion, slow, latest    2.277 ns         2.181 ns
``ring_clk`` insertion, slow       0.364 ns         0.237 ns
Spare cells                        851              830
=================================  ===============  ===============

The chip's clock tree balances the block's clock pin against the insertion
delay of the Liberty models, which release 1.3 changes (section 5). The
power falls because registers that hold their value are no longer clocked
(Specification, section 14), so the block's current steps when its groups
wake together at a field start. Only the static drop is specified and
checked.

12 Release 1.4
==============

Release 1.4 is the 130 MHz speed grade of release 1.3 (run R11). Its
outline, every pin shape, the port budgets in ns, the register map and the
start-up sequence are those of release 1.3, and the abstract's pins equal
release 1.3's (``make check-pins``), so it drops into a socket of either
clock. REVISION reads 0x0140. Every mask is new. The figures that differ
are given in the table below.

=================================  ===============  ===============
Figure                             Release 1.3      Release 1.4
=================================  ===============  ===============
Core clock, slow corner            8.695 ns         7.692 ns
Workload power, typical corner     37.26 mW         43.35 mW
Static IR drop per rail            0.058%           0.090%
Mean ``clk`` arrival, slow corner  2.155 ns         2.422 ns
Mean ``clk`` arrival, fast corner  0.885 ns         1.037 ns
``clk`` insertion, slow, latest    2.181 ns         2.500 ns
``ring_clk`` insertion, slow       0.237 ns         0.356 ns
Spare cells                        830              764
=================================  ===============  ===============

The power is that of the workload run at 130 MHz. At 115 MHz the same
netlist takes about 43.35 x 115 / 130 = 38.3 mW, a little more than release
1.3, because synthesis for 7.692 ns adds logic and the clock tree is deeper.
The chip's clock tree balances the block's clock pin against the later
insertion delay of the Liberty models (section 5) at either clock.

Release 1.4.1 is release 1.4 signed off (run R12). The two releases share
one layout: the final DEF and netlist are byte for byte those of run R11,
and the GDS differs only in the write times of its library and structure
records (``make check-layout``). Every hand-off view and figure above
therefore holds for both, and REVISION reads 0x0140 in both. Release 1.4.1
changes only how the testbench sets each run's watchdog, and the planned
cell count of the 130 MHz grade (Specification, section 16).

13 Release 1.5
==============

Release 1.5 is a new layout of release 1.4.1 (runs R13 and R14, the second
with the timing models of Specification section 17.6). Its function,
clocks, outline, every pin shape, port budgets, register map and start-up
sequence are those of release 1.4.1, and the abstract's pins equal them
(``make check-pins``), so it drops into the same sockets. REVISION reads
0x0150. Every mask is new. The clock gates are placed on their registers
and the hold repair pads only the ends that miss its margin (Specification,
section 17). The figures that differ are given in the table below.

=================================  ===============  ===============
Figure                             Release 1.4.1    Release 1.5
=================================  ===============  ===============
Workload power, typical corner     43.35 mW         42.00 mW
Static IR drop per rail            0.090%           0.074%
Mean ``clk`` arrival, slow corner  2.422 ns         2.157 ns
Mean ``clk`` arrival, fast corner  1.037 ns         0.907 ns
``clk`` insertion, slow, latest    2.500 ns         2.198 ns
``ring_clk`` insertion, slow       0.356 ns         0.224 ns
Hold delay cells                   1,605            244
Spare cells                        764              764
=================================  ===============  ===============

The chip's clock tree balances the block's clock pin against the earlier
insertion delay of the Liberty models (section 5). The models are written
with each input of a gate timed alone, as sign-off's timer does, and every
port's slack through them is within 10.9 ps of flat timing at the slow
corner and 4.3 ps at the fast corner (Specification, section 17.6).

14 Derivative layout ``mcdi_tall``
==================================

``mcdi_tall`` is a second layout of the release 1.5 block, for a chip slot of
the same area turned by a quarter turn (Holbrook-MCDI Specification, section
18). Its function, constraints, pin names, pin edges and port budgets are
those of the block. A chip takes one layout or the other. The figures of this
section come from the hand-off of release 1.6.2 (run R17, commit fa1df8a).

14.1 Views
----------

``make handoff LAYOUT=mcdi_tall`` builds the views of section 2 into
``build/handoff/mcdi_tall/`` and reads each one back in the same way. The
files keep the block's names. The cell is ``mcdi`` in every view: the GDS top
cell, the LEF macro, the Liberty cell and the netlist module. The cell is
named after the RTL's top module, which both layouts share, so the chip's
netlist instantiates ``mcdi`` with either layout and only the view files
change. Because a chip holds one layout, the two cells never meet in one
library. The LEF's SIZE tells the layouts apart, and so do the Liberty
library names, ``mcdi_tall_slow`` and ``mcdi_tall_fast`` against the block's
``mcdi_slow`` and ``mcdi_fast``.

Every view was read back with the checks of section 2, and each of the 17
bad inputs of ``make handoff-test`` was caught on the derivative's views as
on the block's.

14.2 Outline and pins
---------------------

The die is 1674.24 x 2343.60 um, with the long side north to south. It holds
every pin of the block, with the block's names, directions and edges. North
and south pins use Metal2 and Metal4, west and east pins Metal3 and Metal5,
and each interface is placed in bit order, west to east or south to north.
The pins of each edge are given in the table below, with the span of their
centres.

=======  =====  ============  ==============================  ========
Edge     Pins   Layers        Span of centres                 Pitch
=======  =====  ============  ==============================  ========
North    241    Metal2 121,   x = 837.12 to 1643.52 um        3.36 um
                Metal4 120
South    43     Metal2 22,    x = 1160.64 to 1301.76 um       3.36 um
                Metal4 21
West     145    Metal3 73,    y = 1114.26 to 1235.22 um       0.84 um
                Metal5 72
East     145    Metal3 73,    y = 1114.26 to 1235.22 um       0.84 um
                Metal5 72
=======  =====  ============  ==============================  ========

No pin stands on the west half of the north edge, which lies over the SRAM
column. From the middle of the edge the north pins follow each other eastward
in the order of the table below.

===========================  ====================
Pins                         Span of centres (um)
===========================  ====================
``clk``, ``ring_clk``        837.12, 840.48
``rst_n``, ``ring_rst_n``    843.84, 847.20
Tile stream (45)             850.56 to 998.40
Previous line stream (45)    1001.76 to 1149.60
Current line stream (46)     1152.96 to 1304.16
Next line stream (45)        1307.52 to 1455.36
Register ring input (19)     1458.72 to 1519.20
Register ring output (19)    1522.56 to 1583.04
Test interface (18)          1586.40 to 1643.52
===========================  ====================

The output stream is centred on the logic column east of the SRAMs. The
west pins lie in the gap between the second and third SRAM pairs, with
``xbus_in_valid`` northmost, and their layers alternate from pin to pin. Each
east pin stands at the height of the west pin of the same bit, so every
through-bus wire runs straight across the block.

``make check-pins LAYOUT=mcdi_tall`` holds the abstract and the final DEF to
the table of the derivative's pin places, recorded from the final DEF of the
build above, and to its pin plan: the outline, the block's 576 pin names
(574 signal pins and the two supplies), and each pin's edge, layer, bit
order and place as given in this section.

14.3 Power
----------

The supply pins are 22 VDD and 22 VSS straps on TopMetal1, 4 um wide at a
pitch of 75.6 um, running north to south across the core. VDD straps are
centred at x = 79.44 + 75.6 k um and VSS straps at x = 41.64 + 75.6 k um, for
k = 0 to 21.

As for the block, the chip's TopMetal2 rails are assumed to run west to east
every 150 um and to feed each strap where they cross it, through TopVia2.
Each strap then has 16 feed points, at y = 78.56 + 150 j um on VDD and y =
78.15 + 150 j um on VSS for j = 0 to 15, 352 on each supply, and no point of
a strap is more than 75 um from a feed. These feed points are listed in the
derivative's sign-off configuration. From them the static IR drop on the
workload reads 0.086% on VDD and 0.122% on VSS at the typical corner (run
R17, an estimate from a simulation without cell delays).

14.4 Clocks
-----------

``clk`` enters at the middle of the north edge, x = 837.12 um, near the west
end of the logic column, and ``ring_clk`` beside it at x = 840.48 um.
The table below gives the insertion delay of each clock in the derivative's
Liberty models, at zero transition at the pin, rising edge, latest and
earliest (``make handoff-insertion LAYOUT=mcdi_tall``).

===========  ===============  =================
Corner       ``clk`` (ns)     ``ring_clk`` (ns)
===========  ===============  =================
Slow         2.257 / 0.415    0.460 / 0.438
Fast         0.918 / 0.167    0.207 / 0.194
===========  ===============  =================

The chip's clock tree balances the derivative's clock pins against these
figures, and not against the block's of section 5.

14.5 Timing models
------------------

The derivative's models were compared with flat timing of its routed netlist
at each corner, port by port, as in section 2. Over 1,144 slacks of 572 ports
the largest difference was 7.7 ps at the slow corner (setup of
``ring_out_valid``, 9.9815 ns through the model against 9.9892 ns flat) and
4.3 ps at the fast corner (setup of ``out_valid``, 2.4853 against 2.4896 ns),
against a bound of 20 ps. The models time ``rst_n`` and ``ring_rst_n`` as
plain inputs of ``clk``, as the block's do.

15 Not run or estimated
=======================

The kit's extra DRC rules are left out at the release bars. They were run on
the final GDS outside them, with no marker (runs D1 and R5 for release 1.0.1,
R6 for release 1.1, R7 for release 1.2, R8 for release 1.2.1, R10 for
release 1.3, R11 for release 1.4, R12 for release 1.4.1, R13 for release
1.5, R15a for the derivative of release 1.6, and R17a for both layouts of
release 1.6.2, on streams equal to the release's). The power and IR-drop
figures are estimates
at the typical corner from a functional workload, with the SRAMs' power from
their Liberty model. The equivalence check holds ``test_mode`` at 0, so the
test paths are covered by the scan shift simulation alone. Glitch power is not
counted. Fill and the density rules are left to the chip (section 8).
