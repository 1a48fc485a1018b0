=========================================================================
R16: release 1.6.1 candidate, the reset clear of the port registers timed
=========================================================================

The release 1.6.1 candidate is commit ccf6eee, held back (section 1). It
times the path from each reset synchronizer through the clears of the port
registers to the pins, which no check measured, and lays out both layouts
again so that the path meets the port budgets. The RTL, testbench, constraints and ``design.json`` are those
of release 1.6 (``git diff 815e495 ccf6eee -- rtl tb constraints
design.json`` is empty), and both layouts read REVISION 0x0150. A clean
checkout of ccf6eee with an empty build folder ran ``make signoff``, then
``make handoff``, ``make handoff-test``, ``make handoff-insertion``, ``make
tree-depth`` and ``make hold-paths`` for each layout, in that order.

The runs before it are given in the table below.

=====  ==========  ================================================================
Run    Commit      What it gave
=====  ==========  ================================================================
C1     9772f25     Clean builds of release 1.6's layouts (equal to its digests),
                   with ``make reset-clear`` of 1951cb7
R16a   956793b     Clean builds of both layouts with the port clear trees, the
                   recording run of each, and the derivative's whole DRC deck
R16b   236ea33     Clean build of the block with the derivative's tree settings,
                   its recording run and its whole DRC deck
=====  ==========  ================================================================

1 Verdict
=========

``make signoff`` ended with status 0 in 6,033 s. The sign-off command
gave SIGNOFF PASS at the release bars for both layouts with an empty
``signoff/pending``, and every project check passed, ``make reset-clear``
and ``make reset-clear-test`` among them::

    SIGNOFF PASS mcdi: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mcdi_tall: 30 passed; not applicable: frozen, rebuilt, levels, faults
    reset-clear: PASS, 71 ports, worst slack 0.726 ns at scan_out[6]
    reset-clear: PASS, 69 ports, worst slack 0.899 ns at line_next_ready
    ok   RESET_CLEAR_ARCS=off: reset-clear: FAIL, 0 of 71 ports miss their budget, 71 faults
    ok   RESET_CLEAR_PERIOD=4.0: reset-clear: FAIL, 51 of 71 ports miss their budget, 0 faults
    check-layout: PASS, final DEF, netlist and stream equal to release 1.6.1

The block's final DEF, netlist and stream equal those of R16b, and the
derivative's those of R16a, byte for byte. ``make handoff`` passed for both
layouts, each view read back and the final netlist proved equal to the RTL,
and ``make handoff-test`` caught all 17 bad inputs on each. The whole DRC
deck (``make drc-full``, 862 rules) found no marker on R16b's block (3,938
s) and R16a's derivative (3,515 s).

The models give these insertion delays of ``clk``, latest and earliest at
zero transition (``make handoff-insertion``): for the block 2.225 / 0.455 ns
slow and 0.890 / 0.200 ns fast, for the derivative 2.264 / 0.413 ns slow and
0.911 / 0.166 ns fast. The integration notes keep release 1.6's figures,
since the candidate is not released.

The commit is held back as a release: the block's reset pins' bound fell
from +0.873 ns to +0.687 ns, under the +0.801 ns that release 1.6 met. Every
other figure that release 1.6 met is met again (section 5).

2 The path that no check timed
==============================

Interface 6.1 has the internal reset assert just after edge 2, and the
Specification's budgets time the path from the reset clear to a port output
like the port's own output path. Sign-off's timing turns on recovery and
removal checks but leaves the timer's clear and preset arcs off, so the path
from the synchronizer through ``RESET_B`` to Q of a port register and on to
the pin was not timed. ``make reset-clear`` (``scripts/reset_clear.tcl``)
now times it: on the final layout at the slow corner, with the functional
constraints and their 5% derates, the final extraction scaled to max RC, the
clear arcs turned on and each pin's own output delay. Its test, ``make
reset-clear-test``, fails it with the clear arcs left off (71 faults, no path
to any pin) and at a 4.0 ns clock (51 of 71 pins miss).

