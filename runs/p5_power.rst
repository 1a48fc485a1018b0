=====================================
P5: power recoveries of release 1.3
=====================================

P5 judged each recovery of release 1.3 (Specification, section 14.3) by
sign-off's power on the routed block, with ``make power-report`` splitting
it by group and unit. Each build ran ``make flow`` into a folder of its own
and then ``signoff run signoff/mcdi.toml --only power`` with ``-D build=``
that folder. The workload, its window, the typical corner and the activity
source are those of release 1.2.1.

1 Builds
========

The builds and their power are given in the table below, in mW.

=========  ========================================  ==========  =========  =====  ======  ======
Build      Content                                   Clock tree  Registers  Logic  SRAMs   Total
=========  ========================================  ==========  =========  =====  ======  ======
R8         Release 1.2.1 (3ce80d6)                   11.536      17.597     6.494  11.668  47.294
fold       Folded RTL of 1.2.1 (2db87af), no spares  10.931      17.493     6.527  11.668  46.618
merge      Fold and the gate merge (c72ab44)         7.064       17.547     6.656  11.668  42.936
merge+RTL  Merge and the RTL recoveries (26d4163)    6.060       13.781     5.876  11.668  37.385
=========  ========================================  ==========  =========  =====  ======  ======

The fold reads 0.68 mW below R8. It has no spare islands and a layout of
its own, and the difference was not taken apart further. The merge+RTL
build ran the RTL of the recovery commits before they were rebased onto the
gate merge (6c67700), with the merge applied, the same content as 26d4163. None of the builds changed the SRAMs'
11.668 mW, which the spectrum memories set with one read and one write in
almost every cycle of a transform.

2 Gate merge
============

Synthesis gave 822 clock gates for 178 enables, each at most eight
registers behind it, the kit's fanout limit. The gates' clock pins hung on
the free-running tree, 739 of them with enables low for over 90% of the
workload. The floorplan now merges the inferred gates that share enable,
clock and test enable into one (``flow/gate_merge.tcl``), and the tree
builder builds a gated subtree behind it. On the fold's RTL the stage
printed:

.. code-block:: text

   gate merge: 820 inferred clock gates, 176 enables, 644 merged away

The clock tree fell from 10.931 to 7.064 mW, 3.87 mW against the estimate
of 2.8 mW, because the subtrees behind rarely enabled gates are also quiet.
The clock tree grew from 1,393 to 1,807 buffers. Equivalence of the stitched
netlist with the RTL was proved with the merged gates (``make equiv``), and
the flow's setup slack went from +0.46 to +0.71 ns.

3 RTL recoveries
================

The RTL recoveries took the registers from 17.547 to 13.781 mW and the tree
a further 1.0 mW, against the merge build. The table below gives the units
that changed, in mW.

================  =====  =========  ==================================================
Unit              merge  merge+RTL  Recovery
================  =====  =========  ==================================================
top               2.567  1.118      2, SRAM read registers (estimate 2.3 with the tree)
vt_filter         1.201  0.533      3, filter stages and geometry
normalizer        1.247  0.447      4, unit clock gate
vector_assigner   6.147  5.562      3, lanes and winner tree
fft_engine        5.238  4.750      5, butterfly stages
clock tree        6.704  5.644      2 to 5, fewer free-running leaves
================  =====  =========  ==================================================

The estimates of section 14.3 were 7.4 mW in all. The builds measured 9.23
mW from the fold to merge+RTL, which reaches 37.39 mW before the spares.
The flow's setup slack fell from +0.71 to +0.28 ns, with the worst path now
into the normalizer, whose gate clocks its capture registers 0.37 ns ahead
of the launching ones.

4 Not judged before routing
===========================

Sign-off's power refuses a database before routing. With ``-D stage=cts``
it stopped with:

.. code-block:: text

   ERROR power        0 of 1 items passed, 270 s
           error run: extraction found no routed net

Each build was therefore judged on its routed database, which the router
adds to the flow in under a minute.
