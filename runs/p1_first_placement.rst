=============================================
P1 and P2: first synthesis and placement
=============================================

P1 was the first run of the whole RTL at four lanes through synthesis,
floorplan, global placement, scan stitching and detailed placement, at
8 threads (synthesis 18 s, global placement 9 s, placement 10 s).

Synthesis gave 64,015 cells (60,459 logic cells, 3,546 buffers, 11,085
registers), about twice the planned 32,500. Placement gave 71,566 standard
cells and a die of 2519.04 x 1799.28 um at 53.05% utilization. Setup slack was
+1.104 ns with ideal clocks, on the normalizer's vectoring stage
(``u_normalizer.x_5[14]``). The SRAM read path had +1.145 ns, the tracker
loop +1.406 ns and the three through-bus segments +3.55, +4.34 and +2.99 ns.
Hold into the SRAM ``A_DIN`` pins missed by 0.64 ns with ideal clocks, to be
repaired after the clock tree. A global-route estimate overflowed 11 tracks on
11 gcell edges.

The early sign-off run then failed to read the placed DEF::

  [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
  [ERROR ODB-0421] DEF parser returns an error!

The flow read the kit's technology LEF, whose TopMetal1 via rule is
``viaTop1Array``, while sign-off reads the platform's LEF set, where the rule
is ``viagen56`` and the TopMetal1 pitch and spacing also differ. The flow was
changed to read the platform's LEFs (commit 3a47fe9). P2, the same RTL placed
with them, passed the early run in both modes:

=============  ==========  ==========
Check          P1          P2
=============  ==========  ==========
sdc            error       23 of 23
constrained    error       19 of 19
exceptions     error       3 of 3
=============  ==========  ==========

P2 timed 51,106 endpoints with 10 exceptions covering 336 endpoints, all
bounded at 8.695 ns.
