===================================
Holbrook-MCDI Integration Notes
===================================

1 Block
=======

Holbrook-MCDI is delivered as one flat hard macro, ``mcdi``, on IHP SG13G2.
Its ports and registers are specified in the Holbrook-MCDI Port and Register
Interface, and its function, floorplan and budgets in the Holbrook-MCDI
Specification. These notes give what chip integration needs beyond them.

2 Views
=======

The views below are handed to chip integration. They are built by the
project's make flow from its own sources, and none is committed.

===================  ==============================================================
View                 Content
===================  ==============================================================
GDS                  the routed block, standard cells and SRAMs merged
LEF                  abstract with pins on their edges and the TopMetal1 straps
Liberty              timing model at the slow (1.08 V, 125 C) and fast corners
Netlist              the final Verilog netlist with scan chains
SPEF                 parasitics extracted from the routed block, each corner
SDC                  the constraints of the ``func`` and ``shift`` modes
===================  ==============================================================

The hand-off views are not built yet: the flow ends at placement today, and
the block is not signed off (see the project's README).

3 Power
=======

The block's supply pins are the TopMetal1 straps of VDD and VSS, which run
north to south across the whole core. TopMetal2 is left empty for the chip.
The block's IR-drop figure assumes that the chip's TopMetal2 rails run west to
east every 150 um and feed each strap where they cross it, through TopVia2.
The static drop within the block is held to 3% of the supply per rail. The
chip's own drop down to TopMetal2 comes on top of it, so the chip's share of
the total budget must leave room for the block's figure.

4 Clocks and resets
===================

``clk`` (8.695 ns) and ``ring_clk`` (20 ns) are asynchronous. Both enter at the
middle of the north edge. The block's port budgets count from the mean clock
arrival at its port registers, so the chip's clock insertion up to the pins
adds to the budgets of the neighbours.

Each reset pin may be asserted and released at any time. It is synchronized
for both edges inside the block, must stay low for at least 160 ns, and
clears only its own domain. In scan, ``test_mode`` bypasses both
synchronizers.

5 Through-bus
=============

The 144-bit bus with its valid enters on the west edge and leaves on the east
edge exactly two ``clk`` cycles later. Its stages have no reset, so the sending
block must drive ``xbus_in_valid`` low for two cycles after power-up to flush
them. The budget is 4.3 ns at each end, and each segment between the stages
meets the core period without a timing exception.

6 Test
======

Eight scan chains are stitched after placement: chains 0 to 6 hold the ``clk``
flip-flops and chain 7 the ``ring_clk`` ones. Shift runs at 25 MHz with
``scan_en`` and ``test_mode`` high. ``scan_in[i]`` and ``scan_out[i]`` are the
ends of chain i.
