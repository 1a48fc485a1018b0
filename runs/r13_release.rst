=====================================
R13: release 1.5 from clean checkouts
=====================================

Release 1.5 is commit a0816c4, the layout of the 130 MHz grade rebuilt with
its clock gates placed on their registers and the hold repair set to pad
only the ends that miss its margin (Holbrook-MCDI Specification, section
17). ``.ci/run`` passed on a clean clone of the same commit in 1,130 s. Two
clean checkouts of a0816c4 with empty build folders ran the release steps:
checkout A ran ``make signoff``, ``make handoff``, ``make handoff-test``,
``make tree-depth``, ``make hold-paths``, the pictures, and ``make lanes``
and ``make lanes-115`` at LANES 2, 4 and 8; checkout B ran
``make drc-full`` and ``make check-layout``.

1 Verdict
=========

``make signoff`` ended with status 0 in 2,262 s. The sign-off command gave
SIGNOFF PASS at the release bars, and every project check passed::

    figures: bench_field_cycles=1.3375e+06 synth_cells=41582 die_area_um2=3.9257e+06 core_area_um2=3.8951e+06
      cell_area_um2=9.2853e+05 wire_length_um=3.4683e+06 power_mw=42.004 period_ns=7.692 setup_slack_ns=0.47982
      hold_slack_ns=0.060908 timed_endpoints=38737 exceptions=11 excepted_endpoints=330 max_delays_ns=7.692
    SIGNOFF PASS mcdi: 30 passed; not applicable: frozen, rebuilt, levels, faults
    tree mode: PASS, no CTS-0995 in build/mcdi/logs/cts.log, the builder's mode for deep trees was not entered (Max level of the clock tree: 12.)
    tracker-loop: PASS, worst slack 0.487 ns on the final layout, parasitics extracted by the flow, build/mcdi/final.spef
    xbus-latency: PASS, every beat out exactly 2 clk cycles after it went in
    scan-shift: PASS, every chain delivers its pattern after exactly its length, with no X
    PASS cell count: 49056 cells without fill, at most 51000
    check-layout: PASS, final DEF, netlist and stream equal to release 1.5

The clock check, four-state on the RTL and on the final netlist, and both
pin checks (outline 2344.32 x 1674.54 um, 576 pins in 635 shapes, equal to
the table that releases 1.2.1 to 1.4.1 were held to) passed as well. The
figures equal those of the recording run G4. ``signoff/pending`` was empty.
In the same target the power report and its five bad inputs passed, the
trial metal-only edit of REVISION bit 4 (now a tiehi moved to the tielo)
left every cell as it was with one net rerouted and passed its sign-off
(frozen, placement, bench, power 42.004 mW, goals), and the release tests
passed: ``make equiv-release-test`` 7 of 7 and ``make release-lockstep-test``
at both lane counts (REVISION 0x0140 beside 0x0150 differed in 6 of 12 runs
at each).

``make drc-full`` on checkout B ran all 862 rules of the kit's deck with no
marker (2,371 s), and ``make check-layout`` there passed too, so the two
clean builds gave the same DEF, netlist and stream:

=========  ================================================================
File       sha256
=========  ================================================================
final.def  aa83066e4ef97e2a5696e0c7c3ae67d2a113a78f0d1d90e69b84ef1866fc22ed
final.v    13d731ef80445fe9938fe99773a13d355a2ee548c7eb47d138f024c561931b1d
final.gds  35e08d616b2eca2fb5c1f5c127469947bb2c9b7c9e63fd8c2d5d70e91618c792
=========  ================================================================

``make handoff`` failed on one port. The slow timing model gives
``out_ready`` 40.5 ps less hold slack than flat timing, against a bound of
20 ps; the fast model is 17.2 ps off on the same port, and every other port
of both models is within 10.9 ps. Section 17.6 of the Specification gave
a cause and the three changes tried. The item stood in ``signoff/pending``
from the commit after a0816c4. That cause was wrong: run H1 found that the
layout tool's timer shortens the early delay of a gate whose two inputs
carry one signal, which sign-off's timer does not, and mended the model
sessions. ``make handoff-test`` caught all 17 bad inputs::

    compare ports slow: 1144 slacks of 572 ports, largest difference -40.5 ps at out_ready (hold, -1.2917 ns through the model, -1.2512 ns flat), bound 20 ps
    compare ports fast: 1144 slacks of 572 ports, largest difference -17.2 ps at out_ready (hold, -0.5954 ns through the model, -0.5782 ns flat), bound 20 ps

2 Against release 1.4.1
=======================

The table below gives R12 (release 1.4.1) against R13. Slacks, power, IR
drop, area, wire and clock arrivals are sign-off's; the tree figures come
from the builder's log and ``make tree-depth``, the hold cells from
``make hold-paths``, and the tracker loop from ``make tracker-loop``.