On release 1.6's layouts (C1) the check failed in both. The table gives the
worst pin of each interface.

====================  =====================  =====================
Interface             ``mcdi``               ``mcdi_tall``
====================  =====================  =====================
``tile_ready``        +1.473 ns              +0.563 ns
``line_prev_ready``   +1.492 ns              +0.650 ns
``line_cur_ready``    +0.685 ns              -0.321 ns
``line_next_ready``   +1.108 ns              -1.293 ns
``out_*`` (42)        -1.105 ns              -1.564 ns
``scan_out``          -1.362 ns (6 pins)     -0.017 ns (4 pins)
``ring_in_ready``     +10.062 ns             +8.259 ns
``ring_out_*`` (18)   +8.805 ns              +7.739 ns
Pins that miss        39 of 71               44 of 69
====================  =====================  =====================

3 Cause
=======

Each port register took its clear from the domain's general reset tree,
which repair builds for recovery alone. The derivative's worst path reaches
``out_data[39]`` through 22 buffers of drive 1 to 4 after the test bypass
multiplexer, and the clear arrives 4.9 ns after the synchronizer's clock::

    2.152 ^ u_core_reset.settled$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    2.512 v u_core_reset.settled$_DFF_P_/Q (sg13g2_sdfrbpq_1)
    2.755 v _40257_/X (sg13g2_mux2_2)
    2.934 v load_slew12812/X (sg13g2_buf_2)
    ...
    7.033 v rebuffer10272/X (sg13g2_buf_1)
    7.475 v u_out_port.m_data[39]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
    7.777 v out_data[39] (out)
    6.213   data required time
   -1.564   slack (VIOLATED)

The recovery check at the same register passes, since it only bounds the
clear to arrive before the next edge.

4 Fix
=====

The placed stage takes the clears of the registers that drive pins (found
from each output pin through buffers, inverters and delay cells) off the
general tree and gives them a tree of their own from the synchronizer's
bypass multiplexer (Specification 6.2): one sg13g2_buf_4 for each group of
at most eight registers within a 200 um square, and a trunk of
sg13g2_buf_16 to the groups that repair may not change. A first version left
the trunk to repair, which strung 21 small buffers along it, and the
derivative's ``out_data[1]`` still missed by 0.819 ns.

The new placement changed the block's tree. The builder moved five inferred
gates over 150 um from their registers, took 13 levels and gave a mean
arrival of 2.452 ns at sign-off (R16a), over the block's bound of 2.20 ns.
Its log showed the two faults that the derivative's settings answer (run
V2), so the block now takes them too: the inferred gates held in place, a
skew bound of 0.20 ns and the root at the clock pin on sg13g2_buf_16. Built
from the tree stage on, the mean arrival on the flow's extraction read
2.161 ns with the gates held, 2.119 ns with the skew bound as well and
2.036 ns with all three on a trial build, and 2.038 ns in R16 (release 1.6:
2.038 ns). At 0.20 ns the builder left
``ring_clk`` as 11 leaf buffers on the port, over the fanout limit of 8, so
the tree stage now splits such a port's loads among buffers of at most 8
each. The derivative's layout did not change with these two commits.

5 Figures
=========

The table gives the figures of release 1.6 (run R15) and of R16, each from
the layout's own sign-off run unless stated, and the tree and hold figures
from ``make tree-depth`` and ``make hold-paths``. The worst path of each
group is in ``runs/r16_paths.rst`` for the block and
``runs/r16_tall_paths.rst`` for the derivative.

