==================================================================
G1 to G4: clock gate placement and hold repair of release 1.5
==================================================================

These four builds of the release 1.5 netlist (REVISION 0x0150) decided the
flow changes of release 1.5 (Holbrook-MCDI Specification, section 17). Each
ran ``make flow`` at 8 threads from the same synthesis and placement, so
the builds differ only from the stage that changed. The figures are the
flow's own, on its final extraction (``final_report.rpt``), with the tree
figures from ``make tree-depth``, the hold cells from ``make hold-paths``
and the power from sign-off's power check on the final DEF.

1 Builds
========

=====  ===============================  =========================================================
Run    Source                           Change
=====  ===============================  =========================================================
G1     1809e4f                          none: release 1.4.1's flow on the 1.5 netlist
G2     working tree after 1809e4f       clock gate placement stage before the tree
G3     working tree after 1809e4f       G2, and hold repair pads only the ends that miss the margin
G4     28ccbdc                          G3, and no hold repair in the tree stage
=====  ===============================  =========================================================

2 Results
=========

The table below gives the figures of the four builds.

=================================  ===============  ===============  ===============  ===============
Figure                             G1               G2               G3               G4
=================================  ===============  ===============  ===============  ===============
Tree buffers (clk)                 1,700            1,892            1,892            1,892
Levels, deepest                    11               12               12               12
Mode for deep trees                no               no               no               no
Latency, builder's estimate, ps    1,874 to 2,019   2,061 to 2,236   2,061 to 2,236   2,061 to 2,236
Tree wire, um                      242,841          247,782          247,782          247,782
Gates over 150 um, final DEF       8                1                1                1
Mean clock arrival, slow / fast    1.848 / 0.802    2.029 / 0.887    2.040 / 0.892    2.038 / 0.891
Register spread, slow / fast       0.295 / 0.175    0.214 / 0.123    0.217 / 0.125    0.218 / 0.137
Hold cells                         1,522            1,377            373              244
Setup slack, slow, ns              +0.330           +0.407           +0.325           +0.336
Hold slack, fast, ns               +0.084           +0.081           +0.050           +0.051
Standard cells without fill        50,683           50,976           49,957           49,820
Standard-cell area, um2            944,845          939,319          929,787          928,530
Routed wire, um                    3,479,774        3,501,390        3,485,948        3,486,013
Workload power, mW                 41.888           not run          not run          42.004
=================================  ===============  ===============  ===============  ===============

3 Clock gates (G2)
==================

The placement of G1 leaves 114 of the 198 gates more than 150 um from the
centre of what they clock, and the builder brings all but 8 of them onto
their registers. The gate stage of G2 moves every gate, and after legal
placement none is over 150 um away. The tree then has one level more, 192
more buffers and a mean arrival 0.18 ns later than G1's, because the unit
gates' branches reach their inner gates in five levels wherever these
stand, and the rest of the tree is balanced to that path. G1's tree is not
the rule: on release 1.4's placement the same settings gave 16 levels and
the deep mode (run T4). With the gates placed, the tree no longer depends on
where the placement left them. The worst enable setup slack fell from
+2.235 to +0.905 ns at the slow corner, ideal clock, with the gate 732 um
away before the move. The stage's report (``gate_place.rpt``) gives the ten
worst before and after the move, at the slow corner on placement estimates
with an ideal clock::

    Worst enable setup slack before the move, slow corner, ns
    gate                   before    after  um from um after
    clockgate$_79           2.235    1.953    105.2      3.7
    clockgate$_218          2.348    1.633    261.3      3.8
    clockgate$_21           2.382    2.029    135.8      3.8
    clockgate$_67           2.466    1.304    521.4      5.3
    clockgate$_216          2.474    2.025    340.4      5.2
    clockgate$_27           2.502    1.987    476.3      3.6
    clockgate$_915          2.504    2.203     38.5      2.7
    clockgate$_85           2.522    1.080    622.8      5.2
    clockgate$_73           2.550    0.905    731.9      1.8
    clockgate$_267          2.575    2.377     73.7      9.7

    Worst enable setup slack after the move, slow corner, ns
    gate                   before    after  um from um after
    clockgate$_73           2.550    0.905    731.9      1.8
    clockgate$_85           2.522    1.080    622.8      5.2
    clockgate$_67           2.466    1.304    521.4      5.3
    clockgate$_218          2.348    1.633    261.3      3.8
    clockgate$_45           2.699    1.694    431.4      5.2
    clockgate$_308          3.033    1.821    531.3      1.5
    clockgate$_79           2.235    1.953    105.2      3.7
    clockgate$_27           2.502    1.987    476.3      3.6
    clockgate$_572          2.714    2.009    433.8      6.0
    clockgate$_216          2.474    2.025    340.4      5.2

