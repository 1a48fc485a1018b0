================================================
R14: release 1.5 with its mended hand-off views
================================================

Release 1.5 is now commit 8a68c41. Since the layout of run R13 (commit
a0816c4) it changes only the documents, the pictures and the timing model
sessions of the hand-off, which time each input of a gate alone (run H1).
The RTL, testbench, constraints and layout scripts are those of a0816c4.
``.ci/run`` passed on a clean clone of 8a68c41 in 1,089 s. A second clean
checkout of 8a68c41 with an empty build folder ran ``make signoff``,
``make check-layout``, ``make handoff`` and ``make handoff-test``, in that
order.

1 Verdict
=========

``make signoff`` ended with status 0 in 2,137 s. The sign-off command gave
SIGNOFF PASS at the release bars with an empty ``signoff/pending``, and
every project check passed::

    figures: bench_field_cycles=1.3375e+06 synth_cells=41582 die_area_um2=3.9257e+06 core_area_um2=3.8951e+06
      cell_area_um2=9.2853e+05 wire_length_um=3.4683e+06 power_mw=42.004 period_ns=7.692 setup_slack_ns=0.47982
      hold_slack_ns=0.060908 ...
    SIGNOFF PASS mcdi: 30 passed; not applicable: frozen, rebuilt, levels, faults
    tree mode: PASS, no CTS-0995 in build/mcdi/logs/cts.log, the builder's mode for deep trees was not entered (Max level of the clock tree: 12.)
    tracker-loop: PASS, worst slack 0.487 ns on the final layout, parasitics extracted by the flow, build/mcdi/final.spef
    xbus-latency: PASS, every beat out exactly 2 clk cycles after it went in
    scan-shift: PASS, every chain delivers its pattern after exactly its length, with no X
    PASS cell count: 49056 cells without fill, at most 51000
    check-layout: PASS, final DEF, netlist and stream equal to release 1.5

The figures equal those of R13 and of the recording run G4. The clock
check, four-state on the RTL and on the final netlist, both pin checks, the
power report and its bad inputs, the trial metal-only edit with its
sign-off (5 checks, power 42.004 mW), and the release tests (7 of 7 cases
of ``make equiv-release-test``, and ``make release-lockstep-test`` at two
and four lanes) passed in the same target.

``make check-layout`` passed on its own as well: the final DEF
(aa83066e...), netlist (13d731ef...) and stream (35e08d61...) are byte for
byte those of R13.

2 Hand-off
==========

``make handoff`` passed in 125 s. Every view was read back, the netlist was
proved equal to the RTL, and the models met the bound at both corners::

    compare ports slow: 1144 slacks of 572 ports, largest difference -10.9 ps at line_cur_data[22] (setup, 3.2677 ns through the model, 3.2786 ns flat), bound 20 ps
    compare ports fast: 1144 slacks of 572 ports, largest difference -4.3 ps at xbus_out_valid (setup, 2.0020 ns through the model, 2.0063 ns flat), bound 20 ps
    handoff: 10 views in build/handoff, each read back

``make handoff-test`` caught all 17 bad inputs in 78 s. The two Liberty
models are byte for byte those of run H1 (sha256 925c02ce... slow,
cd8f61cf... fast).

3 Not run
=========

``make drc-full``, ``make lanes``, ``make lanes-115``, ``make tree-depth``,
``make hold-paths`` and the pictures were not run again. Their inputs are
those of R13: the stream, DEF and netlist have R13's digests, and the RTL
and testbench are unchanged, so R13's results stand for them (862 rules
without a marker, every bench run at 2, 4 and 8 lanes at both clocks, 12
levels, 244 hold cells). CI and the release run went side by side on the
same machine.
