===========================
Holbrook-MCDI Design Review
===========================

1 Scope
=======

The plan of Holbrook-MCDI was reviewed before design work began, and again
for the framing and reset cases below. The reviewers had only the block's
requirements and the plan. They worked concrete cases through the plan step
by step, recomputed its budgets and reported only faults that they could show
with a failing case.

The first review gave findings 1 to 8, which were checked against the plan
and the kit's views. The second review gave findings 9 to 12 from a reading
of the plan, and nothing was run for it. Finding 13 of the same review was
later run on the bench against the RTL (run record F2). Findings 14 and 15
did not come from a review. They were found while bench cases were written
against the Interface, and were confirmed on the RTL by simulation (run
record F3). Release 1.1 changed the candidate windows and moved the peak
vector table into an SRAM, and each change was reviewed before its RTL was
merged by a reviewer who had only the requirements and the new subsection
(Specification 3.4 and 3.5). Findings 16 to 24 come from the review of the
windows and 25 to 29 from that of the table, from a reading of the text. The
coverage named for them was run on the RTL of release 1.1 (run record R6).
Release 1.2 is a functional ECO on the routed database of release 1.1, and
its plan (Specification 12) was reviewed by a reviewer who had only the
requirements and that section. Findings 30 to 45 come from that review, from
a reading of the text. The fixes were made in the plan and the ECO stage
before the release run, and the runs named for them are those of run record
R7. Release 1.2.1 is a metal-only ECO on the routed database of release 1.2,
and its plan (Specification 13, with the Interface sections that it rewrites)
was reviewed in the same way. Findings 46 to 54 come from that review, from a
reading of the text, and findings 55 and 56 were found while the bench of
release 1.2.1 was written. Their runs are those of run record R8. Release
1.3 is a new full-layer implementation that recovers power, and its plan
(Specification 14) was reviewed by a reviewer who had only the requirements
and that section. Findings 57 to 71 come from that review, from a reading of
the text, and the runs named for them are those of run record R10. Release
1.4 is the 130 MHz speed grade of release 1.3, and its plan (Specification
15) was reviewed by a reviewer who had only the requirements and that
section, with the RTL, constraints, Liberty files and the baseline table to
recompute its figures. Findings 72 to 81 come from that review, from a
reading of the text. Finding 82 was found when the testbench first ran at
7.692 ns. Release 1.6 adds a derivative layout, and its plan (Specification
18) was reviewed by a reviewer who had only the requirements and that
section, with the kit's abstracts and Liberty files to recompute its
figures. Findings 83 to 90 come from that review, from a reading of the
text, and the two serious ones were then settled on built trees (run V2).
Every fix is now
part of the Holbrook-MCDI Specification (named Specification below) or the
Holbrook-MCDI Port and Register Interface (named Interface below). Bench runs
are named by their plusargs.

2 Findings
==========

