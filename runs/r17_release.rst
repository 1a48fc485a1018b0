=====================================================================
R17: release 1.6.2, the reset pins' nets kept through the tree repair
=====================================================================

Release 1.6.2 is commit fa1df8a. It is the 1.6.1 candidate (commit
ccf6eee, run R16), whose port registers' clears have a tree of their own,
with one change to the tree stage: the nets from each reset pin to its
synchronizer keep the buffers that the placed stage gave them (commit
f11de8f). The RTL, testbench, constraints and ``design.json`` are those of
release 1.6 (``git diff 815e495 fa1df8a -- rtl tb constraints design.json``
is empty), and both layouts read REVISION 0x0150. Version 1.6.1 was not
released.

Two clean checkouts of fa1df8a, each with an empty build folder, ran side by
side: one ``make signoff LAYOUTS=mcdi`` and the other ``make signoff
LAYOUTS=mcdi_tall``, each then ``make handoff``, ``make handoff-test``,
``make handoff-insertion``, ``make tree-depth`` and ``make hold-paths`` for
its layout, in that order. ``make signoff`` with both layouts runs the same
targets one layout after the other.

The run before it is given in the table below.

=====  ==========  ================================================================
Run    Commit      What it gave
=====  ==========  ================================================================
R17a   f11de8f     Clean builds of both layouts, each in its own checkout, the
                   recording run of each (``runs/signoff.csv``) and the whole DRC
                   deck of each
=====  ==========  ================================================================

1 Verdict
=========

Both ``make signoff`` runs ended with status 0, in 5,144 s (block) and
3,703 s (derivative), with the DRC decks of R17a on the same machine. The
sign-off command gave SIGNOFF PASS at the release bars for both layouts
with an empty ``signoff/pending``, and every project check passed::

    SIGNOFF PASS mcdi: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mcdi_tall: 30 passed; not applicable: frozen, rebuilt, levels, faults
    reset-clear: PASS, 71 ports, worst slack 0.770 ns at scan_out[6]
    reset-clear: PASS, 69 ports, worst slack 0.906 ns at line_next_ready
    ok   RESET_CLEAR_ARCS=off: reset-clear: FAIL, 0 of 71 ports miss their budget, 71 faults
    ok   RESET_CLEAR_PERIOD=4.0: reset-clear: FAIL, 51 of 71 ports miss their budget, 0 faults
    check-layout: PASS, final DEF, netlist and stream equal to release 1.6.2

The final DEF, netlist and stream of each layout equal those of R17a byte
for byte. ``make handoff`` passed for both layouts, each view read back and
the final netlist proved equal to the RTL, and ``make handoff-test`` caught
all 17 bad inputs on each. The whole DRC deck (``signoff run --only drc -D
decks=full``, 862 rules, as ``make drc-full``) found no marker on R17a's
block (5,578 s) and derivative (4,619 s), whose streams equal R17's.

Every figure that release 1.6 met is met again, and the block's reset pins'
bound, which the 1.6.1 candidate missed, reads +0.914 ns against the target
of +0.801 ns (section 4).

2 Cause of the 1.6.1 candidate's loss
=====================================

