================================================
T1 to T5: depth of the clock tree of release 1.4
================================================

Release 1.4's clock tree (run R11) reaches 16 cells from the ``clk`` pin to
the deepest register, against 12 in release 1.3 (run R10), with the same
slew aim of 0.18 ns, skew bound of 0.15 ns and sink clustering of 8. It has
188 more buffers, 513 more hold cells, and its mean clock arrival is 0.27 ns
later. These runs find where the levels were added and why. No layout of a
release was changed.

1 Where the levels are
======================

``make tree-depth`` on the builds of R10 and R11 read the tree builder's
summary (``logs/cts.log``) and traced every register's clock path in the
tree stage's DEF. The table below gives the builder's figures for ``clk``.

============================  ==================  ==================
Figure                        R10                 R11
============================  ==================  ==================
Sinks                         8,457               8,457
Buffers                       1,789               1,972
Leaf buffers                  1,330               1,333
Levels, deepest               12                  16
Latency, placement estimate   2,074 to 2,216 ps   2,250 to 2,411 ps
Skew                          142.2 ps            160.4 ps
Tree wire                     250,197 um          261,898 um
Mode for deep trees           no                  yes
============================  ==================  ==================

With 13 and 18 ``ring_clk`` buffers and the 8 SRAM branch buffers these
give the 1,810 and 1,998 tree cells of the run records. The registers by
depth are given below.

=====  =====  =====  =====  =====  =====  =====  =====  =====
Run    9      10     11     12     13     14     15     16
=====  =====  =====  =====  =====  =====  =====  =====  =====
R10    213    4,090  4,116  38     0      0      0      0
R11    0      0      0      1,721  4,063  1,514  775    384
=====  =====  =====  =====  =====  =====  =====  =====  =====

The 198 clock gates drive the same registers in both runs. The levels were
added above the first gate of each path: the registers behind two gates went
from 2.15 to 4.00 cells above the first gate on average, those behind one
from 4.91 to 8.74, and the 410 ungated registers from 9.92 to 13.74, while
the part below the first gate grew by 0.25 to 0.5 of a cell. Static timing
of the routed layouts (final DEF and SPEF, slow corner) puts 0.288 ns of the
later arrival above the first gate and -0.008 ns below it. The deepest
registers of R11 are behind the read gates of ``line_cur_*`` and
``spec_ram*`` and in ``u_line_cur_port``, ``u_line_next_port``,
``u_reg_file`` and ``u_scheduler``.

2 Cause
=======

The builder moves each clock gate towards its registers before it builds.
The distance of each gate from the centre of its registers is given below
(placement DEF against tree-stage DEF).

==========================  =========  ========  =========  ========
Gate to its registers       R10 place  R10 tree  R11 place  R11 tree
==========================  =========  ========  =========  ========
Mean                        226 um     24 um     229 um     100 um
90th percentile             415 um     42 um     515 um     341 um
Gates over 150 um           113        5         103        58
==========================  =========  ========  =========  ========

The tree stage was run again on copies of each run's placed database, at
each period, with the flow's settings (``make tree-trial``, runs T1 to T4).

=====  =========  ========  =======  ======  ===============  ===========  ==========
Run    Placement  Period    Buffers  Levels  Latency, ps      Gates >150   Deep mode
=====  =========  ========  =======  ======  ===============  ===========  ==========
T1     R10        8.695 ns  1,789    12      2,074 to 2,216   5            no
T2     R10        7.692 ns  1,991    14      2,335 to 2,454   67           no
T3     R11        8.695 ns  1,891    13      2,416 to 2,574   61           no
T4     R11        7.692 ns  1,972    16      2,250 to 2,411   58           yes
=====  =========  ========  =======  ======  ===============  ===========  ==========

T1 and T4 repeat R10 and R11 exactly. R10's tree is the one case in which
the builder brought nearly every gate onto its registers. The shorter period
on R10's placement, or R11's placement at the old period, leaves about 60
gates far away and costs 100 to 200 buffers and one or two levels, and with
both the builder switches to its mode for deep trees, which joins distant
sinks in twos to fours and adds the last levels. Its reports do not say why
a gate stays in place. The slack of the gate's enable path, which the
shorter period reduces, is the likely reason, but it was not shown.

The hold cells come mostly from the repair at global route, 573 in R10 and
1,381 in R11 (``logs/global_route.log``). By endpoint (``make tree-depth``,
final DEF), register scan inputs took 526 and 757 cells, data inputs 293
and 688, outputs 0 and 248 (``xbus_out_data`` and ``out_data``), SRAM inputs
265 and 26. The fast-corner spread of register clock arrivals grew from
0.092 to 0.143 ns. The hold paths were not traced one by one.

3 Fix
=====

T5 moved every clock gate to the centre of its registers, and each unit gate
to the centre of the gates behind it, on a copy of R11's placed database,
legalized the placement and built the tree at 7.692 ns (``make tree-trial
TREE_MOVES=1``).

=================================  ==================  ==================
Figure (tree stage)                T4, R11 as built    T5, gates moved
=================================  ==================  ==================
Levels, deepest                    16                  13
Buffers                            1,972               1,939
Latency, placement estimate        2,250 to 2,411 ps   2,040 to 2,192 ps
Skew                               160.4 ps            151.2 ps
Worst register clock slew          179.9 ps            184.5 ps
Tree wire                          261,898 um          255,821 um
Gates over 150 um away             58                  4
Mode for deep trees                yes                 no
=================================  ==================  ==================

The move takes back about 0.22 ns of the 0.27 ns, which the reset pins'
bound and the asynchronous clears would regain, and 33 buffers. Fewer hold
cells are expected, but only a full build gives their number. Clock power
would fall by about 0.2 to 0.3 mW of the 1.64 mW rise (estimate), since most
of the rise is the higher clock rate. The costs are a register clock slew
0.0045 ns over the aim, which repair would have to take, and longer enable
paths to the moved gates, whose setup T5 did not check. The fix belongs to
the next layout. Release 1.4.1 keeps the layout of release 1.4.

4 Not run
=========

No run went past the tree stage with the moved gates: repair, routing,
sign-off and power were not run. The hold cells were counted by endpoint
kind and not traced path by path.