The findings are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With two samples a spectrum word paired on consecutive beats, only one
       pass in ten finds both butterfly operands in one word. Reading each
       operand on its own takes 21,754 cycles a tile and 2.09 M cycles a
       525-line field, over 1.92 M. The last inverse pass cannot feed the
       tracker from one read register.
     - serious
     - Two-word pass schedule, pairing bit given per pass, and the pass before
       the last writes with bit 5 (Specification 3.2).
     - ``+test=workload`` prints each tile's cycles and the field's cycles and
       compares every tile's peaks with the model.
   * - 2
     - A candidate with an odd vertical vector lies half a field line off and
       needs two lines of each field. Luma reads reach 1.17 a cycle, and a
       pixel takes 2.33 to 2.67 cycles at four lanes instead of two.
     - serious
     - Vertical components rounded to even field lines and limited to -2..2,
       tile-boundary refills prefetched (Specification 3.3 and 5.6).
     - ``+test=motion`` (odd and even vertical motion) against the model, with
       the cycles per output pixel printed.
   * - 3
     - Interpolation of a tile row waits for the peaks of the row below, so
       two tile rows follow the end of correlation, not one. The field takes
       about 1.30 M cycles instead of 1.26 M (1.39 M at two lanes).
     - moderate
     - Field budget restated with a two-row tail (Specification 4.2).
     - ``+test=workload``, ``FIGURE field_cycles`` against the limit of
       1.92 M.
   * - 4
     - With the through-bus stages on ``rst_n``, a core reset of minimum
       length drops the two beats in flight and about nine more during the
       reset and its release. The bus has no ready, so the other block never
       learns of the loss.
     - serious
     - The two stages have no reset at all, and the sender flushes them
       (Interface 5).
     - ``+test=xbus`` and ``+test=reset_core`` check the two-cycle latency on
       every beat across reset pulses.
   * - 5
     - In the register crossing, a ring reset after the core has written makes
       an abandoned request look complete. A ring reset while the core samples
       address and data writes a mixed value to a register nobody addressed.
       A core reset while read data crosses back returns a cleared word with
       good status.
     - serious
     - Only request, acknowledge and state machines are reset. Address, data,
       direction and read data have no reset, load only while idle and hold
       until the handshake moves on. The outcome of a reset in each phase is
       specified (Interface 8).
     - ``+test=ring_sweep`` (each reset in each cycle of a write and a read),
       ``+test=reset_core`` and ``+test=reset_ring`` (first access after each
       reset).
   * - 6
     - Ports given a delay in one mode only. In ``func`` the scan outputs are
       unconstrained endpoints, and in ``shift`` about 210 functional outputs
       are.
     - moderate
     - Every port is constrained in both modes (Specification 10.3).
     - ``signoff run --early`` in CI in both modes, and the flow's check for
       unconstrained endpoints through global placement.
   * - 7
     - The plan called the SRAMs unrotated yet had pins-up macros, so a
       floorplan or a check written from it would turn four SRAMs away from
       their channels.
     - moderate
     - Orientation named for each instance, R0 for the upper SRAM of each pair
       and MX for the lower (Specification 7.2).
     - The floorplan check in CI holds each SRAM to its orientation and pin
       side.
   * - 8
     - The unit estimates add up to 33,600 cells at four lanes before tie
       cells, clock, scan-enable and reset trees and port buffers, at least
       36,300 placed cells, 12% over 32,500.
     - serious
     - Estimates restated as placed cells, ``LANES`` set after the first
       synthesis and placement to come nearest 32,500, otherwise the planned
       size corrected with nothing added or cut, tie cells shared
       (Specification 2 and 11.1).
     - Cell counts of the first synthesis and placement for the chosen
       ``LANES`` and its neighbours, in the run records.
   * - 9
     - Nothing told the block whether the current field is top or bottom, so
       every other field would use the wrong current lines. In a top field
       missing line m lies between cur[m] and cur[m+1], in a bottom field
       between cur[m-1] and cur[m].
     - serious
     - Port ``line_cur_bottom``, read with ``line_cur_first``, and the rule for
       each parity including the first and last missing line (Specification
       5.7, Interface 4.3).
     - ``+test=parity`` (consecutive fields of both parities) and the model.
   * - 10
     - After ``rst_n`` alone the four input streams can restart on different
       fields and stay misaligned, because ``_first`` carries no field
       identity.
     - serious
     - A 2-bit field number on every first beat (``_field``) and an alignment
       rule (Interface 4.2).
     - ``+test=framing`` and ``+test=reset_core``.
   * - 11
     - The register ring has no start-of-message mark, so a ring reset in the
       middle of a message can shift the framing of later messages and write
       a wrong register.
     - serious
     - ``ring_in_first`` and ``ring_out_first``. A node discards beats until a
       header, and a header abandons an incomplete message (Interface 7.2).
     - ``+test=framing`` and ``+test=reset_ring``.
   * - 12
     - An asynchronous reset assertion can change ``_ready`` or ``out_valid``
       at any time, inside a neighbour's setup window.
     - moderate
     - Both resets synchronized for assertion as well as release, so port
       outputs change only just after a clock edge. The minimum reset length
       includes those cycles (Interface 6.1 and 6.4). The flip-flops that
       drive pins take the clear from a tree of their own (Specification
       6.2).
     - ``make reset-clear`` in ``make signoff``: the path from each
       synchronizer through the clears of the port flip-flops to every pin,
       against the port's output budget at the slow corner (Specification
       10.1). The sign-off command's timing leaves clear arcs out. Also
       ``+test=reset_core``.
   * - 13
     - A ring write to WIDTH or LINES reaches the core in any cycle of a
       field. If the units read the registers rather than a copy taken at the
       start, a write during correlation makes field N interpolate at a
       geometry other than the one its tiles were cut at, and a write in the
       cycle a field starts leaves the field's geometry undecided.
     - moderate
     - The geometry and CONTROL.ENABLE are read once, in the cycle the field
       starts. A write applies from the next field start, and a write in the
       start cycle leaves the field on the old values (Interface 9 and 11).
     - ``+test=parity`` writes WIDTH, LINES and CONTROL while a field is
       correlated, and places a WIDTH write from 2 cycles before to 2 cycles
       after a field start, and LINES and CONTROL writes 1 cycle before and
       in the start cycle, each field checked against the model.
   * - 14
     - "Field start" named two cycles. The register rules took WIDTH, LINES
       and CONTROL.ENABLE at the cycle in which the start conditions hold,
       and FIELD_CYCLES counted from the cycle in which the four first beats
       are taken, three cycles later. A write placed one cycle before "the
       start", or a FIELD_CYCLES check, could be written against either and
       be three cycles off.
     - moderate
     - The field start is the cycle whose values the field takes, cycle P+2
       for a last first beat at edge P. The field launch, three cycles
       later, is where the units take the first beats and FIELD_CYCLES
       begins (Interface 4.2 and 9).
     - ``+test=parity`` (third tile beat 6 cycles after the last first beat,
       register writes against the field start), and every run that reads
       FIELD_CYCLES, which is now checked exactly from the launch.
   * - 15
     - After an abort no field starts for seven cycles, which the Interface
       did not state. With the next field's four first beats all early, the
       set is complete in the cycle after the abort and the rules gave a
       start there, but the field starts seven cycles later.
     - moderate
     - The abort cycle is defined at the ports, and no field starts in the
       seven cycles after it (the abort hold-off). The earliest start is the
       eighth cycle, and the ports' behaviour during the hold-off is stated
       (Interface 10).
     - ``+test=framing``: the start checked at the third beat of all four
       streams, with the last first beat in the abort cycle, at the last
       edge that the hold-off delays and one edge later. The check was seen
       to fail with the hold-off set to 6 or 8.
   * - 16
     - The zero vector's window was said to stay across a boundary. At the
       first tile of a line it would still hold samples 718 to 722 of the
       line above, and after a tile whose own peak equals the zero vector
       (so that candidate 7 is not scored) it would hold samples of an
       earlier tile.
     - serious
     - Every scored candidate of the new tile gets a new window in each
       field at every boundary, the zero vector included, and every window
       is new at the first tile of a line and after a field start
       (Specification 3.4.1). The RTL rebuilds the zero vector's window like
       the others.
     - Every bench run, whose output pixels are compared with the model;
       ``make assigner-load``, whose worst case has eight new windows at
       every boundary and line end.
   * - 17
     - The stream rule dropped a word only when its last sample had entered,
       so the last word of a tile's stream stayed staged when x1+o+2 was not
       the last sample of its word, and a primed window would wait forever
       for its second word.
     - moderate
     - The last word of a tile's stream is dropped at the step into the
       tile's last pixel (Specification 3.4), as the RTL did.
     - Every bench run; ``make assigner-load`` (offsets of every residue
       modulo 6).
   * - 18
     - Preloaded windows at four lanes: with seven new candidates whose new
       streams need their second word early, 14 reads fall after the old
       streams end, and the boundary costs about 8 cycles, not none.
     - moderate
     - The cost is stated (Specification 3.4.1 and 3.4.2) and measured: the
       worst case takes 2.18 cycles a pixel at four lanes, while the motion
       runs stay at 2.00. The four-lane form was not changed, because two
       lanes are released; the worst-case rate is listed as open.
     - ``make assigner-load`` (cycles a pixel of the worst cases at 2, 4 and
       8 lanes); ``make lanes``.
   * - 19
     - The 16-pixel last tile of a line leaves 32 cycles at four lanes for
       the builder reads of the next line's eight windows, the first words
       of their streams and the old streams, 35 to 51 accesses.
     - moderate
     - Stated as a cost at four and eight lanes (Specification 3.4.2).
     - ``make assigner-load`` (gap at line ends, 19 cycles at four lanes in
       the worst case).
   * - 20
     - The builder's start and the order of window fetches, builder reads
       and line writes at the SRAM were not given. With the builder late, or
       with writes or builder reads ahead of a crossing burst, the fetches
       miss their slack.
     - moderate
     - The builder starts once the next tile's candidates are set up, and
       the read order (windows about to run dry, builder, other fetches) and
       the write rule are stated (Specification 3.4), as the RTL does.
     - ``make assigner-load``, whose line store refuses grants for the line
       stream's writes.
   * - 21
     - The primed form's start rule (the first pixel waits for every window)
       did not match its costs of 2 and 8 cycles, which need a rule by slot.
     - moderate
     - Each cycle of the first pixel waits only for the slots it scores; a
       priming window takes an arriving word's sample in the same cycle, and
       its fetch is urgent while priming still needs it. Costs measured:
       about 2 cycles in the motion runs, 6 to 12 in the worst case
       (Specification 3.4.1).
     - ``make lanes`` (two-lane motion runs, 4.03 cycles a pixel);
       ``make assigner-load`` (4.06 and 4.13 in the worst cases).
   * - 22
     - The field total (1.34 M) did not match a tail of 190 k cycles added
       to 1.25 M of correlation.
     - moderate
     - Correlation is 96 tiles of about 12,550 cycles, 1.20 M
       (Specification 4.2), and the field figure is the one measured by the
       workload run (section 11.1).
     - ``+test=workload`` (FIGURE field_cycles).
   * - 23
     - Neither form described the first pixel of a field or after an
       abort, and a word read before an abort could land in a new window.
     - moderate
     - The first tile of a field is built or primed before its first pixel,
       and a core reset or abort clears the windows, staged words, reads in
       flight and builder (Specification 3.4.1).
     - ``+test=reset_core`` and ``+test=framing`` (aborts and resets in
       mid-field, output compared with the model).
   * - 24
     - The crossing slack at eight lanes (7 cycles against 11 for a burst of
       eight) was missing, and the slack was counted as six steps, not
       seven.
     - minor
     - Added and corrected (Specification 3.4).
     - ``make assigner-load`` at eight lanes.
   * - 25
     - A 625-line field followed at once by the next field: if the next
       field's correlation stored its first rows while the last rows of the
       field before were still interpolated, the table's row slots would be
       overwritten.
     - serious if fields overlap
     - Fields do not overlap: a field starts only once the previous one has
       sent its last output beat (Interface 4.2), which the table's text now
       states (Specification 3.5).
     - ``+test=workload`` and ``+test=parity`` (consecutive fields).
   * - 26
     - A field of one or two tile columns: row r+1's last word write is
       still queued when interpolation of row r starts on it, and the setup's
       read of that word is granted first and returns an old word.
     - serious
     - A row counts as stored only once its last word has been written, and
       the table issues no read while its own write is pending
       (Specification 3.5).
     - None: no bench run reaches the race (the RTL's figures were the same
       with the guard removed). The rule rests on the RTL's structure.
   * - 27
     - The port rates at two and eight lanes were understated, and the order
       between the line stream's and the table's writes was not given.
     - moderate
     - The rates are the ones measured in the workload, 0.611 accesses a
       missing pixel, and the table's write goes first when both wait, so
       both waits stay bounded (Specification 3.5).
     - ``+test=workload``; ``make lanes`` (eight lanes).
   * - 28
     - The table answered "about three cycles" after a read, with no bound
       behind the filter's reads, and the assigner's behaviour while waiting
       was not stated.
     - moderate
     - The answer comes two cycles after the read is granted, and the
       assigner asks by handshake and waits for each answer in index order
       (Specification 3.5).
     - Every bench run; ``make assigner-load``, whose table model answers
       after random waits.
   * - 29
     - The 2-bit code of the vertical component, the WIDTH limit behind the
       free words and what an abort does to a queued table write were not
       stated; row k-3 was said to be no longer read when row k is stored.
     - moderate
     - The code table and the citation of the vertical rounding, the WIDTH
       register's limit of 720 (Interface 9), the clearing of the pending
       write and of the assigner's setup, and row k-4 as the row no longer
       read are stated (Specification 3.3 and 3.5).
     - ``+test=parity`` (WIDTH writes refused and applied); ``+test=framing``
       (aborts).

   * - 30
     - The changed logic was chosen by random simulation alone. A difference
       that only the address 0x11 shows, with a revision bit at 1, is hit by
       few of 512 patterns, so a bit could be left on its old cone and the flaw
       would show only at sign-off.
     - serious
     - Every input that a new named cell reaches through logic is taken as
       changed whatever the patterns show, and the patterns rose to 4,096
       (Specification 12.3). The ECO netlist is proved against the patched
       synthesis and the patched RTL by sign-off's equiv and rtl checks.
     - ``eco-logic`` report (17 inputs, all shown by the patterns); sign-off
       equiv and rtl on the ECO configuration (run R7).

   * - 31
     - The frozen flow's repair round runs after the stage's start-cell check
       and could resize or move start cells, and no goal held cells resized or
       power.
     - moderate
     - Goals on cells moved and cells resized (both 0) and on workload power
       (47.40 mW) are in the ECO's sign-off configuration, so a repair there
       fails sign-off instead of passing unseen. The final report extracts the
       final database, and the hand-off views use that extraction.
     - Frozen figures and power goal of the ECO configuration (run R7).

   * - 32
     - No step removed the fillers, so no site was free for a new cell, and the
       plan did not say how the frozen check treats fill.
     - moderate
     - The stage records and removes every filler first and puts back, under
       its own name, each one that no new cell covers (Specification 12.3).
       Sign-off's frozen check leaves fill out of its placement comparison and
       of cells removed.
     - Stage report (fillers restored and removed); frozen check (run R7).

   * - 33
     - The seeding rule gave no place to a cell whose nets reach only other new
       cells, nor to the island cells and free ties.
     - moderate
     - Seeds are passed through the new cells in rounds and the stage stops on
       a cell left without one; island cells start at their centre; revision
       pairs take one free stretch near their seed (Specification 12.3).
     - The stage's own stop; placed-island measure.

   * - 34
     - After legalization a spare could lie farther than the reach from the
       registers that its centre covers, and nothing measured it on the final
       layout.
     - moderate
     - The distance from each register of the units to the buffer of the
       nearest placed island is measured on the final DEF, against the reach
       plus an island's spread of 50 um (Specification 12.4).
     - ``eco_spares_placed.rpt`` (worst 162 um, none beyond 200 um, run R7);
       ``make eco-spares-test`` shows the measure failing at a 40 um reach.

   * - 35
     - The reach was measured straight through SRAMs, which block Metal1 to
       Metal4.
     - moderate
     - The placed-island measure counts the registers whose nearest island lies
       across an SRAM on both L-shaped paths.
     - ``eco_spares_placed.rpt``: 0 such registers (run R7).

   * - 36
     - Antenna repair found no free site once the gaps were filled, and a later
       metal-only change has no way to repair an antenna without a new cell.
     - moderate
     - On an antenna violation the stage takes the fillers out, adds diodes
       with every other cell locked, refills and routes again; a metal-only
       change mends an antenna by a layer change on the wire (Specification
       12.3 and 12.4).
     - Stage check (0 antenna violations) and sign-off antenna check (run R7).
       A metal-only trial edit was not run.

   * - 37
     - Nothing held the rebuilt base to release 1.1 before the ECO used it.
     - moderate
     - ``make check-base`` compares the final DEF and netlist of ``build/mcdi``
       with run R6's checksums, before the ECO stage and in ``make signoff``.
     - ``make check-base`` (passes on the base, fails on the ECO's build
       folder).

   * - 38
     - Reads of 0x11 and 0x12 just after a core reset could not be decided from
       the subsection alone, and no reset run reads 0x11.
     - moderate
     - None in the plan: the core-reset outcome of every address is the
       Interface's (sections 6.2 to 6.5) and applies to REVISION unchanged. The
       patched bench may change only the 0x11 and 0x12 checks, so REVISION is
       read in the ``ring_sweep`` run only.
     - Release 1.2.1's bench reads REVISION in the reset runs
       (``reset_core``, ``reset_ring``, ``reset_both``), run R8.

   * - 39
     - A revision pair could be pulled apart by later legalization after the
       adjacency check.
     - minor
     - Pairs are locked from their placement on, and the ECO's final report
       checks every pair on the final database.
     - ECO final report (16 pairs, run R7).

   * - 40
     - The spare tie's output pin has no net, so another net's Metal2 may run
       over it and the revision edit is larger than a few um.
     - minor
     - Stated in Specification 12.5; the edit still touches metal only. No
       blockage was added.
     - Release 1.2.1 met it: ``eco_net_4_Y`` covered the pin and was routed
       again on Metal2 and Metal3 (Specification 13.4, run R8).

   * - 41
     - A spare flip-flop could be stitched into a chain of the other clock, and
       the islands hold no lockup latch.
     - minor
     - The spare flip-flop joins a chain of its own clock (Specification 12.4).
     - Scan shift simulation of the edited chain, in the metal-only release.

   * - 42
     - The reach cost took 26 fF and only the output leg.
     - minor
     - The subsection states the 12% of extraction (about 31 fF) and the input
       leg of an inserted gate.
     - None.

   * - 43
     - A write decode that aliased 0x11 onto another register would pass the
       patched bench, which reads back only 0x11.
     - minor
     - None in the bench, which the ECO may change only at 0x11 and 0x12. An
       alias in the layout but not in the RTL fails sign-off's equivalence.
     - Release 1.2.1's bench reads every register at a value of its own
       (``parity``), and the mutant ``revision_write_alias`` fails it
       (``make metal-mutants``, run R8).

   * - 44
     - The subsection said both that the spare flip-flops have no clock and
       that the clock tree check counts them as added sinks.
     - minor
     - Restated: the tree's cells, places and sinks are unchanged, and the
       comparison counts every added flip-flop, so the spare flip-flops are
       named in the frozen table's exceptions.
     - Frozen check (run R7).

   * - 45
     - The island's gates were counted as 15.
     - minor
     - Corrected to 14 gates and a flip-flop.
     - None.

   * - 46
     - A core reset that falls between the writes of the start-up sequence,
       with no access in flight, is not seen: WIDTH returns to 720 while
       LINES and ENABLE land, and the first field is framed 720 x 288. A
       reset after the ENABLE write leaves the block idle with its streams
       held, and nothing tells software.
     - serious
     - Interface 6.6 restated: a SCRATCH marker, WIDTH and LINES, a read-back
       before ENABLE, and a read of SCRATCH after it. A reset in the short
       interval between the read-back and the ENABLE write is seen at the
       last step, and that field is treated as framed wrongly. SCRATCH at 0
       is the only sign of a core reset. Integration notes 10.
     - Bench: start-up by Interface 6.6 after every core reset; ``xbus``
       resets the core after steps 2, 3, 4 and 6 and checks the next field
       against the model; ``ring_sweep`` cuts core resets into the WIDTH and
       CONTROL writes; mutant ``request_after_core_reset`` (run R8).

   * - 47
     - A refused value is reissued for ever, since ERR = 1 also answers a
       write during a core reset.
     - moderate
     - Interface 6.6: only in-range values are written, so ERR = 1 means a
       core reset and the sequence starts again.
     - Refused writes of WIDTH and LINES in ``ring_sweep`` (run R8).

   * - 48
     - A ring reset during the sequence loses a response, and the sequence
       waits for it for ever.
     - moderate
     - Interface 6.6: a response that does not return within the ring's round
       trip is lost, and the access is issued again, which gives the same
       result.
     - ``ring_sweep`` cuts a ring reset alone into the sequence's writes,
       and the lost responses are reissued (run R8).

   * - 49
     - Interface 4.1 put every stream in WAIT after either reset, against
       6.3, where a field goes on through a ring reset.
     - moderate
     - 4.1 restated: streams go to WAIT after a core reset only.
     - ``reset_ring``: the field completes through both ring resets (run
       R8).

   * - 50
     - The goals of 0 on ``cells_added`` and ``cells_removed`` cannot be met,
       because sign-off counts a cell by its connections and the revision
       edit connects a spare tie and frees another.
     - moderate
     - None in the design: the goals stay at 0 as the release asks, and are
       open in ``signoff/pending`` with a reason of the tool's. The frozen
       table's placement and base_layers items show no cell added, removed
       or moved, and the stage compares every cell.
     - Sign-off frozen and goals on ``signoff/mcdi_metal.toml`` (run R8).

   * - 51
     - The edited register keeps the name ``u_reg_file.enable$_DFFE_PP1P_``
       while synthesis of the patched RTL names it ``$_DFFE_PP0P_``, so a
       match by name could leave it unpaired.
     - moderate
     - None needed: sign-off's equivalence pairs renamed registers, and both
       netlists hold ENABLE itself. Specification 13.7 restated. The edited
       netlist is also compared with the patched RTL directly.
     - Sign-off equiv and rtl on ``signoff/mcdi_metal.toml`` (run R8).

   * - 52
     - The timing table left out the scan path from the flip-flop's Q, which
       loses 71 um of wire and gets faster at hold, and the nets routed again
       for the revision bit. ``_33453_`` loses 64 ps, more than "a few um".
     - moderate
     - ``make metal-paths`` reports the driver of every routed net in both
       modes, setup at the slow corner and hold at both. Specification 13.6
       restated.
     - ``make metal-paths`` (run R8): the Q net's hold at the fast corner
       goes from 0.181 to 0.154 ns.

   * - 53
     - The stage did not enforce the mask claim. A routed net with wire on
       Via3 or above, other than a kept wire, would change those masks and
       be caught only at sign-off. The kept Metal4 wire carries fewer gates
       at its etch, so its antenna ratio rises.
     - moderate
     - The stage stops if a routed net other than a kept wire's source has
       wire above Metal3, and compares the routed nets' wire above Metal3
       after the route with the start. Antennas are checked on the result.
     - ``make metal-edit-test`` (case ``upper_wire``); frozen layers and
       antenna check (run R8).

   * - 54
     - The power goal gave no figure.
     - minor
     - The figure of run R8 is given.
     - Sign-off power (run R8).

   * - 55
     - The number of beats that a waiting port takes was only implied.
     - minor
     - Interface 4.1 states exactly two, then ready at 0 until the launch.
     - Bench: two beats a port while ENABLE is 0 (run R8).

   * - 56
     - Interface 4.2 listed ENABLE among the values sampled for the field,
       though it is a start condition.
     - minor
     - Restated.
     - None.

   * - 57
     - A unit gate whose enable is a register of "a sample is in the pipeline"
       is shut at the edge that takes the first sample, which is then lost,
       and a register inside the gated unit could never wake it again.
     - serious
     - The normalizer's and the tracker's enables are registers of the FFT
       engine, set a cycle ahead from its issue and tracking terms
       (Specification 14.4).
     - Bench, every run compares each tile's peaks with the model; make
       release-lockstep compares every port with release 1.2.1 in every cycle
       (run R10).

   * - 58
     - The section said the tracker update is never gated while gating every
       tracker register, and the spectrum read register's gate delays the
       launch of the tracker loop.
     - serious
     - Rules restated: the tracker's entries were gated in release 1.2.1
       already, the loop stays one cycle with no exception, and its slack is
       reported (Specification 14.4).
     - make tracker-loop at the slow corner (run R10).

   * - 59
     - The SRAM read register recovery was estimated at 2.3 mW, above the
       1.83 mW that its clock pins can give, with the spectrum SRAMs read in a
       quarter of the cycles.
     - serious
     - Estimate corrected to 1.7 mW and the sum to 6.8 mW, with its margin
       (Specification 14.3).
     - Sign-off power and make power-report on each build (runs P5 and R10).

   * - 60
     - The slack costs named no corner or mode, and a gated read register or
       a merged gate's subtree changes hold in shift and capture.
     - moderate
     - Costs name their corner and mode, and hold is repaired at both corners
       in both modes.
     - Sign-off slack, hold at the fast corner in func and shift, and make scan-shift on the final netlist (run R10).

   * - 61
     - An enable register that a synchronous reset sets would be unknown in
       the first cycle of a core reset.
     - moderate
     - The enable registers are set asynchronously by the core reset
       (Specification 14.4).
     - Bench reset runs at minimum length from a random start; make release-lockstep (run R10).

   * - 62
     - An unknown enable hides itself in the RTL but gives an unknown clock
       in the netlist.
     - moderate
     - The four-state check runs on the final netlist (Specification 14.4).
     - make four-state-netlist on the final netlist (run R10).

   * - 63
     - An abort in mid-tile would lose a synchronous clear of a gated unit.
     - moderate
     - None needed. The tracker has no clear but its reset and pt_start, which
       its enable covers, and the normalizer drains through its linger count.
     - Bench runs with field aborts against the model; make release-lockstep (run R10).

   * - 64
     - A ring write of WIDTH or LINES in mid-field could reach a gated copy
       of the field settings later than in release 1.2.1.
     - moderate
     - None needed. Both releases sample the settings at the field start
       (Interface 4.2), and the crossing's synchronizers and handshake
       registers are never gated (Specification 14.4 and 14.5).
     - +test=parity writes the geometry in mid-field; make release-lockstep (run R10).

   * - 65
     - The register-by-register equivalence shows which registers changed but
       not that no port did.
     - moderate
     - A lockstep run of release 1.2.1's RTL beside release 1.3's through every
       testbench run (Specification 14.5).
     - make release-lockstep and make release-lockstep-test (run R10).

   * - 66
     - Merging gates by enable alone could move registers behind another
       clock.
     - moderate
     - Gates merge only with the same enable, clock and test enable
       (Specification 14.4).
     - make equiv on the stitched netlist (CI).

   * - 67
     - A merged gate's clock pin is earlier by its subtree, which takes slack
       from an enable that comes from a port.
     - moderate
     - Sign-off's clock-gating setup check covers every gate with its subtree
       (Specification 14.4).
     - Sign-off slack, gating checks (run R10).

   * - 68
     - The section said every port shows the same value, but REVISION reads
       0x0130.
     - minor
     - Exception stated (Specification 14.1).
     - make release-lockstep with REVISION set alike.

   * - 69
     - The group table's cell count reads as the block's, though it holds the
       fill.
     - moderate
     - Fill stated, and the block's count given (Specification 14.2).
     - None.

   * - 70
     - Gate counts of 820 and 822 were mixed.
     - minor
     - Counts named by run (run record P5).
     - None.

   * - 71
     - The chains and their lengths were not stated.
     - minor
     - Chains and lengths given (Specification 14.4).
     - make scan-shift and the floorplan check (run R10).

   * - 72
     - The tracker loop keeps 0.97 ns less logic budget at 7.692 ns (6.83 ns),
       and the lever first named for it, a parallel compare of both samples
       with the three entries, is already the RTL, so no lever was left if
       routing took the +0.505 ns of global route.
     - moderate
     - Lever restated: sample B placed for each outcome of sample A beside A
       and selected by A's result, one cycle kept (Specification 15.4).
     - make tracker-loop on the routed block (run R11).

   * - 73
     - A seventh normalizer stage, the lever first named for the worst group,
       moves every peak update and output beat by cycles against release 1.3,
       so the lockstep comparison and equiv-release of section 14.5 would fail.
     - moderate
     - Retiming within the six stages named first, the seventh stage held back
       with its comparison as streams stated (Specification 15.4).
     - make release-lockstep and make equiv-release (run R11).

   * - 74
     - The lever for paths into the SRAMs named the wrong SRAM (line_next,
       while line_cur_c's A_MEN is worst at global route) and the wrong cost
       (hold at the read registers rises with a smaller lead).
     - moderate
     - Lever at line_cur, cost given as read setup and hold at the SRAM inputs,
       which were +0.336 ns at least in run B2 (Specification 15.2 and 15.4).
     - Sign-off hold at the fast corner (runs B2 and R11).

   * - 75
     - The reset pins' bound counts from the mean clock arrival on the launch
       side only, so its margin falls with insertion delay, from +3.108 ns at
       placement to +0.580 ns after the tree, and no lever was listed.
     - moderate
     - Margin and lever listed, B2 sign-off figure +0.563 ns given
       (Specification 15.4).
     - Sign-off slack, reset pins' group (runs B2 and R11); make path-groups.

   * - 76
     - The window left to a port's gate enable was given as 3.79 ns, leaving
       out the uncertainty and the gate's clock, which arrives about 1.0 ns
       ahead of the mean; the lever named for it was the change that 15.5 rules
       out.
     - minor
     - Window restated at 2.53 ns, lever a short branch at the pins
       (Specification 15.4 and 15.5).
     - Sign-off setup and hold of each gate's enable (runs B2 and R11).

   * - 77
     - Interface 9 kept REVISION 0x0130 with no 1.4 row, Interface 6.4 kept the
       115 MHz step times, and Specification 1, 6.1 and 10 kept the 8.695 ns
       figures without naming the new grade.
     - moderate
     - Interface 6.4 at both clocks, 9 with 0x0140 and a 1.4 row, Specification
       1, 6.1, 10 and a budget table in 15.1.
     - Testbench REVISION read (package value 0x0140); the reset runs at both
       clocks (make lanes).

   * - 78
     - Interface 11 promised tiles more than 100 us apart; a tile of 12,538
       cycles takes 96.4 us at 130 MHz, so software polling at 100 us misses
       tiles.
     - minor
     - Interval stated in cycles, 12,478 cycles, 96 us at 130 MHz (Interface
       11).
     - None: the testbench reads the peak registers as the interface states,
       with no interval.

   * - 79
     - Figures of section 15.2 did not match the Liberty tables: the slow
       access starts at 6.31 ns, the fast at 2.32 ns, and the read-register
       hold left out the register's own hold time; the lead used for setup was
       the hold one.
     - minor
     - Figures corrected, both leads given (Specification 15.2).
     - Clock report of each build; sign-off hold at the read registers.

   * - 80
     - The power estimate scaled release 1.3's netlist, though synthesis and
       the tree are new, and the goal was called 1.3's budget per cycle (45.22
       mW), not 45.0 mW.
     - minor
     - Sign-off power on routed B2 (43.71 mW) replaces the estimate; the goal
       is stated against 45.22 mW (Specification 15.1 and 15.7).
     - Sign-off power goal (runs B2 and R11).

   * - 81
     - The lead table, the port table and the routed B1 sign-off figures rested
       on runs without a record.
     - minor
     - Run record B1 gives them (runs B1 and B2).
     - Run record B1.

   * - 82
     - Found by running the testbench at 7.692 ns, not by the review: the
       testbench scales its watchdog by the core period (1,326,970 ns at 7.692
       ns), while ring_sweep's reset sweep is paced by the ring clock and takes
       more trials at a shorter core period, so the run needs 1,561,686 ns and
       fails at every LANES.
     - serious
     - None in the design. Release 1.4 listed the run as a miss and ran the
       function checks at 8.695 ns as well. Release 1.4.1 sets each run's
       watchdog from the clocks that pace it (Specification, section 16.2).
     - make lanes and make lanes-115 (run W1), make watchdog-test, sign-off's
       bench, coverage, mutants and gatesim at 7.692 ns (run R12).

   * - 83
     - The tree's root stands at the centre of the registers, about 324 um
       east of a clock pin at x = 837 um, so the wire from the pin to the
       root is about 1,496 um, 659 um more than the block's, not 335 um; at
       0.24 ns a buffer the mean arrival comes to 2.42 to 2.55 ns, over the
       2.40 ns bound, and the plan's own bound left 3 ps.
     - serious
     - Decided on built trees (run V2). A pin over the register centre (x =
       1231.2 um) gave 2.471 ns and a deep tree; the builder's root, 660 um
       down the die on a small cell, was the cause. The root is held at the
       pin on sg13g2_buf_16 and the skew bound is 0.20 ns, which gave 2.305
       ns on placement estimates (Specification 18.7).
     - Tree stage check, ``make tree-depth``; sign-off's mean arrival (run
       R15).

   * - 84
     - Output budgets of 18.8 leave out the launch clock's insertion delay
       (2.40 x 1.05 = 2.52 ns), and the 0.3 ns of clock-to-output is 0.53 to
       0.64 ns in the slow Liberty: the second through-bus stage to its east
       pin keeps -0.05 to +0.06 ns.
     - serious
     - The first part does not hold: port delays count from the mean clock
       arrival (Specification 10.3), so insertion delay is not spent there.
       Clock-to-output is now taken from the Liberty (Specification 18.8).
     - Sign-off slack and port skew checks; through-bus segment slacks (run
       R15).

   * - 85
     - SRAM branch lengths are mismeasured: from a root at the register centre
       pairs 1 and 4 are both about 1,740 um, pairs 2 and 3 about 600 um
       shorter, so one lead of 1.4 ns cannot hold for all four pairs.
     - moderate
     - Lengths taken from the root at the pin: about 710, 1,250, 1,940 and
       2,490 um, pair 4 with the buffer halfway down. Each SRAM's lead is
       given and checked on its own (1.28 to 1.60 ns slow, 0.54 to 0.70 ns
       fast).
     - Tree stage check of every SRAM at both corners; sign-off's SRAM read
       and write paths (run R15).

   * - 86
     - The gaps of 18.4 do not fit the row grid: each SRAM takes 51 whole
       rows, so 210 rows are free, not the 213 allotted; channels hold 40 rows
       and 24 between their keep-outs.
     - moderate
     - Gaps set in whole rows: 40 for each channel and the centre gap, two
       for the ends and backs, four for the south end (Specification 18.4).
     - Floorplan stage, which stops if the SRAM rows leave the core;
       ``make check-floorplan``.

   * - 87
     - The specification's outline is 1.4:1 with the long side west to east,
       and the plan gave the derivative no limits or floorplan targets of its
       own, so either the outline check fails or nothing checks it.
     - moderate
     - The derivative has its own locked limits, configuration and floorplan
       targets (Specification 18.1).
     - ``make check-floorplan`` and its bad inputs in CI for each layout;
       sign-off's goals.

   * - 88
     - The logic column's west edge at 792.10 um is off the site grid; its
       first site is at 792.48 um, so the column is 877.92 um wide.
     - minor
     - Figures corrected (Specification 18.3).
     - None needed.

   * - 89
     - The outline is not the grid point nearest 1:1.4: 1671.36 x 2339.82 um
       and 1676.64 x 2347.38 um are nearer.
     - minor
     - The criterion is restated: nearest 1.4 among the points within 0.05%
       of the block's area (Specification 18.2).
     - Sign-off's die area goal.

   * - 90
     - The longest line-stream path runs about 1,405 um west and 2,117 um
       down, 3.5 mm, not the 3.1 mm stated; at 0.5 ns a millimetre it still
       passes.
     - minor
     - Distance corrected (Specification 18.8).
     - Sign-off slack of the group into the SRAMs (run R15).