The reset pins' bound counts from the mean clock arrival on the launch side
(the pin's 3.9 ns input delay) to the D input of the synchronizer's first
stage, under a bound of one core period. In release 1.6 and in the 1.6.1
candidate the launch side is alike (6.165 and 6.153 ns at the pin, before
derates, on rebuilds equal to each by sha256), and the first stage stands at the same
place, 264 um south of the pin. The difference is on the net between them.
After placement the pin's port buffer drives an sg13g2_buf_8 beside it,
which drives the 264 um wire. The repair after the tree then resized and
rebuffered that net by its load alone: in the candidate it moved the
sg13g2_buf_8 down the wire as an sg13g2_buf_4 and put an sg13g2_buf_1 into
the wire, three buffers of 0.149, 0.179 and 0.193 ns, where release 1.6 had
two (0.147 and 0.185 ns). The third buffer is the 0.18 ns that the bound
lost; the rest is the later mean arrival.

3 Fix
=====

Before its repair the tree stage marks each reset pin's net, and every
buffer net behind it up to the first cell that is not a buffer, as not to be
touched (``keep_reset_pin_nets`` in ``flow/cts.tcl``, the pins listed in
``flow/settings/cts.tcl``). The placed stage's buffers stay: on the block,
the port buffer (sg13g2_buf_1) and the sg13g2_buf_8 that drives the wire,
which reach the first stage 0.29 ns after the pin instead of 0.52 ns. The
tree is built before the mark, on the candidate's placement; the repair
after it and the later stages then differ, as any change of the flow moves
them.

Sign-off's electrical checks (slew, capacitance and fanout limits) passed
on both layouts.

4 Figures
=========

The table gives the figures of R16 (the 1.6.1 candidate) and of R17, each
from the layout's own sign-off run unless stated, and the tree and hold
figures from ``make tree-depth`` and ``make hold-paths``. Release 1.6's are
in run record R16. The worst path of each group is in
``runs/r17_paths.rst`` for the block and ``runs/r17_tall_paths.rst`` for
the derivative.

=====================================  ==================  ==================
Figure, R16 / R17                      ``mcdi``            ``mcdi_tall``
=====================================  ==================  ==================
Reset clear to the pins, worst         +0.726 / +0.770 ns  +0.899 / +0.906 ns
Setup, func, slow                      +0.567 / +0.609 ns  +0.508 / +0.505 ns
Setup, shift, slow                     +2.050 / +2.013 ns  +2.448 / +2.422 ns
Hold, fast                             +0.073 / +0.062 ns  +0.048 / +0.034 ns
Tracker loop (make tracker-loop)       +0.920 / +0.535 ns  +0.523 / +0.576 ns
Through-bus, west pins to first stage  +2.009 / +1.772 ns  +1.780 / +1.714 ns
Through-bus, first to second stage     +3.087 / +2.886 ns  +4.015 / +4.075 ns
Through-bus, second stage to east      +1.981 / +2.067 ns  +1.939 / +2.206 ns
Reset pins to their synchronizers      +0.687 / +0.914 ns  +1.036 / +1.033 ns
Asynchronous clears                    +1.396 / +1.245 ns  +1.571 / +1.346 ns
Clock tree levels, deepest             12 / 12             12 / 12
Gates over 150 um from registers       1 / 1               3 / 3
Mean clk arrival, slow                 2.162 / 2.169 ns    2.190 / 2.194 ns
Mean clk arrival, fast                 0.903 / 0.908 ns    0.932 / 0.932 ns
Clock skew, sign-off                   0.252 / 0.238 ns    0.353 / 0.370 ns
Hold cells                             128 / 163           267 / 328
Workload power                         41.834 / 41.904 mW  41.672 / 41.611 mW
Static IR drop, VDD                    0.075% / 0.071%     0.091% / 0.086%
Static IR drop, VSS                    0.047% / 0.051%     0.100% / 0.122%
Cell area                              931,658 / 934,931   935,704 / 935,614
                                       um2                 um2
Cells without fill and spares          48,820 / 49,319     48,901 / 48,958
Routed wire                            3.476 / 3.482 m     3.603 / 3.604 m
Global route, edges over adjusted      2 / 4               344 / 463
capacity (all with free tracks)
Hand-off models, slow                  8.1 / 8.1 ps        7.8 / 7.7 ps
Hand-off models, fast                  3.9 / 3.9 ps        4.3 / 4.3 ps
=====================================  ==================  ==================

The targets that release 1.6 met stand against these figures: the reset pins
at least +0.801 and the clears at least +0.938 ns in the block (+0.601 and
+0.738 ns in the derivative), a mean slow arrival of at most 2.20 ns (2.40
ns), at most 13 levels and 5 gates over 150 um, at most 1,200 hold cells
and at most 43.00 mW; each is met. R17's global route count is the last
report of the global route stage (``GRT-9010``). The rebuild of R16's
derivative, equal to it by sha256, reads 452 edges at that report, not the
344 of R16's record, whose source was not found again.

The reset clear check's worst pin of each interface in R17 is given below.

====================  =====================  =====================
Interface             ``mcdi``               ``mcdi_tall``
====================  =====================  =====================
``tile_ready``        +1.432 ns              +1.307 ns
``line_prev_ready``   +1.375 ns              +1.103 ns
``line_cur_ready``    +1.514 ns              +1.283 ns
``line_next_ready``   +1.242 ns              +0.906 ns
``out_*`` (42)        +1.787 ns              +1.324 ns
``scan_out``          +0.770 ns (6 pins)     +1.133 ns (4 pins)
``ring_in_ready``     +9.233 ns              +9.510 ns
``ring_out_*`` (18)   +9.137 ns              +8.844 ns
====================  =====================  =====================

The models give these insertion delays of ``clk``, latest and earliest at
zero transition (``make handoff-insertion``): for the block 2.225 / 0.450 ns
slow and 0.884 / 0.196 ns fast, for the derivative 2.257 / 0.415 ns slow and
0.918 / 0.167 ns fast. The models' largest differences from flat timing
were 8.1 ps (``ring_out_valid``, slow) and 3.9 ps (``xbus_out_valid``, fast)
in the block, and 7.7 ps (``ring_out_valid``) and 4.3 ps (``out_valid``) in
the derivative, against the bound of 20 ps.

The routed pictures of both layouts are ``doc/images/mcdi_routed_1.6.2.png``
and ``doc/images/mcdi_tall_routed_1.6.2.png``, from the builds of R17a.

5 Not run
=========

``make lanes`` and ``make lanes-115`` were not run again: the RTL is that
of release 1.5 (run R13), and sign-off ran the bench on the RTL and both
final netlists. The whole DRC deck ran on the streams of R17a, equal to
R17's by sha256, not in R17. No trial metal-only edit was made on the
derivative. Power and IR drop are typical-corner estimates without glitch
power. The constraints are those of release 1.6, and no timing exception
was added. The two ``make signoff`` runs ran side by side with two DRC
decks, so the machine held more threads than cores, and their times are
not those of a run alone.
