==========================
R10: release 1.3
==========================

R10 built release 1.3 from a clean checkout of commit 488528a with an empty
``build/``, with ``HOME`` empty of settings and the thread count pinned. It
ran ``make signoff`` (the flow, ``make checks`` and the unit listing, the
sign-off command at the release bars, ``make power-report`` and its test,
and the trial edit's sign-off), then ``make lanes``, ``make
release-lockstep``, ``make equiv-release``, ``make register-mutants``, ``make
handoff`` and ``make handoff-test`` in the same checkout, and ``make
drc-full`` in a second clean checkout of the same commit. The flow is
deterministic: both checkouts and the build that recorded the sign-off
figures beforehand gave the same final DEF and netlist (sha256 c9424504 and
02d505e9).

1 Sign-off
==========

The sign-off command passed every check at the release bars, with the
recorded figures compared:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 97 s
   PASS  power        4 of 4 items passed, 613 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mcdi: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's checks passed on the final database and netlist: tracker loop
+0.867 ns, clock check, four-state simulation of the RTL, through-bus latency
of exactly two cycles on every beat, scan shift through every chain, 48,582
cells of the function against 50,000, and the outline and 576 pins of the
abstract and the final DEF equal to release 1.2.1's table. ``make
four-state-netlist`` came after the release commit (a9a465c) and was run on
the head's build, whose final netlist is the same file as R10's. It passed
after its first run had shown ``scan_out`` unknown in 20 samples, which in
the stitched netlist carries the last register of each chain and is now
left out there.

``make check-floorplan``, which CI runs and ``make signoff`` does not, failed
on the release commit at a utilization of 0.5245 against 53% within 0.5
point, since it measured the floorplan after the gate merge. Commit c3acc6e
counts the merged gates back from the synthesized netlist, as the
floorplan's initialization counts utilization, and the same build reads
0.5302. The layout is unchanged.

2 Before and after
==================

The figures of release 1.2.1 (run R8) and release 1.3 are given in the table
below. Slacks are sign-off's, power and IR drop are estimates at the typical
corner.

=====================================  ==============  ==============
Figure                                 R8 (1.2.1)      R10 (1.3)
=====================================  ==============  ==============
Workload power                         47.294 mW       37.256 mW
Clock tree                             11.536 mW       5.875 mW
Registers                              17.597 mW       13.741 mW
Logic                                  6.494 mW        5.971 mW
SRAMs                                  11.668 mW       11.668 mW
Setup, func, slow corner               +0.642 ns       +0.634 ns
Setup, shift, slow corner              +3.276 ns       +3.425 ns
Hold, fast corner, both modes          +0.086 ns       +0.090 ns
Tracker loop, slow corner              +1.191 ns       +0.867 ns
Mean clk arrival, slow corner          2.246 ns        2.155 ns
Clock skew                             0.218 ns        0.229 ns
Port skew                              0.104 ns        0.126 ns
Clock pin slew, typical corner         117 ps          108 ps
Clock gates                            822             198
Clock tree cells                       1,525           1,810
Static IR drop per rail                0.084%          0.058%
Cells of the function                  49,628          48,582
Spare cells                            851             830
Cell area with spares                  956,706 um2     928,519 um2
Wire length                            3.725 m         3.558 m
Coverage, lines and branches           99.69%, 98.96%  99.69%, 98.99%
Mutants, all and control               28/30, 15/20    28/30, 15/20
=====================================  ==============  ==============

The power by unit is given in the table below, in mW, from ``make
power-report`` on R8's and R10's sign-off folders (``runs/r8_power.txt`` and
``runs/r10_power.txt``).

================================  ======  ======
Unit or class                     R8      R10
================================  ======  ======
vector_assigner                   6.998   5.595
fft_engine                        5.172   4.765
xbus_stages                       2.864   2.822
top (SRAM read registers)         2.683   1.101
vt_filter                         1.306   0.534
normalizer                        1.299   0.457
line_buffer                       0.592   0.495
scheduler                         0.458   0.413
other units                       0.908   0.811
clock tree buffers                9.893   5.461
timing and design repair buffers  2.798   2.502
port buffers and hold cells       0.654   0.632
SRAMs                             11.668  11.668
================================  ======  ======

The cells by unit are given in the table below (``make unit-cells``).

================================  ======  ======
Unit or class                     R8      R10
================================  ======  ======
front_end                         1,843   1,829
fft_engine                        5,619   5,670
normalizer                        8,408   8,135
peak_tracker                      1,087   1,083
vector_table                      160     156
line_buffer                       1,181   1,132
vector_assigner                   13,831  13,494
vt_filter                         2,599   2,547
ring_node                         334     333
reg_file                          596     533
xbus_stages                       290     290
scheduler                         849     825
top                               2,525   2,496
tie cells                         1,150   1,151
clock tree buffers                1,525   1,810
hold delay cells                  1,349   1,092
timing and design repair buffers  5,678   5,351
port buffers                      575     572
antenna diodes                    23      82
other                             6       1
total                             49,628  48,582
================================  ======  ======

The worst path of each group is in ``runs/r10_paths.rst``. The groups that
changed most are given in the table below, setup in ``func`` at the slow
corner, in ns.

=================================  ======  ======
Group                              R8      R10
=================================  ======  ======
every path                         +0.642  +0.634
tracker loop                       +1.210  +0.882
SRAM read to read register         +2.536  +2.622
into an SRAM                       +1.558  +1.349
asynchronous clears                +2.675  +1.961
previous-field stream, inputs      +2.212  +1.458
tile stream, inputs                +2.044  +2.961
=================================  ======  ======

The tracker loop starts at the spectrum read register, whose clock now
passes its gate, and the read registers gain the same delay at the capture
end of the SRAM read path. The tracker-loop script reads the loop at +0.867
ns from the flow's own extraction.

3 Recoveries against their estimates
====================================

The estimates of the Specification, section 14.3, and the measured gains
are given in the table below. The measured figures are the differences
between the builds of run record P5. R10, with the spare islands and a
layout of its own, reads 0.13 mW below the last of those builds.

====  =========================================  ========  ========
#     Recovery                                   Estimate  Measured
====  =========================================  ========  ========
1     Gate merge                                 2.8       3.68
2-5   SRAM read registers, enables, unit gates,  4.0       5.55
      butterfly stages
6     SRAM chip enable only on an access         0         not built
====  =========================================  ========  ========

Recoveries 2 to 5 landed as one RTL build, so they were measured together.
By unit, the SRAM wrappers gave 1.45 mW, the filter 0.67 mW, the
normalizer 0.80 mW, the assigner 0.59 mW, the FFT engine 0.49 mW and the
clock tree behind them 1.06 mW (P5, section 3).

4 Function
==========

Every bench run passed at two, four and eight lanes, with the workload's
field cycles equal to release 1.2.1's: 1,337,513, 1,267,195 and 1,236,213.
``make release-lockstep`` ran release 1.2.1's RTL beside release 1.3's
through the twelve runs, 5,615,636 samples of every output, and none
differed. ``make equiv-release`` proved 14 outputs and 128 SRAM pins equal,
with 743 register bits, 13 new registers and 10 new clock gates on the list
of expected differences and everything else proved:

.. code-block:: text

   clock gate       new           10
   macro pin        equal        128
   output           equal         14
   register         equal       7787
   register         new           13
   register         unequal      743
   equiv-release: PASS

``make register-mutants`` caught all seven mutants of release 1.2.1 with
their messages. The sign-off mutant draw left the seven survivors of
release 1.2.1 at their new lines (run record F5).

The testbench package differs from release 1.2.1's in one line:

.. code-block:: text

   -  localparam logic [15:0] REVISION_VALUE = 16'h0121;
   +  localparam logic [15:0] REVISION_VALUE = 16'h0130;

5 Trial edit
============

``make signoff-trial`` moved REVISION bit 4 to its spare tie on a copy of
the final DEF and signed it off against the frozen table of
``signoff/mcdi_trial.toml``:

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 61 s
   PASS  goals        7 of 7 items passed, 0 s

with cells_added, cells_removed, cells_moved and cells_resized 0, and one
net rerouted. The trial ran only the checks that its goals need.

6 Hand-off and DRC
==================

``make handoff`` wrote the ten views from the final database and read each
back. The timing models agreed with flat timing of the routed block within
9.0 ps at the slow corner (``line_prev_field[0]``, hold) and 4.0 ps at the
fast corner (``ring_out_valid``, setup), against a bound of 20 ps, and the
netlist was proved equal to the RTL. ``make handoff-test`` refused all 17
bad views with their messages. The models give ``clk`` an insertion delay of
2.181 ns (latest) at the slow corner, against 2.277 ns in release 1.2.1,
which the integration notes, section 11, give to the chip.

``make drc-full`` ran the kit's whole deck with the extra rules on the 1.3
GDS in 1,969 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1968 s
   deck: ran 862 KLayout rules, 0 markers

7 Not run
=========

The lockstep comparison ran at two lanes only. The trial-edit test case
``upper_wire`` named a net of an earlier netlist in its expected message and
failed in CI on commit c3acc6e; its message no longer names the net
(commit 039a1c9), and the three bad edits stop on this build. Two cases of
``make equiv-release-test`` patched the SRAM wrapper of the folded RTL, and
no longer applied to release 1.3's, which holds the read gate already; they
were replaced by cases that leave the read registers' rows out of the
expected list (commit a753393). None of these three changes touch the
layout. The trial edit ran no
timing, DRC or LVS. Power and IR drop are estimates at the typical corner.