3 Checked and found sound
=========================

The first review also recomputed the following and found no fault: the tile
cycle count (12,538), the line SRAM capacity (480 of 512 words), the luma and
chroma accesses a cycle with even vertical vectors, the SRAM read budget, the
tracker loop depth, the through-bus segments, the pins on each edge, and the
IR drop at the estimated power density.

The review of the candidate windows found sound the window geometry, the
choice of form by ``CYCLES``, the stream lengths of 12 and 13 words for every
alignment, the access table, the crossing of eight windows within the slack
at two and four lanes, the five priming shifts, and the effect of a stalled
output, which only adds slack. The review of the vector table found sound the
bit and word counts (24 of the 32 free words), the pairing of tiles into
words for 1, 11 and 12 columns, the slot reuse within a field for 8 and 9 tile
rows, the handling of words left by an earlier field, and the tracker never
being held up by the row accounting.

The review of the release 1.2 ECO found sound the value 0x0120 and the
metal-only value 0x0121, the response to reads of 0x11 and 0x12 and to a
write of 0x11 outside a reset, the read path through the register crossing,
the patch application at fuzz 0 (a patch that does not apply stops the
build), the tied spare flip-flop against the chains, the tree and the
four-state simulation, the island's tie cells, and the arithmetic of the
island area, the wire table, the estimates of cells added and nets rerouted,
the cell area and the power goal.

