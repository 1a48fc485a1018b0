===========================================
B1 to B3: release 1.3 at 130 MHz and after
===========================================

B1 took the RTL, floorplan and flow of release 1.3 with the core clock at
7.692 ns (commit 3e4f341, which changes only the constraints, the design
description and the limits) through the whole flow, and judged it at
placement, the clock tree and global route (``make path-groups``,
``runs/b1_groups.rst``) and by sign-off's timing on the routed block. B2
and B3 are the builds that followed, with REVISION 0x0140. Each ran ``make
flow`` at 8 threads into an empty build folder.

1 Builds
========

The builds are given in the table below. Slacks are sign-off's in
functional mode, setup at the slow corner and hold at the fast corner, and
the insertion delay is the tree builder's at the clock-tree stage.

=====  =======  =================================  ==========  =========  =====================
Build  Commit   Change                             Setup (ns)  Hold (ns)  Insertion (ns)
=====  =======  =================================  ==========  =========  =====================
B1     3e4f341  release 1.3 at 7.692 ns            +0.315      +0.065     not kept
B2     9e57164  REVISION 0x0140, slew aim 0.16 ns  +0.563      +0.075     2.439 to 2.591
B3     f5b7755  slew aim back at 0.18 ns           +0.517      +0.075     2.250 to 2.411
=====  =======  =================================  ==========  =========  =====================

B1 met setup and hold in sign-off's ``slack``, ``electrical`` and
``clocks`` checks (``signoff run --only slack,electrical,clocks``), but the
flow stopped at its own clock-slew check:

.. code-block:: text

   8543 register clock pins, worst rising slew 0.150 ns at u_xbus_stages.stage_two_valid$_DFF_P_/CLK, 6 over 0.150 ns
   FAIL clock pin slew: 6 register clock pins over 0.15 ns at the typical corner

B2 aimed the tree at 0.16 ns of slew at the slow corner. The worst clock pin
then read 0.104 ns at the typical corner, but the tree came out two levels
deeper than release 1.3's (depth 10 to 14 against 9 to 12), with 2,029
buffers against 1,789, and hold repair added 2,248 cells against R10's
1,092. Most of them sit on scan paths (1,326 ahead of an SCD pin, 720 ahead
of a D pin), where neighbouring flip-flops on different branches meet. B3
went back to the aim of 0.18 ns on the same netlist. The worst clock pin
read 0.118 ns at the typical corner, the tree 1,998 buffers and 16 levels
at most, and the hold cells 1,605. The aim of 0.18 ns is kept. The six pins
of B1 show that the margin to 0.15 ns depends on the netlist, and the flow's
check stops a build that loses it.

2 Path groups
=============

In B1 no group failed at placement, the tree or global route. Synthesis
maps for 7.692 ns, which gives 41,397 cells in B2 and B3 (sign-off's count)
against 40,429 in release 1.3 and takes up most of the shorter period. The
worst groups of each build from sign-off's timing are given in the table
below, in ns.

=================================  ======  ======  ======
Group (setup, slow corner)         B1      B2      B3
=================================  ======  ======  ======
Every path                         +0.315  +0.563  +0.517
Normalizer                         n/m     +0.567  +0.517
Tracker loop                       n/m     +0.607  +0.804
Reset pins to their synchronizers  n/m     +0.563  +0.601
Into an SRAM                       n/m     +0.949  +1.163
SRAM read to read register         n/m     +2.077  +1.705
=================================  ======  ======  ======

B2's worst path was ``rst_n`` to its synchronizer, whose bound counts the
mean clock arrival on the launch side only (Specification, section 15.4),
so it lost the 0.18 ns by which B2's tree was later. In B3 the worst path is
the normalizer's again (``u_normalizer.cross_im[16]`` to
``u_normalizer.y_4[12]``). ``make tracker-loop`` on B3's final layout, with
the flow's extraction, gave:

.. code-block:: text

   tracker-loop: PASS, worst slack 0.668 ns on the final layout, parasitics extracted by the flow, build/mcdi/final.spef

3 Sign-off of B2 and B3
=======================

``make signoff-record`` on B2 and on B3 passed 25 checks each. Four
stopped on the testbench's ``ring_sweep`` run, which ends at its watchdog:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 115 s
           fail run/test=ring_sweep: BENCH FAIL: watchdog after 1326970 ns in step 'core reset 110 ns into the write of start-up step 2'

The testbench scales its watchdog of 1.5 ms by the core period, to
1,326,970 ns at 7.692 ns. The ring sweep steps each reset by 0.9 core
periods (336 trials against 300 at 8.695 ns) and is paced by the 20 ns ring
clock, so it takes longer at the faster core clock: with the watchdog
doubled in a copy of the testbench outside the project, the run passed at
1,561,686 ns, and at 8.695 ns it ends at 1,419,566 ns. Coverage and mutants
need every run to pass with no mutant on, so they stop on it too, and
gatesim fails the same run on both netlists. The four items stand in
``signoff/pending``, with B3's verdict SIGNOFF OPEN, and ``make
signoff-function-115`` runs the same checks with the bench at 8.695 ns:
design, bench (16 of 16), coverage, gatesim (24 of 24) and mutants passed,
with the seven survivors of release 1.3 (9, 16, 90, 100, 105, 108, 109).

B3's figures are given in the table below against release 1.3 (run R10).

==============================  ===========  ===========
Figure                          R10          B3
==============================  ===========  ===========
Power, typical corner           37.256 mW    43.345 mW
Clock tree                      5.875 mW     7.516 mW
Registers                       13.741 mW    15.526 mW
Logic                           5.971 mW     7.115 mW
SRAMs                           11.668 mW    13.188 mW
Cell area with spares           928,519 um2  951,620 um2
Cells without fill and spares   48,582       50,935
Mean ``clk`` arrival, slow      2.155 ns     2.422 ns
Static IR drop                  0.058%       0.090%
==============================  ===========  ===========

The power goal of 45.0 mW is met. Dynamic power scales with the clock by
1.130, which gives 42.12 mW from R10's netlist. The rest is the deeper tree
(1,998 buffers against 1,810) and the logic that synthesis adds for 7.692 ns.
The cells without fill and spares exceed the 50,000 that release 1.1 set,
by the normalizer (+733), the repair buffers (+739), the hold cells (+513)
and the tree (+188), and stand in ``signoff/pending`` under ``cell-count``.

4 Not run
=========

B1 ran no sign-off check beyond timing, and its insertion delay and cell
counts were not kept, since B2 overwrote its build folder. Sign-off's
power was not run on B1. The builds used the machine's single flow, so the
slew aims were compared on one netlist each, not over several seeds.