=====================================  ==================  ==================
Figure, release 1.6 / R16              ``mcdi``            ``mcdi_tall``
=====================================  ==================  ==================
Reset clear to the pins, worst         -1.362 / +0.726 ns  -1.564 / +0.899 ns
Setup, func, slow                      +0.480 / +0.567 ns  +0.777 / +0.508 ns
Setup, shift, slow                     +1.838 / +2.050 ns  +2.334 / +2.448 ns
Hold, fast                             +0.061 / +0.073 ns  +0.043 / +0.048 ns
Tracker loop (make tracker-loop)       +0.487 / +0.920 ns  +0.727 / +0.523 ns
Through-bus, west pins to first stage  +1.746 / +2.009 ns  +2.135 / +1.780 ns
Through-bus, first to second stage     +2.944 / +3.087 ns  +3.953 / +4.015 ns
Through-bus, second stage to east      +1.819 / +1.981 ns  +2.245 / +1.939 ns
Reset pins to their synchronizers      +0.873 / +0.687 ns  +0.996 / +1.036 ns
Asynchronous clears                    +1.592 / +1.396 ns  +1.019 / +1.571 ns
Clock tree levels, deepest             12 / 12             13 / 12
Gates over 150 um from registers       1 / 1               3 / 3
Mean clk arrival, slow                 2.157 / 2.162 ns    2.205 / 2.190 ns
Mean clk arrival, fast                 0.907 / 0.903 ns    0.951 / 0.932 ns
Clock skew, sign-off                   0.246 / 0.252 ns    0.337 / 0.353 ns
Hold cells                             244 / 128           303 / 267
Workload power                         42.004 / 41.834 mW  41.684 / 41.672 mW
Static IR drop, VDD                    0.074% / 0.075%     0.092% / 0.091%
Static IR drop, VSS                    0.070% / 0.047%     0.124% / 0.100%
Cell area                              928,530 / 931,658   937,090 / 935,704
                                       um2                 um2
Cells without fill and spares          49,056 / 48,820     49,189 / 48,901
Routed wire                            3.468 / 3.476 m     3.587 / 3.603 m
Global route, edges over adjusted      6 / 2               451 / 344
capacity (all with free tracks)
Hand-off models, slow                  10.9 / 8.1 ps       8.1 / 7.8 ps
Hand-off models, fast                  4.3 / 3.9 ps        4.1 / 4.3 ps
=====================================  ==================  ==================

The reset clear check's worst pin of each interface in R16 is given below,
against the table of section 2.

====================  =====================  =====================
Interface             ``mcdi``               ``mcdi_tall``
====================  =====================  =====================
``tile_ready``        +1.317 ns              +1.284 ns
``line_prev_ready``   +1.378 ns              +1.182 ns
``line_cur_ready``    +1.500 ns              +1.273 ns
``line_next_ready``   +1.298 ns              +0.899 ns
``out_*`` (42)        +1.804 ns              +1.280 ns
``scan_out``          +0.726 ns (6 pins)     +1.150 ns (4 pins)
``ring_in_ready``     +9.246 ns              +9.495 ns
``ring_out_*`` (18)   +9.138 ns              +8.876 ns
====================  =====================  =====================

The block's reset pins' bound is the figure that release 1.6 met and R16
does not. The path is the pin's input delay of 3.9 ns from a reference
register at 2.270 ns, and 0.52 ns from the pin through its port buffer and
two small buffers to the synchronizer's first stage, which stands where it
stood in release 1.6. The cause of the 0.19 ns loss was not traced. A trial
build with both first stages held under the reset pins, as in the
derivative (run V3), gave +1.246 ns, but it put 300 fF on
``spec_ram1.rdata[34]``, at the cell's limit, which sign-off's electrical
check failed, and its setup slack was +0.350 ns; it was not committed.

The routed pictures of both layouts are ``doc/images/mcdi_routed_1.6.1.png``
and ``doc/images/mcdi_tall_routed_1.6.1.png`` (``make routed-picture`` on
the builds of R16b and R16a).

6 Not run
=========

``make lanes`` and ``make lanes-115`` were not run again: the RTL is that
of release 1.5 (run R13), and sign-off ran the bench on the RTL and both
final netlists. The whole DRC deck ran on the streams of R16a and R16b,
equal to R16's by sha256, not in R16. No trial metal-only edit was made on
the derivative. Power and IR drop are typical-corner estimates without
glitch power. The constraints are those of release 1.6, and no timing
exception was added. The message of commit 956793b gave 24 small buffers on
the first trunk; the path report shows 21.
