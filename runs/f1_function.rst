=====================================
F1: bench, coverage and mutants
=====================================

The sign-off command's function checks were run on the RTL at commit
cd6e10c (four lanes) with ``--only design,bench``, ``--only bench,coverage``
and ``--only mutants``.

All eleven bench runs passed (rtl_simulation_s 14.4 s for all runs). Coverage
reached 99.53% of lines (1,923 of 1,932) and 98.83% of branches (844 of 854).
The mutant check passed its bars. Seven mutants survived and each needs a
better test:

==============================  ============================================================
Place                           Change
==============================  ============================================================
rtl/normalizer.sv:138           bit 2 of the constant in the pre-scale shift inverted
rtl/line_arbiter.sv:47          a write-clear term inverted in the arbiter's wait counter
rtl/cordic_rotate.sv:30         bit 12 of a rotation step stuck at 0
rtl/window_bank.sv:233          the window patch select stuck at 1
rtl/sram_512x64.sv:24           the read enable stuck at 1 (reads during writes)
rtl/scheduler.sv:452            a bit of the interpolation clock linger counter stuck at 0
rtl/fft_engine.sv:608           the abort condition of the tile column counter stuck at 0
==============================  ============================================================

The normalizer and rotation survivors change results only for rare
magnitudes, which the tile peaks absorb. The SRAM read-enable and linger
counter mutants change no transferred data. The abort survivor needs an abort
in the last tile column. These are open items of the bench.

After ``LANES`` was set to 2 (commit 794cf20) the same check, run by CI's
target, caught only 25 of 30 mutants over all modules (83.3%, bar 85%), so it
now fails and stands in the pending list. Two more survivors lie in the
vector assigner at two lanes: a scored-candidate flag of the current pixel
inverted (``rtl/vector_assigner.sv:459``) and the offer-valid term of a
window bank inverted (``rtl/window_bank.sv:227``).

Two directed cases and a twelfth bench run followed (``+test=content``: the
``edges`` case with large vectors of both signs at both picture edges, and the
``contrast`` case with flat and high-contrast luma), and the framing run now
aborts fields in their last line and in a later tile column and checks the
next field in full. The bench then took 20.76 s for its twelve runs, and the
mutant check caught 27 of 30 over all modules (90%) and 17 of 20 in control
logic (85%), so the pending row was removed. Three of the nine survivors were
caught: the window bank's offer-valid term, the window patch select and the
rotation step bit. Six remain:

==============================  ============================================================
Place                           Why it survives
==============================  ============================================================
rtl/normalizer.sv:138           changes the pre-scale at one bit length that only DC bins of
                                flat tiles reach, where the result gains precision and no
                                peak moves in the model
rtl/line_arbiter.sv:47          changes only when a waiting write is forced; at two lanes the
                                luma SRAMs see under 0.4 reads a cycle, and ready timing is
                                free at the ports
rtl/sram_512x64.sv:24           write-through on the macro's output, which the read register
                                never loads; not visible at any port
rtl/scheduler.sv:452            shortens the interpolation group's clock linger after a field;
                                not caught by 30 end-of-field stall patterns
rtl/fft_engine.sv:608           the tile column counter kept through an abort; not caught by
                                aborts in columns 0 to 2 and row 1
rtl/vector_assigner.sv:459      a scored flag of candidate 7 (zero vector) inverted; no port
                                change was found
==============================  ============================================================
