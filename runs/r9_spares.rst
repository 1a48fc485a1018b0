==========================================
R9: spares in the base flow and trial edit
==========================================

R9 is the first build of release 1.3 with the spare islands and the revision
spare ties placed by the base flow (Specification, sections 12.4 and 12.5),
on commit 8b66065 for the block and 2e430b3 for the trial edit (a5cab62
adds the trial's bad cases and gives the same trial DEF). ``make flow``
ran with ``FLOW_THREADS=4`` into ``build/mcdi``, then ``make checks``,
``make check-floorplan``, ``make check-floorplan-test``, the sign-off
command with ``--only routing,antenna,lvs`` on the block, ``make
trial-edit`` and ``make signoff-trial``.

1 Revision cells lost in global placement
=========================================

The head's flow before these commits built release 1.3 without any of the
16 revision cells. The synthesized netlist held them under their RTL names
and the floorplan DEF listed all 16, but the global placement DEF listed
none: its tie repair gives every tie load a cell of its own and drops the
synthesized tie. Global placement now holds the revision cells and their
nets as ``dont_touch`` ahead of that repair, and the spares stage stops
unless it finds all 16.

2 Block
=======

The greedy cover on the registers' places after global placement chose 34
islands for the 2,452 registers of the named units, against 38 on release
1.1's final layout. The stage printed:

.. code-block:: text

   spares: 2452 registers of 10 units, reach 150 um, 887 candidate centres at a 50 um pitch, 34 islands
   spares: 34 islands, 764 spare cells (...), 9493 um2
   spare check: 34 islands of 748 cells and 16 revision pairs, every pin on its net

On the final layout the worst register lies 151.2 um from its island's
buffer, no register is beyond 200 um, and none has an SRAM on both L-shaped
paths. Every stage from repair on repeated the spare check, and the
constraint check of the reports passed but for the 34 spare clock pins.

The flow's own final reports of the head without spares (``base``), with the
revision pairs alone (``pairs``, islands left out by hand), with islands that
hold no flip-flop (``no flop``), and of R9 are compared in the table below.
``pairs`` and ``no flop`` were probes in scratch build folders, not commits.

==========================  ========  ========  ========  ========
Figure                      base      pairs     no flop   R9
==========================  ========  ========  ========  ========
Setup slack, slow (ns)      +0.461    +0.230    +0.243    +0.437
Hold slack, fast (ns)       +0.054    +0.058    n/m       +0.087
clk latency, slow (ns)      1.618     1.695     2.047     2.397
Clock tree cells            1,393     1,482     1,539     1,611
Other buffers               5,222     5,418     5,311     6,273
Standard cells, no fill     49,004    49,333    49,890    50,861
==========================  ========  ========  ========  ========

The tree builder reached 12 levels in R9 against 10 with the pairs alone,
and the latency rose by 0.78 ns over the base. Repair then added about
1,050 buffers. The three probes do not show whether the islands cause this
or the tree builder varies this much with small changes of placement. The
cell count of the function (spares apart) is 50,097, over the project's
50,000, and stands in the pending list.

3 Project checks
================

``make checks`` passed the tracker loop (1.063 ns), the clock check, the
four-state simulation, the through-bus latency and the scan shift (all
eight chains, 1,206 to 1,207 and 86 flip-flops), and failed the cell count:

.. code-block:: text

   FAIL cell count: 50097 cells without fill, over 50000

``make check-floorplan`` passed. It failed once before the check learnt the
spares (``scan enable``: 34 without scan_en, ``chains complete``: 8530 of
8564). ``make check-floorplan-test`` refused all six bad cases, the new one
with a spare flip-flop on ``clk`` included.

4 Sign-off of the routed block
==============================

``signoff run signoff/mcdi.toml --only routing,antenna,lvs --out
build/signoff/spares-layout`` printed:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 44 s
   PASS  routing      6 of 6 items passed, 310 s
   PASS  lvs          10 of 10 items passed, 517 s
   SIGNOFF PARTIAL mcdi (not signed off): 3 passed

The 594 spare output and free tie nets have one pin each. The router gave
none of them a wire, and the DEF lists each with its pin. Routing found 0 of
51,685 signal nets open, antenna 0 nets over a rule, and LVS compared
180,565 instances, 51,687 nets and 576 ports with no open, short or port
fault.

5 Trial edit
============

The trial moved REVISION bit 4 from its tiehi to ``spare_revision_4`` in 9
s, with 51,066 nets held, ``_25156_`` routed again on 1.76 um of Metal2 and
4.18 um of Metal3, and no router or antenna violation. Its sign-off printed:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 25 s
   PASS  bench        16 of 16 items passed, 72 s
   PASS  frozen       15 of 15 items passed, 79 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PARTIAL mcdi_trial (not signed off): 4 passed

with ``cells_added`` 0, ``cells_removed`` 0, ``cells_moved`` 0,
``cells_resized`` 0 and ``nets_rerouted`` 1. Timing, DRC, LVS and
equivalence were not run on the trial.

``make trial-edit-test`` stopped the stage on each of its three bad edits
(a bit that the register lacks, a spare tie put on the bit's net, and bit
0's net, which has Metal3, routed on Metal2 alone), each with its message.
The stage's comparison of cells and connections after the route has not
been seen to fail on a bad input.

6 CI checks
===========

``make signoff-early`` on ``build/mcdi/place.def`` passed ``exceptions``,
``constrained`` and ``sdc`` (39,920 timed endpoints), so the spare
flip-flops add no unconstrained endpoint. ``make equiv`` proved the stitched
netlist, which now holds the 16 revision cells, equal to the RTL
(``equiv: PASS``). Sign-off's ``structure`` check on the final netlist
passed all 6 items, with no unlisted undriven net or pin.

7 Not run
=========

The whole sign-off of the block, DRC, timing at sign-off and the hand-off
views were not run on R9, nor was the rest of CI. The figures above are the
flow's own, not sign-off's, except where a sign-off line is quoted.
