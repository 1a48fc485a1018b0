=====================================
R1: first routed block and sign-off
=====================================

R1 took commit 8e77ce3 from a clean clone through every stage of the flow
(synthesis, floorplan, global placement, scan stitch, placement, clock tree,
global and detailed route, final database, GDS and the ECO round) in 2 min
31 s at 8 threads, and then ran the whole sign-off command on it.

Clock gating was part of this flow for the first time. Synthesis inferred
1,041 gates, on up to 8 register bits each, once the reset exceptions had
been narrowed to end at the synchronizers' first stages (before that, the
exceptions covered every enable behind the reset bypass and synthesis kept
the enable multiplexers). The comparison was made on the same RTL at four
lanes:

============================  ===================  ===================
Figure                        Without gating       With gating
============================  ===================  ===================
Cells after synthesis         64,574               49,307
Placed standard cells         71,951               57,590
Die (um)                      2524.3 x 1803.1      2466.2 x 1761.5
Placed setup slack            +0.921 ns            +1.042 ns
Tracker loop                  +1.062 ns            +1.242 ns
Equivalence                   equivalent           equivalent
============================  ===================  ===================

At two lanes the routed block holds 61,096 standard cells without fill, at
55.84% utilization on a die of 2450.40 x 1750.14 um. The router left no
violation and ``check_antennas`` none. On the flow's own extraction, setup
slack was +1.029 ns at the slow corner and hold slack +0.052 ns at the fast
corner, the tracker loop +1.407 ns and the SRAM read paths +1.303 ns.

The sign-off run passed lock, design, size, placement, bench, structure,
grid, antenna, macros, electrical, crossings, slack (36 of 36), corners,
equiv, coverage, exceptions, clocks, constrained, sdc, routing, gatesim (22 of
22), rtl and lvs (10 of 10). It failed on these lines::

  FAIL  parasitics   0 of 3 items passed, 192 s
          fail slow_1p08V_125C: 16 of 61886 loaded nets have no or partial parasitics
          (unrouted or open?): line_prev_y.rdata\[59\], net18155, net18156, ...
  ERROR power        0 of 1 items passed, 1358 s
          error run: the parasitics do not fit the layout (net scan_out\[4\]_buffer not found)

All 16 nets were the inputs and outputs of the eight buffers that scan
stitching puts at the ``scan_out`` ports, named ``scan_out[i]_buffer``. The
timer did not match these names against the escaped names in the extracted
SPEF. The buffers are now named ``scan_out_i_buffer`` (commit a8c9572), and
the parasitics check passed on the rebuilt block (run R2).

The mutant check stood open at 25 of 30 on this commit, as listed then. DRC
was still running the kit's extra rules after 25 minutes and was stopped, so
no DRC figure came from R1. Power and IR drop were not measured.