The review of the release 1.2.1 edit found sound the core reset with a write
of ENABLE in the first cycle after it (ERR = 1 until the ring side sees the
core out of reset, then performed), ENABLE written in the cycle in which the
other start conditions come true (the field starts in the next cycle, with
WIDTH and LINES settled), a ring reset alone, streams waiting while ENABLE is
0 (no beat dropped, no STATUS bit set, out-of-step field numbers resolved by
the alignment rules once ENABLE is 1), the scan chain through the edited
flip-flop, the four-state simulation after reset, the logic of the edit and
the polarity at every load, the timing estimate of the D path and the
rebuilds of releases 1.1 and 1.2.

The review of release 1.3 found sound the enables that come true with the
data they qualify (stage valids and inferred enables), the first cycle after
a core reset, scan shift and capture with every gate open, the through-bus,
the read register that loads only after a read (data in the register two
cycles after the read, back to back as well), and the static IR drop when
the groups wake together, which falls with the average power.

The review of release 1.4 found sound the clock ratio of 2.60, the SRAM read
without the lead (0.02 ns left at the worst table point, so the lead is
needed) and with it (+1.651 ns at global route), the through-bus segments at
7.692 ns (2.81, about 6.6 and 3.13 ns) with exactly two unreset stages, the
register crossing, whose cycle counts do not depend on the ratio, the reset
minimum of 160 ns against 126.2 and 150.8 ns, the start-up sequence, scan at
25 MHz, field cycles under 1.92 M with any of the listed levers, and the
static IR drop of about 0.066%.

The review of the derivative found sound the die and core on the grid
(3,923,749 and 3,893,151 um2), the utilization of 53.34%, the SRAM
orientations against their channels, the 59.2 um that a channel's pins need,
the north pins at 3.36 um and the west pins at 0.84 um, the middle
through-bus segment (about 0.9 ns of wire against 6.8 ns), no repeater over
an SRAM, the cost of buffered wire (0.41 to 0.53 ns a millimetre), the 22
straps of each supply and the static IR drop along a strap fed every 150
um. It did not check the reset pins' bound, the hold cell count or the power.