=====================================  ================  ================
Figure                                 R12               R13
=====================================  ================  ================
Clock tree levels, deepest             16                12
Mode for deep trees                    yes               no
Tree buffers of clk                    1,972             1,892
Clock tree cells with the gates        2,196             2,111
Gates over 150 um from registers       58                1
Mean clk arrival, slow / fast          2.422 / 1.037 ns  2.157 / 0.907 ns
Clock skew, sign-off                   0.302 ns          0.246 ns
Mean arrival, flow's extraction        2.311 / 1.007 ns  2.038 / 0.891 ns
Register spread, slow / fast, flow's   0.277 / 0.144 ns  0.218 / 0.137 ns
Port register skew, slow               n/m               0.118 ns
Hold cells                             1,605             244
Setup, func / shift, slow              +0.517 / +2.198   +0.480 / +1.838
Hold, fast                             +0.075 ns         +0.061 ns
Tracker loop (make tracker-loop)       +0.668 ns         +0.487 ns
Tracker loop, sign-off's group         +0.804 ns         +0.646 ns
Reset pins to their synchronizers      +0.601 ns         +0.873 ns
Asynchronous clears                    +0.738 ns         +1.592 ns
Workload power                         43.345 mW         42.004 mW
  clock tree                           7.516 mW          6.569 mW
  registers                            15.526 mW         15.570 mW
  logic                                7.115 mW          6.678 mW
  SRAMs                                13.188 mW         13.187 mW
Static IR drop, worst rail             0.090%            0.074%
Cell area                              951,622 um2       928,530 um2
Cells without fill and spares          50,935            49,056
Routed wire                            3,590,980 um      3,468,350 um
=====================================  ================  ================

R12's reset and clear figures and its sign-off tracker group are those of
R11, whose layout R12 shares. The flow's figures time R12's final database
again on a new extraction with the flow's own rules, earliest to latest
mid arrival over the 8,457 register clock pins. The hold cells by class and cause are given
below, each cell once under the endpoint behind it that needs it most.

=============  ======  =====================================  ======  ===================================
Class          R12     R12 by cause                           R13     R13 by cause
=============  ======  =====================================  ======  ===================================
Scan inputs    725     599 not needed, 123 margin, 3 spread   67      48 not needed, 18 margin, 1 spread
Data inputs    559     390 not needed, 102 margin, 67 spread  151     42 not needed, 58 margin, 51 spread
Outputs        248     158 not needed, 90 margin              13      13 margin
SRAM inputs    24      24 not needed                          9       9 not needed
Other inputs   49      25 not needed, 19 margin, 5 spread     4       1 not needed, 3 margin
=============  ======  =====================================  ======  ===================================

The clock tree takes 0.947 mW less and the logic 0.437 mW less, of which
0.331 mW are the hold cells (0.346 mW in R11's power report, 0.015 mW in
R13's). The power report is ``runs/r13_power.txt``. The tracker loop lost
0.18 ns against R12 and keeps +0.487 ns in one cycle with no exception. The
cause of the loss was not traced.

3 Worst paths
=============

The worst path of each group is in ``runs/r13_paths.rst``. The worst setup
path in ``func`` is +0.480 ns, and the worst hold path +0.061 ns at the fast
corner in both modes.

4 Pictures
==========

The routed block is ``doc/images/mcdi_routed.png`` and the routed clock
tree, with the SRAMs and the cells that drive clock nets alone, is
``doc/images/mcdi_tree.png`` (``make tree-picture``).

.. image:: ../doc/images/mcdi_tree.png

5 Bench
=======

``make lanes`` and ``make lanes-115`` ran every bench run at LANES 2, 4 and 8
at 7.692 and 8.695 ns. The field cycles of the workload are 1,337,513,
1,267,195 and 1,236,213, as in R12. CI on a0816c4 compared the RTL with
release 1.4.1: 8,543 registers, 12 clock gates, 14 outputs and 128 SRAM
pins proved equal, and the lockstep ran 12 runs at LANES 2 (5,480,540
samples) and 12 at LANES 4 (4,882,639 samples) with no difference, the
ring sweep in full. Coverage is 99.69% of lines and 98.99% of branches,
the mutants 28 of 30 and 15 of 20, the seven survivors at the places that
run record F5 lists, and
gatesim passed 24 of 24 on both netlists from all four starts.

6 Not run
=========

The constraints are those of 81715ad (``git diff 81715ad a0816c4 --
constraints`` is empty), and no timing exception was added. Nothing was run
on a third checkout. Power and IR drop are typical-corner estimates without
glitch power. The hand-off views were not changed to pass the model check.
