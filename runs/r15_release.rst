==========================================================
R15: release 1.6, the block and its derivative mcdi_tall
==========================================================

Release 1.6 is commit 815e495. It adds the derivative layout ``mcdi_tall``
(Holbrook-MCDI Specification, section 18) beside the block ``mcdi`` of
release 1.5. The RTL, testbench, constraints and ``design.json`` are those
of release 1.5 (``git diff 8a68c41 815e495 -- rtl tb constraints
design.json`` is empty), and both layouts read REVISION 0x0150.
``.ci/run`` passed on a clean clone of 815e495 in 1,497 s. A second clean
checkout of 815e495 with an empty build folder ran ``make signoff``, then
``make handoff`` and ``make handoff-test`` for each layout, ``make
handoff-insertion``, ``make tree-depth`` and ``make hold-paths`` for each
layout, and ``make worst-paths`` for the derivative, in that order. Run
R15a is the earlier clean build of the same layout files (commit 575b7c4),
from which the derivative's digests, pin table and recorded sign-off
figures were taken, and on which ``make drc-full`` ran.

1 Verdict
=========

``make signoff`` ended with status 0 in 3,909 s. The sign-off command gave
SIGNOFF PASS at the release bars for both layouts with an empty
``signoff/pending``, and every project check passed::

    SIGNOFF PASS mcdi: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mcdi_tall: 30 passed; not applicable: frozen, rebuilt, levels, faults
    tree mode: PASS, ... (Max level of the clock tree: 13.)
    tracker-loop: PASS, worst slack 0.727 ns on the final layout, parasitics extracted by the flow, build/mcdi_tall/final.spef
    xbus-latency: PASS, every beat out exactly 2 clk cycles after it went in
    scan-shift: PASS, every chain delivers its pattern after exactly its length, with no X
    PASS cell count: 49189 cells without fill, at most 51000
    check-pins DEF plan: PASS, outline 1674.24 x 2343.6 um and 576 pins of build/mcdi_tall/final.def ...
    check-layout: PASS, final DEF, netlist and stream equal to release 1.6

For the block the checks, sign-off figures, trial edit and release tests
repeat run R14, and ``check-layout`` found its DEF, netlist and stream equal
to release 1.5's. For the derivative the four-state simulations on the RTL
and on the final netlist, the clock check, the scan shift through all eight
chains, the floorplan check and both pin checks passed, and its DEF
(cc0636a8...), netlist (8996b598...) and stream (37df648c...) equal those
of run R15a byte for byte.

``make drc-full LAYOUT=mcdi_tall`` on R15a's build ran all 862 rules of the
kit's deck and found no marker in 2,102 s; that stream has the sha256 of
R15's.

2 The derivative against the block
===================================

The table gives the figures of both layouts, each from its own sign-off run
of R15 unless stated, the flow's figures from its final extraction, and the
tree and hold figures from ``make tree-depth`` and ``make hold-paths``.

=====================================  ==================  ==================
Figure                                 ``mcdi``            ``mcdi_tall``
=====================================  ==================  ==================
Die                                    2344.32 x 1674.54   1674.24 x 2343.60
                                       um                  um
Setup, func / shift, slow              +0.480 / +1.838 ns  +0.777 / +2.334 ns
Hold, fast                             +0.061 ns           +0.043 ns
Tracker loop (make tracker-loop)       +0.487 ns           +0.727 ns
Tracker loop, sign-off's group         +0.646 ns           +0.875 ns
Through-bus, west pins to first stage  +1.746 ns           +2.135 ns
Through-bus, first to second stage     +2.944 ns           +3.953 ns
Through-bus, second stage to east      +1.819 ns           +2.245 ns
Reset pins to their synchronizers      +0.873 ns           +0.996 ns
Asynchronous clears                    +1.592 ns           +1.019 ns
Clock tree levels, deepest             12                  13
Mode for deep trees                    no                  no
Tree buffers of clk                    1,892               1,800
Clock tree cells with the gates        2,111               2,026
Gates over 150 um from registers       1                   3
Mean clk arrival, slow / fast          2.157 / 0.907 ns    2.205 / 0.951 ns
Clock skew, sign-off                   0.246 ns            0.337 ns
Mean arrival, flow's extraction        2.038 / 0.891 ns    2.062 / 0.913 ns
Register spread, slow / fast, flow's   0.218 / 0.137 ns    0.335 / 0.133 ns
Port register skew, slow               0.118 ns            0.140 ns
Hold cells                             244                 303
Workload power                         42.004 mW           41.684 mW
  clock tree                           6.569 mW            6.782 mW
  registers                            15.570 mW           15.649 mW
  logic                                6.678 mW            6.066 mW
  SRAMs                                13.187 mW           13.187 mW
