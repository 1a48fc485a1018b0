=========================================
F5: function checks of release 1.1
=========================================

F5 ran the sign-off command's function checks on the RTL of release 1.1
(commit a2a954b, from commit dbbdef1): ``signoff run signoff/mcdi.toml --only
lock,design,bench,coverage,mutants``, with the unit testbenches of the
normalizer and the vector assigner beside it. The RTL of 1.0.1 and 1.1 differ
in registers (the shadow windows, the vector table's flip-flops and the
normalizer's pipeline are gone), so equivalence between the releases does not
apply. The locked testbench, ``make lanes`` at two, four and eight lanes (run
L2) and the two unit testbenches carry the function.

1 Verdicts
==========

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 80 s
   PASS  coverage     3 of 3 items passed, 86 s
   PASS  mutants      2 of 2 items passed, 381 s
   figures: bench_field_cycles=1.3375e+06

The mutant check caught 28 of 30 mutants over all modules (bar 26) and 15 of
20 in control logic (bar 14). Release 1.0.1 had 28 and 17.

``make normalizer-bench`` compared 44,288 bins with the reference model,
among them eight case-tile spectra, random bins of full and spread range and
every corner value, with random idle cycles and the latency of 6 checked. It
passed, and it failed on a copy whose clip was set to 2046 (275 bins) and on
the normalizer of release 1.0.1 (latency 8). ``make assigner-load`` passed 15
runs (run L2), and ``make assigner-load-test`` showed it failing on one wrong
expected winner, at that pixel alone.

2 Survivors
===========

The table lists the survivors of the draw and what answers each.

======  ==========================  ===========================================
No.     Place                       Answer
======  ==========================  ===========================================
8       window_bank.sv line 246     The read offer starts only while valid or
                                    granted. The block's bench never holds a
                                    read offer while a line write takes the
                                    SRAM at two lanes. The assigner's unit
                                    testbench catches it (``make
                                    mutant-assigner``, in CI).
100     window_bank.sv line 252     The offer's address loads in every cycle.
                                    Caught by the unit testbench in the same
                                    way.
15      match_window.sv line 196    The staged-word count loses its reset. It
                                    is cleared at every field start and abort
                                    before a window reads it, so no port shows
                                    it; this rests on reasoning, not a proof.
90      match_window.sv line 141    A bit of the priming count's reset value.
                                    The count is cleared at every field start
                                    and abort before use; reasoning, not a
                                    proof.
105     sram_512x64.sv line 24      As in release 1.0.1 (run record F2).
108     scheduler.sv line 452       The linger survivor, undecided (run record
                                    F4).
109     fft_engine.sv line 618      The abort term of run record F2, moved
                                    from line 608 by the engine's new result
                                    count.
======  ==========================  ===========================================

3 Reviews
=========

The two changes of the architecture, the candidate windows and the vector
table in an SRAM, were each reviewed before their RTL was merged (design
review findings 16 to 29). Every finding was fixed in the specification or
in the RTL, except the four-lane worst-case rate (finding 18), which is
listed as open, and the read-after-write race of fields of one or two tile
columns (finding 26), whose rule no bench run reaches.
