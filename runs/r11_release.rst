==========================
R11: release 1.4
==========================

R11 built release 1.4 from clean checkouts of commit 68aa93c with empty
``build/`` folders, with ``HOME`` empty of settings and the thread count
pinned. ``.ci/run`` had passed on a clean clone of the same commit in
1,249 s before the run started. The first checkout ran ``make signoff``
(the flow, ``make checks`` and the unit listing, the sign-off command at the
release bars, ``make power-report`` and its test, the trial edit's sign-off
and ``make signoff-function-115``), then ``make handoff``, ``make
handoff-test``, the routed picture and ``make worst-paths``. A second
checkout ran ``make drc-full``, and a third ``make lanes`` at 7.692 ns and at
8.695 ns, ``make equiv-release``, ``make release-lockstep`` and their tests,
and ``make register-mutants``. The flow is deterministic: both layout
checkouts and build B3, which recorded the sign-off figures, gave the same
final DEF and netlist (sha256 977ba361 and 3d1a5851).

1 Sign-off
==========

The sign-off command passed 26 checks at the release bars, with the
recorded figures compared. Four checks stopped on the testbench's
``ring_sweep`` run, which ends at its watchdog at 7.692 ns (run record B1 to
B3, section 3). The release bars take no open item, so the verdict is
SIGNOFF FAIL, and release 1.4 is not signed off:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 113 s
   ERROR coverage     1 of 2 items passed, 131 s
   PASS  slack        36 of 36 items passed, 158 s
   ERROR mutants      0 of 1 items passed, 161 s
   FAIL  gatesim      22 of 24 items passed, 626 s
   PASS  power        4 of 4 items passed, 682 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL mcdi (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults

The same four checks with the bench at release 1.3's 8.695 ns (``make
signoff-function-115``) passed, with coverage of 99.69% of lines and 98.99%
of branches and mutants 28 of 30 and 15 of 20, the seven survivors of
release 1.3:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 93 s
   PASS  coverage     3 of 3 items passed, 134 s
   PASS  gatesim      24 of 24 items passed, 404 s
   PASS  mutants      2 of 2 items passed, 503 s

The project's checks passed on the final database and netlist but one:
tracker loop +0.668 ns, clock check, four-state simulation of the RTL and of
the final netlist, through-bus latency of exactly two cycles on every beat,
scan shift through every chain, and the outline and 576 pins of the abstract
and the final DEF equal to the table that releases 1.2.1 and 1.3 share. The
cell count failed at 50,935 cells without fill and spares against the
50,000 of release 1.1, as listed. ``make signoff`` ended with status 2
after 1,744 s, from the release bars, the cell count and the trial edit's
goals (section 5).

2 Before and after
==================

The figures of release 1.3 (run R10) and release 1.4 are given in the table
below. Slacks are sign-off's, power and IR drop are estimates at the typical
corner, and R11's power is at 130 MHz.

=====================================  ==============  ==============
Figure                                 R10 (1.3)       R11 (1.4)
=====================================  ==============  ==============
Core clock                             8.695 ns        7.692 ns
Workload power                         37.256 mW       43.345 mW
Clock tree                             5.875 mW        7.516 mW
Registers                              13.741 mW       15.526 mW
Logic                                  5.971 mW        7.115 mW
SRAMs                                  11.668 mW       13.188 mW
Setup, func, slow corner               +0.634 ns       +0.517 ns
Setup, shift, slow corner              +3.425 ns       +2.198 ns
Hold, fast corner, both modes          +0.090 ns       +0.075 ns
Tracker loop, slow corner              +0.867 ns       +0.668 ns
Mean clk arrival, slow corner          2.155 ns        2.422 ns
Clock skew                             0.229 ns        0.302 ns
Port skew                              0.126 ns        0.139 ns
Clock pin slew, typical corner         108 ps          110 ps
Clock gates                            198             198
Clock tree cells                       1,810           1,998
Static IR drop per rail                0.058%          0.090%
Cells of the function                  48,582          50,935
Spare cells                            830             764
Cell area with spares                  928,519 um2     951,622 um2
Wire length                            3.558 m         3.591 m
Coverage, lines and branches           99.69%, 98.99%  99.69%, 98.99%
Mutants, all and control               28/30, 15/20    28/30, 15/20
=====================================  ==============  ==============

