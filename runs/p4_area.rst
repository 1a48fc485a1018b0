=============================================
P4: cells that layout adds, by class
=============================================

P4 covers the layout changes of release 1.1 that take back block-level
cells: the SRAM tie cells, the SRAM clock branches and the test control
trees. They were built and measured on the RTL of release 1.0.1 at its
outline, so that the effect of each is apart from the RTL's. Counts come from
``make unit-cells``, areas from the cells' sizes.

1 Causes and fixes
==================

Tie cells. Global placement gave every tie load a cell of its own, and the
placed stage's tie sharing then split every tie net that held an SRAM input
together with any other pin, even two pins 1.4 um apart (the placer's
RSZ-9912). None of its options changed that, so each of the 1,680 tied SRAM
pins (BIST, bit mask and delay pins) kept a tie cell. The flow now groups
each SRAM's tied pins of one level along its pin edge, eight to a tie cell,
before the per-load step, and holds those nets. The BIST clock and enable keep
a tie cell each. The reset pins of the flip-flops without reset (the kit's
scan flip-flops all have one) are shared eight to a cell as before.

Hold cells. The SRAM data and address inputs hold 0.375 to 0.48 ns past the
clock at the fast corner, against 0.14 ns of clock-to-output of a flip-flop.
With each SRAM on a leaf about 0.05 ns ahead of its read registers, all 488
data inputs needed about 0.3 ns of delay. The SRAM clocks now branch off at
the root of the register tree, through a buffer beside the root and one in
each pair's channel, so they arrive 0.57 to 0.68 ns ahead of their read
registers at the fast corner and 1.34 to 1.40 ns at the slow corner. A hold
margin of 0 in place of the flow's 0.05 ns gave more hold cells on the same
placement (1,674 against 1,514), so the margins were kept.

Repair buffers. The flow asks for nothing beyond the Liberty limits, which
sign-off applies too. With the placer's own repair turned off, the placed
stage found 379 slew, 388 fanout and 273 capacitance violations: the reset
net (2,470 pins), synthesis nets with 10 to 64 loads that synthesis leaves to
layout, flip-flop outputs with 8 loads that scan stitching takes to 9, and
long wires of the through-bus stages. Turning the placer's repair off only
moved the buffers. The scan enable and test mode nets, which the placer built
as long strings (2,018 buffers in up to 27 levels for scan enable), are now
built as trees by position at the placed stage, eight loads to a buffer.

2 Figures
=========

The table gives each class in cells and um2, on the RTL of release 1.0.1.

==================  =================  =================  =================
Class               R5                 Ties shared        All three changes
==================  =================  =================  =================
Tie cells           2,878 / 20,887     1,436 / 10,422     1,436 / 10,422
Hold cells          2,378 / 32,416     3,225 / 35,887     844 / 7,031
Repair buffers      7,536 / 52,360     6,952 / 47,797     6,754 / 46,675
Clock tree          1,918 / 25,169     1,886 / 25,879     1,937 / 25,926
Port buffers        580 / 5,409        572 / 5,699        572 / 5,735
Block total         61,092 /           59,812 /           57,292 /
                    1,176,014          1,163,577          1,135,081
==================  =================  =================  =================

The hold and repair counts of one class move by up to 40% when placement is
disturbed (the tie change alone took hold cells from 2,378 to 3,225), while
the block totals stay within 0.2% across placement seeds. The three changes
save about 3,800 cells and 41,000 um2 on the old RTL. On the RTL and outline
of release 1.1 the classes are those of section 2 of the specification.

3 Synthesis
===========

Synthesis meets the clock with 0.13 ns to spare on its own wire estimate and
has little area to trade for slack: higher effort saved at most 888 cells and
2,800 um2 in the whole flow and cost 0.4 ns of setup slack, so the synthesis
settings were not changed.

4 Not run
=========

Sign-off has no noise check, and the grouped tie nets run up to 121 um along
an SRAM edge. The whole sign-off command was run on these changes only as
part of release 1.1 (run R6).
