=======================================
V2: clock tree of the derivative layout
=======================================

The first trees of the derivative ``mcdi_tall`` read a mean clock arrival
well over the 2.40 ns bound at the slow corner (Holbrook-MCDI
Specification, section 18.7). The tree stage was run again on fixed
placements of run V1 with one setting changed at a time, each on a copy of
the flow at 4 threads, and the tree was judged by the stage's own clock
report on placement estimates (``flow/clock_report.tcl``) and by the
builder's summary. The block's tree stage, on its own placement, reads a
mean arrival of 2.209 ns there with 12 levels, and 2.157 ns at sign-off
(run R14).

1 Trees
=======

The table below gives each tree. Placement A0 has the clocks over the middle
of the logic column, A1 at the middle of the north edge (run V1); the tree
of placement "A1, no strip" was built before the strip beside the SRAMs was
kept free of wires, whose placement differs a little from A1's.

=================  ===========================================  ======  ===========  ==================
Placement          Setting                                      Levels  Deep mode    Mean arrival, ns
                                                                                     slow / fast
=================  ===========================================  ======  ===========  ==================
A0                 the block's (skew bound 0.15 ns)             16      entered      2.471 / 1.202
A0                 root cell sg13g2_buf_16                      13      no           2.533 / 1.212
A0                 buffers at most 400 um apart                 21      no           3.460 / 1.526
A0                 buffers at most 800 um apart                 11      no           2.794 / 1.255
A0                 slew aim 0.20 ns                             12      no           2.760 / 1.250
A0                 skew bound 0.25 ns                           11      no           2.522 / 1.201
A1, no strip       the block's                                  12      no           2.644 / 1.213
A1, no strip       root cell sg13g2_buf_16                      12      no           2.632 / 1.213
A1, no strip       skew bound 0.20, 0.22, 0.25 or 0.30 ns       12      no           2.331 / 1.095
A1                 skew bound 0.20 ns                           11      no           2.592 / 1.185
A1                 skew bound 0.15 ns, root held at the pin     13      no           2.668 / 1.264
A1                 skew bound 0.20 ns, root held at the pin     11      no           2.305 / 1.125
=================  ===========================================  ======  ===========  ==================

2 Diagnosis
===========

On A1 the builder placed the root of the register tree, ``clkbuf_0_clk``, on
an sg13g2_buf_4 at (901, 1682) um, 660 um down the die from the clock pin
at (837, 2344) um. The input's driver (sg13g2_buf_4 in the constraints) then
drove that wire, and the small root drove its five loads. On the latest
register of the tree of A1 with the block's settings the path read::

    0.115    7.807 ^ clk (in)
    0.426    8.233 ^ clkbuf_0_clk/X (sg13g2_buf_4)
    0.306    8.540 ^ clkbuf_leaf_0_clk/X (sg13g2_buf_8)
    0.254    8.794 ^ u_interp_clock_gate.u_cell/GCLK (sg13g2_slgcp_1)

In the block the same root stands 131 um from its pin on an sg13g2_buf_8,
and the first two stages take 0.266 ns. A root cell given to the builder
changed little, because the builder kept the root where it was. The tree
stage therefore moves the root to the clock pin after the tree is built and
gives it an sg13g2_buf_16, before the SRAM branches, which start from the
root, are built. The tree below it is unchanged, so its balance is too.

With the block's skew bound of 0.15 ns the builder also kept 257 to 267 ps
back for routing (CTS-0911), which took up the whole bound, and padded the
early branches: the mean arrival was 0.31 to 0.36 ns later than at 0.20 ns
for a tree of about the same skew (0.155 against 0.162 ns on A1). Bounds of
0.20 to 0.30 ns gave the same tree, so the derivative takes 0.20 ns. The
buffer distance and slew aim only lengthened the tree.

A clock pin over the middle of the logic column stands nearer the centre of
the registers, but its trees were later or deeper than those from the middle
of the north edge, which is also the shorter reach to the read registers of
pair 4 (section 18.7).

3 Clock gates
=============

The builder also moves clock gates. On the tree of commit e1c2715 it had
moved 48 gates over 20 um from where the gate stage put them on their
registers, ``clockgate$_303`` by 525 um, and ``make tree-depth`` found seven
gates over 150 um from the centre of their registers in the final DEF,
against a bound of five (the block's tree moves 23, the farthest by 202 um,
and leaves one). Holding gates in place on the A1 placement gave the trees
below.

===================================  ======  ==================  ===============
Gates held while the tree is built   Levels  Mean arrival, ns    Gates over
                                             slow / fast         150 um
===================================  ======  ==================  ===============
none                                 11      2.305 / 1.125       7
every gate                           13      2.381 / 1.131       1
the gates that synthesis inferred    12      2.294 / 1.122       3
===================================  ======  ==================  ===============

The derivative holds the inferred gates (commit b42fc60). The three gates
left over 150 um are unit gates, which the gate stage puts at the centre of
the gates they clock, and which clock a few registers of their own
directly. Its hold repair then added 233 cells, against 469 with the free
gates (``make hold-paths``).

4 Result
========

With the root held at the pin on sg13g2_buf_16 and the skew bound at 0.20
ns, the routed derivative (commit e1c2715, ``make flow``) read a mean
arrival of 2.035 ns at the slow corner and 0.906 ns at the fast one on the
flow's extraction, against 2.038 and 0.891 ns for the block, and 2.184 ns at
sign-off's slow corner (``signoff run --only timing,layout,logic`` on that
build, against 2.157 ns for the block in run R14), with 11 levels. With the
inferred gates held as well (commit b42fc60) the flow reads 2.035 and 0.908
ns, with 12 levels, and the builder did not enter its mode for deep trees in
either. The SRAM branches run
about 710, 1,250, 1,940 and 2,490 um from the root, the last with the
buffer halfway down, and the SRAMs lead their read registers by 1.284 to
1.600 ns at the slow corner and 0.537 to 0.699 ns at the fast one.
