=====================================================
V1: SRAM arrangements of the derivative at placement
=====================================================

Two SRAM arrangements for the derivative ``mcdi_tall`` (Holbrook-MCDI
Specification, section 18) were built from the synthesized netlist of
release 1.5 through detailed placement with ``make`` at 8 threads, on the
working tree after commit 496016c, and each placement was routed globally
outside the flow with the flow's layer adjustments, before any clock tree,
to compare congestion. The block's own placement (the flow of run R14) was
routed the same way as a reference.

1 Builds
========

The table below names the builds.

=====  ==================================================================
Build  Arrangement
=====  ==================================================================
Block  ``mcdi``, release 1.5: two columns of two pairs, 2344.32 x 1674.54 um
A0     one west column of four pairs, clocks over the middle of the logic
       column (x = 1231.2 um)
A1     A0 with the clocks at the middle of the north edge (x = 837.12 um)
       and no Metal2 or Metal4 wire beside the SRAMs at the west edge;
       the layout of commit e1c2715
B      rows of two SRAMs side by side, two facing pairs of rows, logic in
       five full-width bands (section 18.9), pins over the whole north edge
=====  ==================================================================

B differs from A in its layout settings alone::

    set sram_pairs {
      west north spec_ram0   spec_ram1
      west south line_cur_y  line_cur_c
      east north line_prev_y line_prev_c
      east south line_next_y line_next_c
    }
    set sram_gaps {{0 1} {0 2} {0 2} {0 2} {0 1}}
    set side_pin_row 2
    set pins_span        core
    set pins_clock_place span

The global routes of the placed stage were made with this script, run by
the layout tool in each build folder::

    source flow/common.tcl
    source $flow_dir/settings/place.tcl
    source $flow_dir/settings/route.tcl
    open_stage place
    read_constraints
    foreach {layer adjustment} $layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    global_route -congestion_report_file $build_dir/place_gr_congestion.rpt
    estimate_parasitics -global_routing
    report_wire_length -summary

2 Results
=========

The table below gives the figures of each build. Wire is that of the global
routes, and slack is the flow's on placement estimates with ideal clocks.

=============================  ==========  ==========  ==========  ====================
Figure                         Block       A0          A1          B
=============================  ==========  ==========  ==========  ====================
Legalized HPWL, um             3,004,586   3,036,609   3,076,534   3,180,182
Global route wire, um          3,220,900   3,313,657   3,350,720   not finished
Gcell edges over adjusted      2           450         286         4,338 short of free
capacity                                                           tracks
Tracks over                    2           947         429         n/m
Setup slack at placement, ns   +0.260      n/m         +0.202      +0.250
Clock gate stage               passed      passed      passed      failed, -0.183 ns
=============================  ==========  ==========  ==========  ====================

B's global route stopped with congestion. The router's summary lines read::

    [WARNING GRT-9012] 3% of the die asks for more than detailed routing can fill, up to 200%
      near (1454.4, 792.0) um. With 6734 tracks over 115% and 4338 gcell edges short of free
      tracks (2.6 tracks a crowded gcell), it is unlikely to close
    [WARNING GRT-1285] 915 nets must cross the edge of the area from (0.0, 972.0) to
      (1674.2, 1411.2) um, but at these settings the router counts 472 tracks across it

Every net between the bands crosses an SRAM row in the 90 um slot between its
two SRAMs, and B also missed setup on the enable of ``clockgate$_208`` by
0.183 ns once the gate stood on its registers. B was not taken further.

In A0 every crowded edge still had free tracks, but two places held most of
them: vertical edges at x = 0 to 100 um over y = 300 to 1,100 um, and
horizontal edges at the east mouths of the centre gap and channel 2 (x = 700
to 800 um, y = 1,100 to 1,300 um). The vertical ones lie in the 3.84 um strip
between the core's west edge and the SRAMs, where chains of repair buffers
that carry the write data of ``line_cur_c`` (``net9902``, ``net10066``)
passed the SRAMs from channel to channel. A1 keeps Metal2 and Metal4 out of
that strip, so such wires take the logic column, and the crowded edges fell
from 450 to 286 for 1% more wire.

The worst setup slack of each path group at placement is given in the table
below (``flow/path_groups.tcl``). No group fails in any build.

==========================================  ========  ========  ========
Group                                       Block     A1        B
==========================================  ========  ========  ========
Normalizer (every path)                     +0.260    +0.202    +0.250
SRAM read to read register                  +0.328    +0.328    +0.328
Into an SRAM                                +0.549    +1.046    +0.677
Tracker loop                                +0.763    +0.623    +0.426
Through-bus, west pins to first stage       +2.506    +2.480    +2.571
Through-bus, first to second stage          +3.518    +4.727    +4.886
Through-bus, second stage to east pins      +1.992    +1.861    +2.365
Tile stream, inputs                         +2.265    +1.977    +1.868
Current-field line stream, inputs           +1.436    +1.349    +1.255
Output stream, outputs                      +2.633    +2.843    +2.242
Reset pins to their synchronizers           +3.134    +2.778    +3.215
==========================================  ========  ========  ========

3 Decision
==========

A1 is the derivative's floorplan. The column keeps all traffic between north
and south in the logic column and routes within the free tracks at 4% more
wire than the block, while the rows cannot be routed. The tree of A1 was
then set up in run V2.

Not run: detailed routing or sign-off of A0 and B. The placement of B is not
kept.