Static IR drop, VDD / VSS              0.074% / 0.070%     0.092% / 0.124%
Cell area                              928,530 um2         937,090 um2
Cells without fill and spares          49,056              49,189
Routed wire                            3,468,348 um        3,587,200 um
Global route, edges over adjusted      6                   451
capacity (all with free tracks)
=====================================  ==================  ==================

The block's through-bus, reset and clear figures are those of its sign-off
in run R13, whose layout files R15 rebuilt byte for byte. The derivative's
middle through-bus segment keeps 1.0 ns more slack than the block's, with
its stages about 1,370 um apart against about 2,040 um. Its clears keep
+1.019 ns against the +0.738 ns required, 0.57 ns less than the block's;
the cause of that loss was not traced.

The hold cells by class and cause are given below, each cell once under the
endpoint behind it that needs it most.

=============  ======  =====================================  ======  =====================================
Class          mcdi    mcdi by cause                          tall    mcdi_tall by cause
=============  ======  =====================================  ======  =====================================
Scan inputs    67      48 not needed, 18 margin, 1 spread     112     98 not needed, 14 margin
Data inputs    151     42 not needed, 58 margin, 51 spread    134     21 not needed, 113 margin
Outputs        13      13 margin                              43      40 margin, 3 spread
SRAM inputs    9       9 not needed                           2       2 not needed
Other inputs   4       1 not needed, 3 margin                 12      9 margin, 3 spread
=============  ======  =====================================  ======  =====================================

The power report of the derivative is ``runs/r15_power.txt``.

3 Worst paths
=============

The worst path of each group of the derivative is in
``runs/r15_paths.rst``; the block's are those of run R13
(``runs/r13_paths.rst``). The derivative's worst setup path in ``func`` is
+0.777 ns, in the normalizer as in the block, and its worst hold path
+0.043 ns at the fast corner in both modes.

4 Hand-off
==========

``make handoff`` passed for both layouts, each view read back and the final
netlist proved equal to the RTL, and ``make handoff-test`` caught all 17
bad inputs on each. The models met the bound of 20 ps::

    mcdi       compare ports slow: ... largest difference -10.9 ps at line_cur_data[22] (setup)
    mcdi       compare ports fast: ... largest difference -4.3 ps at xbus_out_valid (setup)
    mcdi_tall  compare ports slow: ... largest difference -8.1 ps at out_valid (setup)
    mcdi_tall  compare ports fast: ... largest difference -4.1 ps at out_valid (setup)

The derivative's models give an insertion delay of 2.279 ns (latest) and
0.419 ns (earliest) for ``clk`` at the slow corner and 0.926 and 0.169 ns
at the fast one (``make handoff-insertion``), which the integration notes
give (section 14).

5 Pictures
==========

The routed derivative is ``doc/images/mcdi_tall_routed.png`` and its routed
clock tree ``doc/images/mcdi_tall_tree.png``, drawn from the build of 575b7c4,
whose layout files equal R15's.

.. image:: ../doc/images/mcdi_tall_routed.png

.. image:: ../doc/images/mcdi_tall_tree.png

6 Not run
=========

``make lanes``, ``make lanes-115`` and the whole DRC deck on the block were
not run again: the RTL and the block's stream are those of release 1.5 (run
R13). The derivative's whole DRC deck ran on R15a's stream, equal to R15's
by sha256. No trial metal-only edit was made on the derivative. Power and
IR drop are typical-corner estimates without glitch power. The constraints
are those of release 1.5, and no timing exception was added.