On the routed block, with the tree built, sign-off's timing of release 1.5
(run R13, ``func``, slow corner) gives the ten worst enable paths of the
198 gates below. The worst ones start at the stream ports' valid and ready
inputs.

    ====================  =======  ===========================================
    Gate enable           Slack    Startpoint
    ====================  =======  ===========================================
    clockgate$_73/GATE    +1.149   line_next_valid
    clockgate$_85/GATE    +1.357   line_cur_valid
    clockgate$_45/GATE    +1.365   line_cur_valid
    clockgate$_298/GATE   +1.377   u_line_buffer.lines_finished[1]
    clockgate$_67/GATE    +1.500   out_ready
    clockgate$_79/GATE    +1.524   line_prev_valid
    clockgate$_27/GATE    +1.602   out_ready
    clockgate$_21/GATE    +1.664   out_ready
    clockgate$_61/GATE    +1.703   tile_valid
    clockgate$_218/GATE   +1.759   u_scheduler.abort
    ====================  =======  ===========================================

4 Hold (G3, G4)
===============

``make hold-paths`` on G2 found 1,370 of its 1,377 hold cells with at
least 0 ns of hold slack without them on the final extraction. The repair
logs show why. In G1 the routed round found one end 1 ps short of the
margin and added 371 cells, lifting the worst end to +0.084 ns::

    eco: before, route.spef: slow setup 0.330 hold 0.073, fast setup 2.531 hold 0.049 ns
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 371 hold buffers.

G3 pads only the ends that miss the margin, which left 373 cells. Of these,
103 on SRAM inputs came from the tree stage, where placement estimates made
the SRAM inputs read shorter than extracted, and none of them was needed.
G4 repairs hold only from global routing on and has 244 cells. Its trace
by class is given below, each cell once.

=================  =====  ==========  ======  ============
Class              Cells  Not needed  Margin  Clock spread
=================  =====  ==========  ======  ============
Scan inputs        67     48          18      1
Data inputs        151    42          58      51
Outputs            13     0           13      0
SRAM inputs        9      9           0       0
Other inputs       4      1           3       0
=================  =====  ==========  ======  ============

The 51 clock-spread cells sit on the tile stream's inputs, whose skid
registers are clocked 0.13 ns after the mean at the fast corner. The
workload power rose by 0.116 mW from G1 to G4 (the tree's 192 buffers
against 1,278 fewer hold cells).

5 Sign-off of G4
================

G4 was judged by the whole sign-off command as the recording run
(``make signoff-record`` on the build of 94629c6, whose layout equals
28ccbdc's). It gave SIGNOFF PASS with 29 checks passed and wrote the
figures of ``runs/signoff.csv``::

    figures: bench_field_cycles=1.3375e+06 synth_cells=41582 die_area_um2=3.9257e+06 core_area_um2=3.8951e+06
      cell_area_um2=9.2853e+05 wire_length_um=3.4683e+06 power_mw=42.004 period_ns=7.692 setup_slack_ns=0.47982
      hold_slack_ns=0.060908 timed_endpoints=38737 exceptions=11 excepted_endpoints=330 max_delays_ns=7.692
    SIGNOFF PASS mcdi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

In its timing the reset pins' bound has +0.873 ns and the asynchronous
clears +1.592 ns (R11: +0.601 and +0.738 ns), and the tracker loop's group
+0.646 ns. ``make checks`` passed on the same build (tracker loop +0.487 ns
on the flow's extraction, 49,056 cells without fill and spares).

6 Not run
=========

G2 and G3 were not judged by sign-off's power check, and G1 to G3 not by
sign-off's timing. G2 and G3 were built from the working tree, and their
changes landed in 28ccbdc with G4.