R11's coverage and mutants are those of the bench at 8.695 ns. The shift
mode's setup falls because the crossings' bound of one core period, which
both modes share, is now 7.692 ns. The power by unit is given in the table
below, in mW, from ``make power-report`` (``runs/r10_power.txt`` and
``runs/r11_power.txt``).

================================  ======  ======
Unit or class                     R10     R11
================================  ======  ======
vector_assigner                   5.595   6.323
fft_engine                        4.765   5.421
xbus_stages                       2.822   3.224
top (SRAM read registers)         1.101   1.230
vt_filter                         0.534   0.598
normalizer                        0.457   0.541
line_buffer                       0.495   0.562
scheduler                         0.413   0.472
other units                       0.811   0.891
clock tree buffers                5.461   7.046
timing and design repair buffers  2.502   3.018
port buffers and hold cells       0.632   0.831
SRAMs                             11.668  13.188
================================  ======  ======

Every unit scales by about 1.13, the ratio of the clocks. The clock tree
buffers grow by 1.29, from the larger tree, and the repair buffers and hold
cells by more than the clock, from the cells that were added. The cells by
unit are given in the table below (``make unit-cells``), with the cause of
each change of more than 20 cells.

================================  ======  ======  ==========================================
Unit or class                     R10     R11     Cause
================================  ======  ======  ==========================================
front_end                         1,829   1,860   synthesis for 7.692 ns
fft_engine                        5,670   5,746   synthesis for 7.692 ns
normalizer                        8,135   8,868   synthesis for 7.692 ns, on the worst path
peak_tracker                      1,083   1,123   synthesis for 7.692 ns, tracker loop
vector_table                      156     154
line_buffer                       1,132   1,132
vector_assigner                   13,494  13,515
vt_filter                         2,547   2,570   synthesis for 7.692 ns
ring_node                         333     333
reg_file                          533     526
xbus_stages                       290     290
scheduler                         825     828
top                               2,496   2,509
tie cells                         1,151   1,124   tie sharing on the new placement
clock tree buffers                1,810   1,998   deeper tree (16 levels against 12)
hold delay cells                  1,092   1,605   later and wider clock arrivals at the fast corner
timing and design repair buffers  5,351   6,090   repair for 7.692 ns
port buffers                      572     574
antenna diodes                    82      89
other                             1       1
total                             48,582  50,935
================================  ======  ======  ==========================================

The worst path of each group is in ``runs/r11_paths.rst``. The groups that
changed most are given in the table below, setup in ``func`` at the slow
corner, in ns.

=================================  ======  ======
Group                              R10     R11
=================================  ======  ======
every path                         +0.634  +0.517
tracker loop                       +0.882  +0.804
SRAM read to read register         +2.622  +1.705
into an SRAM                       +1.349  +1.163
asynchronous clears                +1.961  +0.738
reset pins to their synchronizers  +1.460  +0.601
tile stream, inputs                +2.961  +1.291
previous-field stream, inputs      +1.458  +1.345
=================================  ======  ======

The worst path is the normalizer's (``u_normalizer.cross_im[16]`` to
``u_normalizer.y_4[12]``). The reset pins and the asynchronous clears lose
most, since their bounds count the clock's insertion delay on one side
only, and the tree is 0.27 ns later on average.

3 Changes against their estimates
=================================

Release 1.4 changes no logic, so the estimates of the Specification,
section 15, concern the clock alone. They are given in the table below
against the measured figures.

=====================================  ==================  ==================
Figure                                 Estimate            Measured
=====================================  ==================  ==================
Setup slack, every path                release 1.3's less  +0.517 ns
                                       1.003 ns, -0.37 ns
Tracker loop                           about -0.14 ns      +0.668 ns
Ports to gate enables                  +0.45 to +0.74 ns   +1.291 ns at least
Power at 130 MHz                       42.1 mW             43.345 mW
Static IR drop                         about 0.066%        0.090%
Field cycles                           unchanged           unchanged
=====================================  ==================  ==================

The slack estimates took release 1.3's netlist at the shorter period.
Synthesis for 7.692 ns gave 968 more cells (41,397 against 40,429), which
took up most of the difference, so no change of logic was needed. The
ports' gate enables also keep +0.300 ns of hold at the fast corner at
least (``tile_valid``). The power
and IR estimates scaled release 1.3's netlist, and the measured figures add
the larger tree and the added logic (1.2 mW in all). The slew aim of the
tree was tried at 0.16 ns and set back to 0.18 ns (run record B1 to B3).

