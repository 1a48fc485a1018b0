==================================================
F4: interpolation clock linger survivor, undecided
==================================================

The interpolation group (vector table, line buffer, vector assigner and
vertical-temporal filter) runs on a gated clock whose enable the scheduler
holds for ``LINGER_CYCLES`` (7) cycles after the group stops working, that
is after the field's last RUN cycle. The last undecided survivor of the
mutant check shortens that linger. It was neither proved free of effect nor
caught in this round, so it stays listed. The RTL and the draw were not
changed.

1 Mutation
==========

The mutant check was run on the RTL of commit fb874e9 with
``signoff run signoff/mcdi.toml -j 3 --only lock,design,bench,mutants --out
build/signoff/mut``. Bench and mutants passed (804 s for mutants), with the
same five survivors as F2. The report names this one as follows.

::

    survivor 107 (control): rtl/scheduler.sv:452: bit 1 of the value after
    'interp_linger <= interp_linger - 3'd1;' stuck at 0, in the logic of
    u_scheduler.interp_linger (Yosys's $mux, pin Y, bit 1 of 3)

The patch for the survivor (in the mutant test cases) writes the value as
``(interp_linger - 3'd1) & 3'b101``. That equals the stuck multiplexer
output, because the other input of that multiplexer is the count itself,
which is 0 there. The count then runs as in the table below.

=======  ================================  =====================
Design   Count after the last RUN cycle    Enable edges after it
=======  ================================  =====================
RTL      7, 6, 5, 4, 3, 2, 1, 0            8
Mutant   7, 4, 1, 0                        4
=======  ================================  =====================

The mutant thus drops the gated edges at the ends of cycles 5 to 8 after
the last working cycle. Before each dropped edge, the group has seen 4
cycles with no work and no arming of a field, because an arming enables
the clock in both designs.

2 Sequential proof
==================

The project's equivalence job pairs registers by their next-state
functions, which the mutated counter changes by construction. The
equivalence checker was therefore run in its from-reset mode, in which
every register is free and both designs start from a reset of both domains
held for 4 cycles, with both clocks and with ``scan_en`` and ``test_mode``
held at 0. The mutated RTL was synthesized with the block's settings and
compared with the unmutated RTL (``make mutant-equiv``, 3 threads).

The run ended with no answer after 1,415 s of search (23 min 37 s of wall
time, 2.7 GB). It found the one register that the mutant changes and no
port that shows it, but no relation between the registers of the two
designs. The closing lines are kept in the tool notes (Tools, section 4).
This is not a pass.

A proof with open tools was not attempted. The smallest part that holds
every register the mutant can change is the scheduler, the four units of
the interpolation group (7,677 flip-flops after synthesis), the six line
SRAMs that they drive on the ungated clock, the output port, and the
register file behind the peak hand-over (whose strobe includes the
interpolation enable). A miter of two copies has over 15,000 flip-flops
and 393,216 SRAM bits. The claim holds only if the group is idle four
cycles after its last work, which is an invariant across the units and the
scheduler that induction needs written out. None was written within the
time box.

3 Simulation evidence
=====================

Two simulations give evidence but no proof.

``make mutant-lockstep`` runs every testbench run with a mutated copy of
the block beside the testbench's block, on the same inputs, and compares
every output at the middle of each low phase of both clocks, from the end
of the first reset on. The results are given in the table below. No
output ever differed.

=========================  ===========  ========  ============
Run                        Bench        Samples   Differed
=========================  ===========  ========  ============
workload                   pass         1917839   0
stalls, seed 1             pass         96114     0
stalls, seed 2             pass         115597    0
parity                     pass         715288    0
motion                     pass         356521    0
reset_core                 pass         103655    0
reset_ring                 pass         59832     0
reset_both                 pass         60347     0
ring_sweep                 pass         79676     0
framing                    pass         838610    0
content                    pass         405347    0
xbus                       pass         2930      0
=========================  ===========  ========  ============

A one-off probe then ran seven runs of the testbench on the RTL (in
Verilator) with a shadow of the mutated counter, and compared all traced
signals of the four units (1,354 traced signals) before and after each
edge that the mutant drops. These were 133 edges (framing 53, parity 52, stalls 8 with each
seed, content 4, reset_core 4, workload 4). No traced register of the
units changed at any of them. Only unit inputs driven from the ports and from
the scheduler's field registers moved. The probe wrote waveforms of up to
5.6 GB a run and was not kept as a check.

4 Bad inputs
============

Both checks were run on bad inputs, which are kept with the survivor's
patch. The outcomes are given in the table below.

===============================  ==================  =======================================
Bad input                        Check               Outcome
===============================  ==================  =======================================
``running`` stuck at 0 in the    lockstep            caught, 10 of 12 runs differed
interpolation enable                                 (ring_sweep and xbus start no field)
``running`` stuck at 0 in the    sequential proof    missed, no answer within 1,200 s
interpolation enable
``first`` taken as set in the    sequential proof    caught in 313 s, at ``line_cur_ready``
discard of the scheduler
===============================  ==================  =======================================

``make mutant-lockstep-test`` passes. ``make mutant-equiv-test`` fails,
because the proof gave no answer for a difference that shows only some
thirty cycles into a field, after a field has been armed through all four
streams. The proof's lack of an answer for the survivor therefore says
little, and only its exit status 0 would count.

5 Verdict
=========

Undecided. No proof was decided within the time box and no input was found
that shows the mutant at the ports, so no bench case was added. The
survivor stays listed, as in F2.

6 Not checked
=============

The lockstep and probe runs cover only the inputs of the testbench's runs,
so neither is a proof. The probe compared traced signals, which include
every register of the four units but not the SRAM contents. The SRAMs were
not compared, because their pins follow from the units' registers and the
scheduler's outputs, which did not differ. The random start of the
reset_both run is a Verilator option and does not apply to the lockstep
runs, which start from unknown values in four states. The sign-off command's mutant check
was not run again, since no bench change was made.
