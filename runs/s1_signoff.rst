==========================================
S1: sign-off of the release 1.1 freeze
==========================================

S1 ran ``make signoff`` from a clean checkout of commit 3b1ab95, the RTL of
the release 1.1 freeze at its new outline, with an empty build folder, then
``make checks`` and ``make signoff-record`` on the same build. ``make
drc-full`` ran beside them on the same final GDS.

1 Verdicts
==========

The sign-off command at the release bars passed 29 checks and failed one,
``record``, because ``runs/signoff.csv`` still held the figures of release
1.0.1:

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   FAIL  record       8 of 16 items passed, 0 s
           fail cell_area_um2: 9.4541e+05, recorded as 1.176e+06 (within 2.35e+04)
           fail power_mw: 47.301, recorded as 52.086 (within 1.04)
           fail setup_slack_ns: 0.64209, recorded as 1.2983 (within 0.174)
   SIGNOFF FAIL mcdi (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The recording run of the same build gave SIGNOFF PASS with 29 checks, and
its ``runs/signoff.csv`` was committed. The project's own checks passed:

.. code-block:: text

   tracker-loop: PASS, worst slack 1.191 ns on the final layout, parasitics extracted by the flow, build/mcdi/final.spef
   clock-check: PASS on the final layout, parasitics extracted by the flow, build/mcdi/final.spef
   four-state: PASS
   xbus-latency: PASS, every beat out exactly 2 clk cycles after it went in
   scan-shift: PASS, every chain delivers its pattern after exactly its length, with no X
   PASS cell count: 49559 cells without fill, at most 50000

An earlier candidate at commit 4a24e93 stopped in ``rtl``, ``structure``,
``equiv``, ``power`` and ``ir``, which could not read the netlist, and failed
``parasitics``: the new tie nets of the SRAM groups and the nets of the test
control trees had the names of their cells, which a Verilog netlist may not
share. The nets were renamed (commit 3b1ab95) before S1.

2 Layout
========

The repair round on the routed database found two slew violations and
repaired them, adding 345 buffers, 2 resized cells and 606 rerouted nets; the
fast-corner hold slack of its own extraction went from +0.058 to +0.085 ns.
Global routing left 12 tracks over the adjusted capacity on 10 edges, all
with free tracks, and detailed routing had no marker. The SRAMs are clocked
1.21 to 1.42 ns ahead of their read registers at the slow corner and 0.52 to
0.63 ns at the fast corner.

3 Power by group
================

The table gives the sign-off command's power on the workload at the typical
corner, summed from its per-instance report by group. The clock tree is the
clock buffers and clock gates, the registers are the flip-flops, and the
logic is every other standard cell but fill.

=============  =========  ===========
Group          Cells      Power (mW)
=============  =========  ===========
Clock tree     2,347      11.53
Registers      8,530      17.60
Logic          38,682     6.49
SRAMs          8          11.67
Total          49,567     47.30
=============  =========  ===========

The 49,567 cells are the 49,559 of the cell count and the eight SRAMs.