4 Function
==========

Every bench run but ``ring_sweep`` passed at two, four and eight lanes with
the bench clock at 7.692 ns, and ``ring_sweep`` ended at its watchdog as
listed (``make lanes``: 33 of 36 runs passed, 3 ended as listed). Every run
passed at 8.695 ns (36 of 36). The workload's field cycles are those of
release 1.3 at both clocks: 1,337,513, 1,267,195 and 1,236,213. ``make
release-lockstep`` ran release 1.3's RTL beside release 1.4's through the
twelve runs at 7.692 ns, 5,438,289 samples of every output, and none
differed. The ``ring_sweep`` run was compared up to its watchdog (238,824
samples). ``make release-lockstep-test`` found release 1.3's own REVISION
0x0130 in 6 of the runs. ``make equiv-release`` proved every compare point
equal, with no expected difference listed:

.. code-block:: text

   clock gate       equal         12
   macro pin        equal        128
   output           equal         14
   register         equal       8543
   equiv-release: PASS

``make equiv-release-test`` gave 7 of 7 cases as expected, and ``make
register-mutants`` caught all seven mutants with their messages, the
unmutated runs passing but for ``ring_sweep``.

The testbench package differs from release 1.3's in one line:

.. code-block:: text

   -  localparam logic [15:0] REVISION_VALUE = 16'h0130;
   +  localparam logic [15:0] REVISION_VALUE = 16'h0140;

5 Trial edit
============

``make signoff-trial`` moved REVISION bit 4 from its tielo to its spare
tiehi on a copy of the final DEF:

.. code-block:: text

   trial: edit: bit 4, sg13g2_tielo to sg13g2_tiehi
   trial: cells: 182378, none added, removed, moved or resized, each with its count of connections
   trial: checks: 0 router violations, 0 antenna violations

The frozen table passed (15 of 15) with cells_added, cells_removed,
cells_moved and cells_resized 0 and one net rerouted, but the goals check
failed on the power goal that release 1.4's limits add, since the trial ran
no power check:

.. code-block:: text

   ERROR goals        7 of 8 items passed, 0 s
           error power_mw: this run measured no figure power_mw

Commit a142ce5 adds the power check to the trial's sign-off. The trial's
configuration was then run with that check on R11's trial database, and its
goals passed:

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 101 s
   PASS  power        4 of 4 items passed, 353 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PARTIAL mcdi_trial (not signed off): 4 passed; open: bench

with cells_added, cells_removed, cells_moved and cells_resized 0, one net
rerouted and 43.345 mW, the block's own power. The bench stays open on
``ring_sweep`` as in the block's configuration.

6 Hand-off and DRC
==================

``make handoff`` wrote the ten views from the final database, with timing
models at 7.692 ns, and read each back. The timing models agreed with flat
timing of the routed block within 8.5 ps at the slow corner (``out_valid``,
setup) and 4.0 ps at the fast corner (``ring_out_valid``, setup), against a
bound of 20 ps, and the netlist was proved equal to the RTL. ``make
handoff-test`` refused all 17 bad views with their messages. The models give
``clk`` an insertion delay of 2.500 ns (latest) at the slow corner, against
2.181 ns in release 1.3, which the integration notes, section 12, give to
the chip.

``make drc-full`` ran the kit's whole deck with the extra rules on the 1.4
GDS in 2,332 s. Its report gives 862 KLayout rules run and 0 violations:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2332 s

7 Rebuild of release 1.3
========================

A clean checkout of release 1.3's commit (488528a) failed sign-off's lock
check alone, on the limits file, which release 1.4's lock has changed:

.. code-block:: text

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 1 of 33 locked files are missing or changed: signoff/mcdi.limits.toml

Its ``make flow`` and ``signoff run signoff/mcdi.toml --only slack,power``
gave +0.634 ns of setup, +0.090 ns of hold and 37.256 mW at 8.695 ns, the
figures of run R10.

8 Not run
=========

The lockstep comparison ran at two lanes only, and ``ring_sweep`` was
compared only up to its watchdog at 7.692 ns. The trial edit ran no timing,
DRC or LVS. Power and IR drop are estimates at the typical corner. The
release commit's README gave build B3's figures, which R11 repeated.
