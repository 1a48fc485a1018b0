============================
R5: release 1.0.1 sign-off
============================

R5 is the release run of release 1.0.1, on commit eb089ab. A clean checkout
with an empty build folder ran ``make signoff``, then ``make lanes`` and
``make handoff``, from 17:45 to 18:27 UTC. While the sign-off command ran,
``make drc-full`` (until 19:18 UTC) and ``make density`` ran on the same final
GDS, and ``make handoff-test`` ran after the views were built. The RTL and the layout scripts
are those of release 1.0. Since then the synthesis settings were moved into
a file of their own, and the flow rebuilt the same netlist and database.

1 Verdicts
==========

``make signoff`` took 2,226 s, including the flow from RTL to GDS at 8
threads. The command passed all 30 checks at the release bars. Its last
lines and those of the project's checks were:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1795 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mcdi: 30 passed; not applicable: frozen, rebuilt, levels, faults
   tracker-loop: PASS, worst slack 1.408 ns on the final layout, parasitics extracted by the flow, build/mcdi/final.spef
   clock-check: PASS on the final layout, parasitics extracted by the flow, build/mcdi/final.spef
   four-state: PASS
   xbus-latency: PASS, every beat out exactly 2 clk cycles after it went in
   scan-shift: PASS, every chain delivers its pattern after exactly its length, with no X

``make lanes`` passed every bench run at four and eight lanes in 52 s:

.. code-block:: text

   LANES 4  test=workload  field_cycles   1267387
            test=motion    motion_even    1.999 cycles per pixel (24571 cycles, 12288 pixels)
            test=motion    motion_odd     1.999 cycles per pixel (24571 cycles, 12288 pixels)
   LANES 8  test=workload  field_cycles   1236508
            test=motion    motion_even    1.108 cycles per pixel (13623 cycles, 12288 pixels)
            test=motion    motion_odd     1.112 cycles per pixel (13676 cycles, 12288 pixels)
   lanes: PASS, 24 runs at LANES 4 8, 51 s

``make handoff`` built the ten views and read each back in 206 s, with the
same port differences as R4 (8.0 ps slow at ``ring_out_valid``, 4.4 ps fast
at ``out_valid``, bound 20 ps). ``make handoff-test`` then caught each of its
17 bad inputs.

``make drc-full`` ran the ``drc`` check with the kit's extra rules on the
final GDS, from the committed configuration, in 5,143 s beside the sign-off
run. It ran all 862 rules and found no marker, as run D1 had:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5136 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

``make density`` ran the kit's density deck on the unfilled block in 1,539 s.
Its figures are those of the integration notes, section 8. As expected
without fill, every layer but GatPoly is under its minimum.

2 Before and after
==================

The table compares R5 with R4. Every figure of the sign-off record is equal,
so the new checks and tests changed nothing in the block.

====================================  =================  =================
Figure                                R4                 R5
====================================  =================  =================
Setup slack, func, slow corner        +1.298 ns          +1.298 ns
Setup slack, shift, slow corner       +3.594 ns          +3.594 ns
Hold slack, func and shift, fast      +0.081 ns          +0.081 ns
Cells without fill                    61,092             61,092
Power (workload, typical)             52.09 mW           52.09 mW
Static IR drop                        0.068%             0.068%
DRC markers, main rules (590)         0                  0
DRC markers, all rules (862)          not run            0
Mutants caught (all / control)        28/30, 17/20       28/30, 17/20
Bench time (sign-off)                 24.5 s             33.4 s
Field cycles at 4 / 8 lanes           not run            1,267,387 /
                                                         1,236,508
Verdict                               SIGNOFF PASS       SIGNOFF PASS
====================================  =================  =================

The final DEF, netlist and parasitics of R5 are equal byte for byte to those
of the build on which run D1 ran the extra rules. The GDS files differ only
in the dates of their library and cell header records (220 of 8,567,526
records).

3 Not run
=========

Equivalence with ``test_mode`` at 1 and glitch power were not run. Power and
IR drop are estimates at the typical corner. The corner SPEF files of the
hand-off scale one nominal extraction and were not compared with the
sign-off command's own extraction. The density rules were run for figures
only, since fill is the chip's (integration notes, section 8). The proof of
the linger survivor (``make mutant-equiv``) was not repeated in R5; run
record F4 gives its undecided result.
