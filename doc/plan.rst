===========================
Holbrook-MCDI Specification
===========================

1 Design
========

Holbrook-MCDI is the motion-compensated deinterlacer of the 525/625 standards
converter. For each output field it builds the lines that the current field
lacks. Motion is measured by phase correlation between the previous and the
next field on 32x32 tiles of horizontally decimated luma. The three strongest
peaks of each tile's correlation surface become candidate vectors. Every
missing pixel takes the candidate with the lowest five-pixel match error, and a
vertical-temporal filter builds the pixel from the current field's lines and
the motion-compensated samples of the previous and next fields.

The block is one flat macro on IHP SG13G2 with a single sign-off level, and
its top module is ``mcdi``. Its clock target is 115 MHz at the slow corner,
and 130 MHz in the speed grade of release 1.4 (section 15).
It was planned at about 32,500 placed cells, a figure corrected to about
71,400 at the first synthesis and to 61,092 cells without fill in release
1.0 once clock gating was added. Release 1.1 has 49,559 cells without fill
(sections 2 and 11.1), against a plan of 50,000, and the 130 MHz grade is
planned at 51,000 (section 16.3). It contains eight
RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs.

The frame store sends four streams on the north edge. The tile stream carries
the luma of the previous and next fields tile by tile, and three line streams
carry the previous, current and next fields line by line. Correlation (front
end, FFT engine, normalizer and peak tracker) works through the tiles of a
field in order and hands the peaks of each tile to the vector table.
Interpolation (line buffer, vector assigner and vertical-temporal filter)
follows two tile rows behind and sends the missing lines to the rate converter
on the south edge. Registers are reached through a 16-bit daisy-chained ring
on its own clock. A 144-bit bus of another block crosses the macro from the
west edge to the east edge through two register stages that the block hosts.

The ports, framing, registers and resets are specified in the Holbrook-MCDI
Port and Register Interface.

2 Units
=======

The RTL is divided into the units below, and every module belongs to one of
them. The FFT engine contains ``fft_butterfly`` and ``twiddle_rom``, the
normalizer the ``cordic_vector`` and ``cordic_rotate`` stages, the line buffer
``line_writer`` and ``line_arbiter``, and the vector assigner
``window_bank``, ``match_window``, ``window_builder`` and ``match_lane``. Both
halves of the register ring contain a ``sync_bit``. The top's own logic is
made up of its stream ports (``stream_port``), reset synchronizers
(``sync_reset``), clock gates (``clock_gate``), SRAM wrappers
(``sram_512x64``) and the logic of ``mcdi`` that joins the units.

The sizes in the table below were measured in run U2 (commit 4a24e93, the
RTL of release 1.1 at its freeze) at ``LANES`` = 2. Cells, flip-flops and
area are per-unit synthesis estimates. Each unit was synthesized alone with
the block's synthesis settings and a constraint of its own clock, and the
area is its standard-cell area. The last column is counted in the final
netlist of the same commit at the outline of section 7.1, scan flip-flops
included.

.. list-table::
   :header-rows: 1
   :widths: 16 40 10 10 12 12

   * - Unit
     - Function
     - Cells (alone, estimate)
     - Flip-flops (alone, estimate)
     - Area in um2 (alone, estimate)
     - Cells in the final netlist
   * - ``front_end``
     - Takes the tile stream, decimates luma 2:1 horizontally, applies the
       raised-cosine window in x and y and packs previous (real) and next
       (imaginary) samples into complex words
     - 1,897
     - 113
     - 22,673
     - 1,843
   * - ``fft_engine``
     - One radix-2 butterfly a cycle on 16-bit complex data with 14-bit
       twiddles, halving with rounding at every pass, row then column passes
       of the forward and inverse 32x32 transform, alternating between the two
       spectrum SRAMs
     - 5,949
     - 631
     - 80,878
     - 5,619
   * - ``normalizer``
     - Separates the two spectra of the packed transform, forms the
       cross-power spectrum and scales it to unit magnitude at 12 bits
     - 7,609
     - 253
     - 84,756
     - 8,408
   * - ``peak_tracker``
     - Keeps the three highest samples of each correlation surface with their
       positions, two samples a cycle, merging neighbours of a held peak
     - 1,178
     - 82
     - 14,695
     - 1,087
   * - ``vector_table``
     - Holds the peak vectors (without values) of four tile rows for
       candidate selection, in free words of ``line_cur_c`` (section 3.5)
     - 302
     - 73
     - 5,825
     - 160
   * - ``line_buffer``
     - Writes the three line streams into the six line SRAMs and reads
       candidate windows and filter taps
     - 2,042
     - 560
     - 41,498
     - 1,181
   * - ``vector_assigner``
     - Scores up to eight candidates per missing pixel by five-pixel absolute
       difference in ``LANES`` parallel lanes
     - 14,265
     - 4,449
     - 319,649
     - 13,831
   * - ``vt_filter``
     - Builds the 10-bit 4:2:2 missing pixel, rounded and clipped to 4..1019
     - 2,901
     - 663
     - 55,212
     - 2,599
   * - ``ring_node``, ``reg_file``
     - Register ring node on ``ring_clk``, register file, and the
       request/acknowledge crossing to ``clk``
     - 789
     - 256
     - 18,082
     - 866
   * - ``xbus_stages``
     - The two register stages of the through-bus and its valid
     - 291
     - 290
     - 14,214
     - 290
   * - ``scheduler``
     - Field and tile sequencing, stream framing, clock-gate enables, field
       counters
     - 1,122
     - 243
     - 20,446
     - 849
   * - Top's own logic
     - Stream ports of the five streams, reset synchronizers, the two clock
       gates of the RTL, SRAM wrappers with their read registers, and the
       logic that joins the units
     - 2,306
     - 961
     - 58,626
     - 2,524
   * - Units
     -
     - 40,651
     - 8,574
     - 736,553
     - 39,257
   * - Tie cells
     - Constant levels at the SRAMs' BIST, mask and delay pins (232 cells
       for 1,680 pins) and at register and logic inputs (903)
     -
     -
     -
     - 1,135
   * - Clock tree
     - Buffers of the trees of ``clk``, ``ring_clk`` and the gated clocks,
       and the eight buffers of the SRAM clock branches
     -
     -
     -
     - 1,525
   * - Hold delay cells
     - Delay cells and buffers for hold at the fast corner
     -
     -
     -
     - 1,349
   * - Repair buffers
     - Buffers and inverters of setup, slew, capacitance and fanout repair,
       and the trees of ``scan_en`` and ``test_mode``
     -
     -
     -
     - 5,691
   * - Port buffers
     - Buffers at the input and output ports and at the scan outputs
     -
     -
     -
     - 575
   * - Antenna diodes
     - Diodes against antenna faults
     -
     -
     -
     - 23
   * - Shared clock gates
     - Clock gates inferred by synthesis that gate registers of two units
     -
     -
     -
     - 4
   * - Total
     - Standard cells without fill
     -
     -
     -
     - 49,559

The units hold 39,257 of the block's 49,559 cells, and the cells that layout
adds at block level come to 10,302, a fifth of the block. Repair buffers are
the largest part of them. The final netlist also contains the eight SRAMs,
and the layout holds fill cells besides. Neither is counted. Synthesized
alone, the units come to 40,651 cells, 4% more than they hold in the final
netlist. A unit's count in the final netlist rests on a rule for the logic
cells that synthesis names without their unit, and single units differ more
than the sums (line buffer 2,042 alone against 1,181). The run record of U1
gives the rule and the causes of the differences.

Release 1.0.1 had 61,092 cells without fill (run R5). Release 1.1 took out
the shadow windows at two lanes (section 3.4), computed the cross power of
the normalizer from the input words' squares and products, moved the vector
table into an SRAM (section 3.5), shared the SRAM tie cells, clocked the SRAMs
from the root of the tree and built the test control trees by position. Run
record R6 gives the change by unit and by class.

The plan had estimated 33,600 cells for the units and 36,300 placed cells at
four lanes. The rule that sets ``LANES`` against the planned 32,500 cells is
given in section 11.1.

Every SRAM, clock gate and synchronizer stands behind a wrapper
(``sram_512x64``, ``clock_gate`` on sg13g2_slgcp_1, ``sync_bit`` and
``sync_reset``). The SRAM BIST inputs are tied inactive, ``A_BM`` is tied to
all ones and ``A_DLY`` to 1. Tie cells are shared up to a fanout of 8.

3 Memories
==========

3.1 SRAM instances
------------------

The block contains eight 512x64 single-port SRAMs, listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Instances
     - Content
     - Word
   * - ``spec_ram0``, ``spec_ram1``
     - Tile spectrum, alternating by pass (one read from one, one write to the
       other each cycle)
     - Two complex samples, 16-bit real and 16-bit imaginary each
   * - ``line_prev_y``, ``line_cur_y``, ``line_next_y``
     - Four luma lines of each field (accesses in section 3.4.2)
     - Six 10-bit samples
   * - ``line_prev_c``, ``line_cur_c``, ``line_next_c``
     - Four chroma lines of each field (Cb and Cr interleaved), and in
       ``line_cur_c`` the peak vector table (section 3.5)
     - Six 10-bit samples, or two tiles' peak vectors

Four lines of 720 samples take 480 of the 512 words, and the vector table 24
of the 32 that are left in ``line_cur_c``. The spectrum of one tile
(1,024 complex samples, two to a word) fills all 512 words.

The SRAM's clock-to-output at the slow corner is 6.4 to 6.7 ns in the kit's
Liberty model, most of the 8.695 ns period. Each SRAM therefore has a read
register at its own pins inside the wrapper, and no logic may sit between the
SRAM output and that register. A read presented in cycle c is in the read
register during cycle c+2.

3.2 Two-word pass schedule
--------------------------

Each spectrum word holds two complex samples whose indices differ in one
address bit, the pairing bit. A pass whose butterflies span another bit reads
two words in two cycles into a two-word register. The four samples in that
register are the operands of two butterflies. The pass performs both and
writes two words in the next two cycles. This gives one butterfly a cycle on
every pass with one read and one write a cycle.

The words that a pass writes can only pair samples that its two-word register
holds together, and a pass reads words with the pairing bit that the step
before it wrote. The pass before the last inverse pass writes with the last
pass's butterfly bit (bit 5) as its pairing bit. Each word that the last pass
reads then holds both operands of one butterfly, so the tracker forms both
surface samples from one read register.

The table below lists the pairing bit of every step. The butterfly bits follow
from section 5.3. The pairing bits are entered from the RTL of ``fft_engine``
when it is written, and the reference model uses the same values.

================================  ==============  =================  ====================
Step                              Butterfly bit   Pairing bit read   Pairing bit written
================================  ==============  =================  ====================
Tile load                         none            none
Forward row pass 0                4
Forward row pass 1                3
Forward row pass 2                2
Forward row pass 3                1
Forward row pass 4                0
Forward column pass 0             9
Forward column pass 1             8
Forward column pass 2             7
Forward column pass 3             6
Forward column pass 4             5
Normalization                     none
Inverse row pass 0                4
Inverse row pass 1                3
Inverse row pass 2                2
Inverse row pass 3                1
Inverse row pass 4                0
Inverse column pass 0             9
Inverse column pass 1             8
Inverse column pass 2             7
Inverse column pass 3             6                                  5
Inverse column pass 4 (tracker)   5               5
================================  ==============  =================  ====================

3.3 Line buffers and vertical vectors
-------------------------------------

Three lines of each field can be read while the fourth fills. A candidate's
vertical component is therefore rounded to an even number of field lines and
limited to -2..+2 (section 5.6). Its half-offset is then a whole field line,
and each candidate reads one line of each field. The line buffer addresses a
line SRAM as four blocks of 128 words, one block a line. A line of at most
720 samples (the WIDTH register refuses more, Interface section 9) takes words
0 to 119 of its block, and words 120 to 127 of every block are never written
by the line stream.

3.4 Candidate windows
---------------------

Every scored candidate has a window in each of the two fields it compares,
so a field has up to eight windows. A window holds the five luma samples
x+o-2 to x+o+2 of missing pixel x, where o is the candidate's offset in that
field (-dx in the previous field and +dx in the next one), on the line that
the candidate's half-offset gives (m - h in the previous field and m + h in
the next one, clamped to the field). Behind the window, two staged words of
the field's luma SRAM (six samples each) hold the samples still to enter, and
the phase points at the entering sample x+o+3 in the head word. Each pixel
step shifts the window by one sample and takes the entering sample. When the
head word's last sample has entered, the word is dropped and the other staged
word becomes the head. The last word of a tile's stream is dropped at the step
into the tile's last pixel, because its remaining samples are never used. A
window fetches its next word as soon as a staged word is free. Words left of
the picture or right of its last word are read as the edge word, and every
sample outside the picture is replaced by the edge sample as the word returns.

A candidate equal to a scored one of lower index would lose every tie to it.
It is therefore not scored and has no window, which changes no result. The
zero vector (candidate 7) is always scored.

Each window reads a stream of consecutive words of one line per tile, from
the word that holds its first needed sample to the word that holds x1+o+2,
the last sample of the tile's last pixel x1. For a 64-pixel tile the stream
covers 68 samples, 12 words, or 13 when the first sample is the last one of
its word.

The second staged word sets the slack of a fetch. After a word is dropped,
the remaining staged word lasts six pixel steps, and the fetched word is first
used at the seventh. In the worst case every scored candidate of a field
crosses a word boundary at the same step, which happens when their offsets
are equal modulo 6, and eight fetches queue at the field's SRAM. At one read
a cycle and three cycles from the choice of a read to its word in the staged
entry, the last one is in place 11 cycles after the crossing. That is within
the 14 cycles of seven steps at four lanes and the 28 at two lanes, but not
within the 7 cycles at eight lanes, where each such crossing costs about four
cycles. With one staged word the window would have no slack after a drop, and
every crossing with more than one fetch would stall the pixel.

Reads of the luma SRAM are chosen in this order: a window that would run dry
before its next word could arrive, then the builder of the next tile's
windows (preloaded form), then every other window fetch, the lower slot first
within each class. The line stream's write takes the SRAM when no read is
chosen, and a write that has waited seven cycles takes the next cycle.

3.4.1 Tile boundary
~~~~~~~~~~~~~~~~~~~

At a tile boundary the candidates change, and every scored candidate of the
new tile gets a new window in each field, the zero vector included. At most
eight windows a field are new, and at the first tile of a line and after a
field start every window is new. Two forms are used, chosen by the cycles that
a pixel takes (``CYCLES``, 8 / ``LANES`` rounded up).

Preloaded windows (``CYCLES`` below 4, ``LANES`` 3 to 8). Each window has a
shadow of five samples. Once the next tile's candidates are set up, a builder
in each field reads the one or two words that hold each new candidate's first
window, assembles the window and loads it into the candidate's shadow. The
candidate's new stream starts at the word that holds x0+o+3 and queues behind
the old stream as soon as the old one is fetched. At the boundary each window
takes its shadow in one cycle. The boundary costs no cycle when the builder
and the new streams' first words keep up, and a new candidate reads 12 to 14
words a tile.

Primed windows (``CYCLES`` of 4, ``LANES`` = 2). There is no shadow and the
builder reads no words. It computes each new candidate's stream (first word,
word count, phase and line), and the new stream starts at the word that holds
x0+o-2 with the phase at that sample. A window is armed at the step into the
old tile's last pixel, or once the next tile is set up if that is later. It
then holds until its slot has been scored for the last pixel (slot s is
scored in cycle s / 2 of every pixel, rounded down), and shifts five times
from its own staged words without scoring. This leaves it holding x0+o-2 to
x0+o+2 with the phase at x0+o+3. A shift waits for a word that has not
arrived, and a priming window takes the sample of an arriving word in the
cycle it arrives. While a window primes, its fetch is urgent only as long as
priming still needs the word. Each cycle of the new tile's first pixel waits
only for the slots it scores. A new candidate reads 12 or 13 words a tile.

A primed window is free from the cycle after its slot is scored in the last
pixel, and is needed again in the same cycle of the next tile's first pixel,
four cycles later, while priming takes five shifts. The boundary therefore
costs at least one cycle. The new stream's first word is fetched once the old
stream is fetched and a staged word is free, in the old tile's last six
steps, but its second word only after the old stream's last word is dropped
at the step into the last pixel. Priming needs that word from its second shift
when x0+o-2 is the last sample of its word. With eight new windows that all
need their second word, the boundary costs about six cycles when the first
words are in place, about nine when the first words are late too, and up to
about twelve when line writes take the SRAM as well. The first tile of a field
waits five cycles for priming. A core reset or a field abort clears every window, its
staged words, the reads in flight and the builder in the same cycle.

3.4.2 Luma SRAM accesses
~~~~~~~~~~~~~~~~~~~~~~~~

The table below gives the accesses a pixel and a cycle of one field's luma
SRAM in the worst case of eight scored, distinct candidates, every one new at
each boundary and starting on the last sample of its word: 13 words a
candidate and tile in the primed form, 14 in the preloaded form. The line
stream writes one line of 120 words for every 720 missing pixels, 0.167 words
a pixel.

======  ==========  ==============  ======================  ==================
LANES   Form        Cycles a pixel  Accesses a pixel        Accesses a cycle
======  ==========  ==============  ======================  ==================
2       primed      4               1.625 + 0.167 = 1.79    0.45
4       preloaded   2               1.750 + 0.167 = 1.92    0.96
8       preloaded   1               1.750 + 0.167 = 1.92    1.92
======  ==========  ==============  ======================  ==================

At two lanes the SRAM is under half used. At four lanes it is nearly full in
the worst case, and the bursts at word crossings, at tile boundaries and at
the 16-pixel last tile of a line, where the next line's eight windows are
built, cost cycles. At eight lanes the reads need about 1.9 cycles a pixel
with eight distinct candidates, so the loaded rate falls to about that of
four lanes, while pictures with fewer distinct candidates run near one cycle
a pixel. Section 11.1 gives the rates measured on these loads.

3.4.3 Schedule and budget
~~~~~~~~~~~~~~~~~~~~~~~~~

Correlation is not affected. At two lanes a tile of 64 pixels takes 256
cycles of scoring, and the boundary adds about two cycles with the motion
cases' candidates and up to about twelve in the worst case, 1% to 5% of the
tile. A tile row of interpolation (32 lines of 12 tiles) then takes 93 k to
97 k cycles, under the 151 k cycles of a tile row of correlation (12 tiles of
about 12,550 cycles), so only the tail of two tile rows at the end of the
field grows, from 184 k to at most about 194 k cycles. The 525-line field
stays under 1.35 M of its 1.92 M cycles (section 11.1).

3.5 Peak vector table
---------------------

The vector table holds the peak vectors, without values, of four tile rows,
rows r-1 to r+2 while tile row r is interpolated. Each entry is kept as 7
bits: the half-offset of the evenly rounded dy (section 5.6) as a 2-bit code
(00 zero, 01 plus one, 11 minus one, 10 not scored) and the 5-bit dx. A tile
has three entries (E0, E1, E2), 21 bits, and four rows of at most 12 tiles
take 48 tiles.

The table is kept in the free words of the ``line_cur_c`` SRAM (section 3.3).
It uses words 120 to 125 of block s for tile row slot s = r mod 4. A word
holds two tiles: the tile of even column 2w in bits 20:0 and the tile of
column 2w + 1 in bits 41:21, with E0 in the lowest 7 bits of each tile. Bits
63:42 are not used and carry whatever the write data holds.

Writes. The peaks of a tile arrive from the tracker at the end of its
correlation, in column order within a row and row by row. The table keeps an
even tile in a register and writes the word with the next odd tile, which it
holds in a second register while the write waits for the port. The last tile
of a row is written alone when its column is even, with the odd half marked
not scored. The tracker is held off while a table write is pending. A row
counts as stored once its last word has been written, and row k may be
stored once row k-3 is finished, that is once the last setup of row k-3 has
all its answers, as before. Row k takes the slot of row k-4, which is then
no longer read.

Reads. At each tile setup the vector assigner asks for candidates 0 to 7 in
index order, one query at a time by handshake. Candidate 7 is the zero vector
and needs no read. Candidates 0 to 2 read the own tile, 3 and 4 the tiles to
the left and right, 5 and 6 the tiles above and below. A candidate whose tile
lies outside the field is not scored and needs no read. The table reads the
word of each candidate's tile and answers with the candidate's entry two
cycles after its read is granted. The answers return in index order, so the
duplicate rule of section 3.4 is applied as before. The table issues no read
while its own write is pending, so a setup never reads a word before it is
written.

Port sharing. The table's reads and writes share the port of ``line_cur_c``
with the filter's reads and the line stream's writes. Reads are granted
first, the filter's ahead of the table's. A write that has waited seven
cycles takes the next cycle, and when both writers wait, the table's write
goes first. In the sustained workload the port served 0.611 accesses a
missing pixel (57,600 filter reads, 28,800 line writes, 19,104 table reads
and 48 table writes over 172,800 pixels), which is 0.15 a cycle at two lanes
and 0.55 at eight lanes at the measured 1.11 cycles a pixel.

Fields follow one another, and a field starts only once the previous one has
sent its last output beat (Interface section 4.2). Every tile that a setup
reads has been written in the same field, because interpolation of row r
starts only once row r+1 is stored, or once every row is stored for the last
row, and a tile outside the field is never read. Words of an earlier field or
left from power-on are therefore never used. A core reset or a field abort
clears the table's row count, its pending write and its reads in flight, and
the vector assigner's setup in the same cycle, so the first setup after it
starts again at candidate 0.

4 Tile and field budget
=======================

4.1 Tile
--------

The tile schedule runs serially through the spectrum SRAMs. The cycles of one
tile are given in the table below.

=====================================================  ==============
Step                                                   Cycles
=====================================================  ==============
Load 1,024 tile beats (one SRAM write per two beats)   1,024
Forward transform, 10 passes of 512 butterflies        5,120
Spectrum separation and normalization, 1,024 bins      1,024
Inverse transform, 10 passes (tracker on the last)     5,120
Turnaround, about 12 cycles for each of 21 passes      250
Total                                                  about 12,550
=====================================================  ==============

4.2 Field
---------

A 525-line field is 720 by 240 and has 96 tiles (12 columns by 8 rows).
Correlation takes 96 x 12,550 = 1.20 M cycles. Interpolation of a tile row
needs the peaks of the row below, so the last two tile rows are interpolated
after correlation ends. At four lanes a missing pixel takes two cycles, and the
tail is 2 x 32 lines x 720 pixels x 2 cycles = 92 k cycles. The field takes
about 1.30 M of the 1.92 M cycles that the specification allows (115 MHz at
59.94 fields a second). At two lanes a pixel takes four cycles, the tail is
184 k cycles and the field takes about 1.39 M cycles.

Interpolation of the earlier rows runs beside correlation. One tile row of
interpolation takes 32 x 720 x 2 = 46 k cycles at four lanes and 92 k at two,
while one tile row of correlation takes 12 x 12,550 = 151 k cycles, so only
the tail adds to the field.

A 625-line field is 720 by 288 and has 108 tiles (12 by 9). It takes
108 x 12,550 = 1.36 M cycles of correlation plus the same 92 k tail, about
1.45 M of its 2.3 M cycles at four lanes.

The field geometry is set in registers. The sustained workload run prints the
cycles of its field (``FIGURE field_cycles N``), which sign-off reads as
``bench_field_cycles``. Measured figures are kept in the run records.

4.3 Schedule
------------

Fields are processed one after another. Within a field the tiles are
correlated in row-major order. Interpolation of tile row r (missing lines 32r
to min(32r+31, LINES-1)) starts once the peaks of row r+1 are stored, or once
all tiles are done when r is the last row. The vector table holds four tile
rows (r-1 to r+2). Correlation stores the peaks of row k (k >= 3) only once
row k-3 has been interpolated, so it waits for row 0 before it stores row 3.

5 Numerics
==========

This section is the bit-exact definition of the datapath. The reference model
and the RTL follow it.

5.1 Conventions
---------------

All arithmetic is on signed integers of the stated width. ``x >> n`` is an
arithmetic shift, that is floor(x / 2^n), also for negative x. ``sat16(x)``
clips x to -32768..32767. ``rev5(a)`` reverses the order of the five bits of
a. ``round(v)`` is floor(v + 0.5).

5.2 Front end
-------------

Beat (x, y) of a tile carries two luma samples of each field, a (luma column
2x of the tile) and b (column 2x+1). For the previous and for the next field
the front end computes::

   d = (a + b + 1) >> 1            0..1023
   s = d - 512                     -512..511
   v = s * (W[x] * W[y])
   o = (v + 512) >> 10             fits signed 16 bits

The window is W[i] = floor(256 * (0.5 - 0.5 * cos(2 * pi * (i + 0.5) / 32))
+ 0.5) for i = 0..31. Its values are listed in the table below.

=======  ==========================================================
i        W[i]
=======  ==========================================================
0..7     1, 6, 15, 29, 47, 68, 91, 115
8..15    141, 165, 188, 209, 227, 241, 250, 255
16..23   255, 250, 241, 227, 209, 188, 165, 141
24..31   115, 91, 68, 47, 29, 15, 6, 1
=======  ==========================================================

The complex sample is z = o(previous) + j * o(next). It is stored at natural
address n = 32y + x.

5.3 Transform
-------------

The 1,024-point two-dimensional transform uses the address n = {ay[4:0],
ax[4:0]}. Each one-dimensional transform is radix-2 decimation in frequency
over five bits. The forward transform runs five row passes s = 0..4 on address
bit 4 - s (the x bits), then five column passes s = 0..4 on bit 9 - s (the y
bits). The inverse transform runs the same passes in the same order.

In pass s of a dimension the span is h = 16 >> s. Let j be the 5-bit index
within the dimension (ax in a row pass, ay in a column pass). The pass performs
a butterfly on every pair (j, j + h) with (j & h) = 0, the other index being
equal. Its twiddle index is t = (j mod h) << s.

The forward twiddles are Q12 values of 14 bits, W_t = (round(4096 * cos(2 *
pi * t / 32)), round(-4096 * sin(2 * pi * t / 32))). The inverse uses the
conjugate (imaginary part negated). The forward values are listed in the table
below.

====  =======  =======  ====  =======  =======
t     real     imag     t     real     imag
====  =======  =======  ====  =======  =======
0     4096     0        8     0        -4096
1     4017     -799     9     -799     -4017
2     3784     -1567    10    -1567    -3784
3     3406     -2276    11    -2276    -3406
4     2896     -2896    12    -2896    -2896
5     2276     -3406    13    -3406    -2276
6     1567     -3784    14    -3784    -1567
7     799      -4017    15    -4017    -799
====  =======  =======  ====  =======  =======

Every butterfly, unit twiddles included, takes operands a (index j) and b
(index j + h) and the twiddle (wr, wi)::

   lo = ((ar + br + 1) >> 1, (ai + bi + 1) >> 1)
   dr = ar - br,  di = ai - bi                       17 bits
   pr = dr * wr - di * wi
   pi = dr * wi + di * wr
   hi = (sat16((pr + 4096) >> 13), sat16((pi + 4096) >> 13))

The result lo is written to index j and hi to index j + h, the addresses of
the operands. After the forward transform, address {ay, ax} holds the bin
Z[kx, ky] with kx = rev5(ax) and ky = rev5(ay).

5.4 Normalizer
--------------

Each of the 1,024 bins k = (kx, ky) is normalized on its own. Its mirror is
-k = ((32 - kx) mod 32, (32 - ky) mod 32). With a = Z[k] and b = Z[-k] the
normalizer forms twice each spectrum and the product::

   pr = ar + br,  pi = ai - bi             2P, 17 bits
   nr = ai + bi,  ni = br - ar             2N, 17 bits
   x  = nr * pr + ni * pi                  4 N conj(P), 35 bits
   y  = ni * pr - nr * pi

It then scales (x, y) to unit magnitude in seven steps.

1. If x = 0 and y = 0, the result is (0, 0) and the steps end.
2. Let g = max(abs(x), abs(y)) and sh = max(0, bitlength(g) - 14), where
   bitlength is the number of bits of the unsigned magnitude
   (bitlength(16383) = 14). Then x = x >> sh and y = y >> sh.
3. flip = (x < 0). If flip is set, x = -x and y = -y.
4. For i = 0..11, each iteration using the values from before it, if y >= 0,
   then (x, y) = (x + (y >> i), y - (x >> i)) and d_i = 1, else
   (x, y) = (x - (y >> i), y + (x >> i)) and d_i = 0.
5. Start from (u, v) = (1243, 0). For i = 0..11, each iteration using the
   values from before it, if d_i = 1, then (u, v) = (u - (v >> i),
   v + (u >> i)), else (u, v) = (u + (v >> i), v - (u >> i)).
6. If flip is set, (u, v) = (-u, -v).
7. Clip u and v to -2047..2047.

The normalized bin C[k] = (u, v) is written to the spectrum as the 16-bit
components (16u, 16v) at natural address n = 32ky + kx. Because of the floor
shifts, C[-k] is close to but not the conjugate of C[k], so the RTL computes
both.

5.5 Surface and peak tracker
----------------------------

After the inverse transform, address {ay, ax} holds the surface sample at
x = rev5(ax), y = rev5(ay). Its value is the real part (signed 16 bits). The
position read as two 5-bit two's complement numbers gives the displacement
(dx, dy) in -16..15, with dx in decimated columns and dy in field lines, from
the previous to the next field.

The tracker takes its samples from the last inverse pass (butterfly bit 5).
The butterflies come in increasing order of the lower operand's address i
(bit 5 of i is 0). Each gives sample A (lo, at address i) and then sample B
(hi, at address i + 32), and the samples are processed in that order.

The tracker has three entries E0, E1 and E2 (valid, value, x, y) with E0 the
highest. They are cleared at the start of each surface. Each sample (v, p) is
processed as follows.

1. Entry j is a neighbour of p if it is valid and both (p.x - Ej.x) mod 32 and
   (p.y - Ej.y) mod 32 are 31, 0 or 1. The lowest such j is taken.
2. If a neighbour j exists and v > Ej.value, Ej is removed (the entries below
   it move up one place) and (v, p) is inserted. If v <= Ej.value, the sample
   is discarded.
3. If no neighbour exists, (v, p) is inserted.

Insertion puts (v, p) at the lowest index k at which Ek is invalid or
v > Ek.value. The entries from k downwards move down one place, and the entry
pushed past E2 is lost. If there is no such k, the sample is discarded. The
hardware processes two samples a cycle with the same result as A followed by
B. The three entries at the end of the surface are the tile's peaks.

5.6 Candidates and match error
------------------------------

For missing pixel x (luma column) of missing line m, the tile is column
c = x >> 6 and row r = m >> 5. The candidates, in order, are listed below.

======  ==================================
Index   Candidate
======  ==================================
0..2    E0, E1, E2 of the own tile
3       E0 of the tile to the left (c-1)
4       E0 of the tile to the right (c+1)
5       E0 of the tile above (r-1)
6       E0 of the tile below (r+1)
7       zero vector, always valid
======  ==================================

A candidate is not scored if its entry is invalid, if its tile lies outside
the field (c-1 < 0, c+1 >= COLS, r-1 < 0 or r+1 >= ROWS), or if its rounded
vertical component lies outside -2..2.

The vertical component dy is rounded to the nearest even number ev, with
halves away from zero (dy = 1 gives 2, dy = -1 gives -2, dy = 3 gives 4 and is
not scored). The vertical half-offset is h = ev / 2 field lines (-1, 0 or 1).
The horizontal half-offset is dx luma pixels.

With Yp and Yn the luma of the previous and next fields, X() clamping a column
to 0..WIDTH-1 and every line index clamped to 0..LINES-1, the match error of a
candidate is::

   SAD = sum for i = -2..2 of
         | Yp(m - h, X(x - dx + i)) - Yn(m + h, X(x + dx + i)) |

The winner is the scored candidate with the lowest SAD. Ties go to the lower
index.

5.7 Vertical-temporal filter
----------------------------

The current field's lines around missing line m depend on the field parity,
which ``line_cur_bottom`` gives at the start of the field.

========================  ==============  ==============  ==================
Current field             ca              cb              Frame line of m
========================  ==============  ==============  ==================
Top (bottom flag 0)       cur[m]          cur[m+1]        2m + 1
Bottom (bottom flag 1)    cur[m-1]        cur[m]          2m
========================  ==============  ==============  ==================

A line index outside 0..LINES-1 is clamped. The first missing line of a bottom
field therefore uses cur[0] twice, and the last missing line of a top field
uses cur[LINES-1] twice. The previous and next fields have the parity of the
missing lines, so their line m lies at the position of missing line m.

For luma pixel x with the winner (dx, h)::

   p = Yp(m - h, X(x - dx))
   n = Yn(m + h, X(x + dx))
   Y = clip((3 * (ca[x] + cb[x]) + p + n + 4) >> 3, 4, 1019)

Chroma beat k (pixels 2k and 2k+1) uses the winner of pixel 2k with
cdx = dx >> 1. With K() clamping to 0..WIDTH/2-1::

   Cb = clip((3 * (Cb_ca[k] + Cb_cb[k]) + Cbp(m - h, K(k - cdx))
             + Cbn(m + h, K(k + cdx)) + 4) >> 3, 4, 1019)

Cr is computed in the same way.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The two clocks are asynchronous to each other. Their figures are given in the
table below.

==============  ==========  =================  ================  ===============
Clock           Period      Setup uncertainty  Hold uncertainty  Scan shift
==============  ==========  =================  ================  ===============
``clk``         8.695 ns    260 ps             50 ps             40 ns
``clk``, 1.4    7.692 ns    260 ps             50 ps             40 ns
``ring_clk``    20 ns       600 ps             50 ps             40 ns
==============  ==========  =================  ================  ===============

Signals cross between the domains only through the register handshake and the
core reset flag (Port and Register Interface, section 8). The request,
acknowledge and reset flag pass through two-flop ``sync_bit`` synchronizers.
The address, write data and read data are held steady until the handshake
signal that qualifies them has passed a synchronizer, so they are stable for
at least two cycles of the sampling clock. Paths between the domains are
therefore bounded by a maximum delay of one ``clk`` period (8.695 ns, and
7.692 ns in release 1.4) rather than timed as synchronous paths.

6.2 Resets
----------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Each is synchronized in its own domain for assertion and release by a
two-flop ``sync_reset``, whose output drives the asynchronous clear of the
domain's flip-flops. Port outputs therefore change only just after a clock
edge. The flip-flops that drive output pins (the stream handshakes, the
output stream's data and the last flip-flop of each scan chain) take the
clear from a tree of their own, which the placed stage builds from the
synchronizer's output with strong buffers on its trunk. The general reset
tree is built for recovery alone, and its last clears come too late in the
cycle for the port budgets (run record R16). The nets from each reset pin to
its synchronizer's first stage keep the buffers that the placed stage gives
them: repair after the tree sizes a net by its load alone, and on the
block's ``rst_n`` it had put a third small buffer into the path, 0.18 ns
that took the reset pins' bound under release 1.6's (run record R17). The
through-bus stages have no reset. What each reset does at the ports
and registers, its minimum length and the first access after it are
specified in the Port and Register Interface, section 6.

6.3 Modes and scan
------------------

The block has two modes. In ``func`` both clocks run at their functional
periods with ``scan_en`` and ``test_mode`` at 0. In ``shift`` both clocks run
at 40 ns (25 MHz) with ``scan_en`` and ``test_mode`` at 1.

There are eight scan chains, stitched after placement. Chains 0 to 6 hold the
``clk`` flip-flops and chain 7 the ``ring_clk`` flip-flops, so no chain mixes
clocks. ``test_mode`` bypasses the reset synchronizers and forces every clock
gate open. No chain ends on the first stage of a synchronizer.

7 Floorplan
===========

7.1 Outline
-----------

The outline is a rectangle of 1.4:1 with the long side west to east. The core
is sized for 53% utilization, counted as standard-cell area plus SRAM area
over core area on the synthesized netlist, with every flip-flop at the area
of its scan twin, as the floorplan computes it. The outline of release 1.1 was
derived from the netlist frozen at its RTL freeze (section 11.2), as given in
the table below (``make outline``).

====================================  ==========================================
Quantity                              Value
====================================  ==========================================
SRAM area                             8 x 784.48 x 191.34 um = 1,200,819 um2
Standard-cell area, scan flip-flops   861,666 um2 (40,434 cells)
Core area at 53%                      (861,666 + 1,200,819) / 0.53
                                      = 3,891,481 um2
Core                                  2336.64 x 1666.98 um on the site and row
                                      grid, 3,895,132 um2, utilization 52.95%
Die                                   core plus one row of clearance to the
                                      pins on each side, 2344.32 x 1674.54 um
                                      (1.4000), 3,925,658 um2
Cell density outside the SRAMs        861,666 / (3,895,132 - 1,200,819) = 32%
====================================  ==========================================

The die of release 1.0 was 2450.40 x 1750.14 um (4,288,543 um2), derived by
the same rule from the netlist frozen for that release. The new die is 8.5%
smaller in area.

7.2 SRAM placement
------------------

The SRAMs stand in two columns of four against the west and east edges of the
core. The signal pins of the macro lie along one 784-um edge, on the south
side in R0. Each column holds two facing pairs, and the pins of both SRAMs of
a pair face a shared channel. The upper SRAM of each pair is placed R0 (pins
down) and the lower one MX (pins up). The placement is given in the table
below, with the logic that the data flow puts beside each channel.

===============  =================  =================  ======================
Column, pair     Upper SRAM (R0)    Lower SRAM (MX)    Logic at the channel
===============  =================  =================  ======================
West, north      ``spec_ram0``      ``spec_ram1``      ``fft_engine``,
                                                       ``normalizer``,
                                                       ``peak_tracker``
East, north      ``line_prev_y``    ``line_prev_c``    previous-field windows
West, south      ``line_cur_y``     ``line_cur_c``     ``vt_filter``,
                                                       ``vector_table``
East, south      ``line_next_y``    ``line_next_c``    next-field windows
===============  =================  =================  ======================

The live pins of a pair leave its channel on the horizontal signal layers
Metal3 and Metal5. Each SRAM has 141 functional pins (64 data in, 64 data
out, 9 address, 4 control), so a pair has 282, which at the 0.42 um row pitch
of the tracks and over two layers need 282 x 0.42 / 2 = 59.2 um of channel.
Each SRAM keeps half of that, rounded up to whole rows (30.24 um), free of
cells along its pins, and one row (3.78 um) along its other free sides. The
tied pins of an SRAM (BIST, bit mask and delay pins) are grouped eight to a
tie cell along the pin edge, except the BIST clock and enable, which keep a
tie cell each. The read registers stand in the first two rows past the pin
keep-out, each under the SRAM output it takes.

7.3 Bands and regions
---------------------

The height left beside the four SRAM rows, 1666.98 - 4 x 191.34 = 901.62 um,
goes to the five gaps between and around them. The north and south bands
each border one SRAM row and get an eighth of it, and the two channels and
the centre band each border two and get a quarter, rounded down to whole rows.
The space is divided as given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Place
     - Content
   * - North band, 109.62 um
     - Port registers of the tile, line and ring interfaces, ``ring_node``,
       ``reg_file``, the clock and reset entry
   * - Pair channels, 223.02 um each, 162.54 um of rows between the pin
       keep-outs
     - SRAM read registers, tie cells and the logic named in section 7.2
   * - Centre band, 223.02 um, full width
     - ``xbus_stages``, ``vector_assigner`` lanes, ``scheduler``
   * - Middle column, 767.36 um between the SRAM columns
     - ``front_end``, the output side of ``vt_filter``, logic of the units
       that does not fit beside its channel
   * - South band, 117.18 um
     - Output stream registers near the south pins

The west SRAMs stand at the core's west edge and the east SRAMs at x =
1555.68 um, the last site from which they fit, so the middle column is 767.36
um wide. The centre band is 2336.64 by 223.02 um, or 0.52 mm2.

The through-bus runs in the centre band, which no SRAM crosses, so every
routing layer and repeater site is open to it. Its 145 nets take about 14% of
the 2 x 531 horizontal tracks of the band on Metal3 and Metal5. The first
stage is held by a region within 150 um of the west pins and the second by a
region within 150 um of the east pins. Each region has 27,694 um2 of rows and
holds 145 flip-flops of 9,208 um2, a density of 33%.

7.4 Pins
--------

Pins are placed by interface on the edges below, in bit order. North and south
pins use the vertical layers Metal2 and Metal4, west and east pins the
horizontal layers Metal3 and Metal5. The floorplan script finds the SRAMs and
pins by query.

===============  =======  ====================================================
Edge             Pins     Interfaces
===============  =======  ====================================================
North            241      Tile and line streams (181), register ring (38),
                          test (18), clocks and resets (4)
South            43       Output stream, within the middle column
West             145      Through-bus input, within the centre band
East             145      Through-bus output, within the centre band
Total            574
===============  =======  ====================================================

``clk`` enters at the middle of the north edge and ``ring_clk`` beside it. On
the west and east edges the 145 pins lie in the 223 um of the centre band, a
pitch of about 1.5 um, which is more than three routing tracks a pin.

8 Power grid
============

The grid has three layers of its own. Metal1 rails run along the standard-cell
rows. TopMetal1 straps run north to south over the whole core, alternating VDD
and VSS, and are the block's supply pins. Metal5 straps run west to east over
each SRAM and cross its Metal4 supply pins. The SRAM pins ``VDD!`` and
``VDDARRAY!`` connect to VDD and ``VSS!`` to VSS. The Metal1 rails reach the
TopMetal1 straps through via stacks outside the SRAMs, and the Metal5 straps
reach them through TopVia1. TopMetal2 is left empty for the chip, and signals
use Metal1 to Metal5.

The chip feeds the block where its TopMetal2 rails cross the TopMetal1 straps.
These crossings are assumed every 150 um along each strap, as the integration
notes state, so no point of a strap is more than 75 um from a feed. Static IR
drop is measured from these feed points and must stay within 3% on VDD and
within 3% on VSS. That 3% is the block's share of the chip's budget, because
the chip's drop up to the feed points adds to it. The strap widths and pitches
are set in the power grid script. The drop is measured at sign-off with the
activity of the workload run (see the run records).

9 Clock distribution
====================

One tree from the north-edge entry serves the flip-flops of ``clk``. Two
clock gates on sg13g2_slgcp_1 switch the correlation group
(``corr_clock_en``) and the interpolation group (``interp_clock_en``), each
enabled from the cycle after the field start (Port and Register Interface,
section 4.2) until a few cycles after the group's work or an abort. Clock
gating that synthesis infers gates the register groups behind it.

The SRAM clock pins are kept off the tree while it is built. Each facing pair
then takes its clock from the root of the register tree through two buffers,
one beside the root that drives the wire to the pair's channel and one between
the two clock pins. The SRAMs are therefore clocked ahead of every register
by about the depth of the tree. No SRAM may be clocked later than its read
register, and the lead also meets most of the hold time of the SRAM data and
address inputs at the fast corner (0.38 to 0.48 ns, over twice a flip-flop's
clock-to-output) without delay cells. The read paths gain the lead and the
write paths into the SRAMs lose it (section 10.1). Both layouts hold the
root of the register tree at the clock pin on sg13g2_buf_16, bound its skew
at 0.20 ns and keep the clock gates that synthesis infers on their registers
while the tree is built (section 18.7, run record R16). ``ring_clk`` drives a
small tree of its own in the north band. The skew and insertion delay of both trees
and the SRAM lead are measured by a project script (see the run records).

10 Timing budgets
=================

10.1 Core paths
---------------

The slow corner is 1.08 V and 125 C with 5% OCV on cells and nets. The
budgets of this section are those of 115 MHz, and section 15.1 gives them at
130 MHz. The paths that set the clock are given in the table below, with 0.3 ns allowed for the
setup and for the clock-to-output of a scan flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Path
     - Derivation
     - Budget
   * - SRAM read to read register
     - 8.695 - 6.8 (clock-to-output with derate) - 0.26 - 0.3
     - 1.3 ns for wire and skew, about 1.0 ns after clock OCV (estimate)
   * - Tracker loop
     - 8.695 - 0.26 - 0.3 - 0.3. The loop runs from the read register through
       the sum and difference of the last pass (unit twiddle) with halving,
       seven value comparisons (A with B, each with E0, E1 and E2), the
       neighbour tests, merge and reorder, into the entries, in one cycle.
     - 7.8 ns of logic
   * - Reset clear to port output
     - The synchronized reset clears a port flip-flop, whose output then
       reaches its pin. The path runs from the clock of the synchronizer's
       second stage through the clear of the port flip-flop to the pin
       (section 6.2). The timer leaves clear arcs untimed by default, so
       ``make reset-clear`` times it with them turned on, at the slow corner
       with 5% OCV and the final extraction scaled to max RC, against the
       port's output delay.
     - as the port (section 10.3)

Since release 1.1 the SRAMs are clocked from the root of the tree (section
9), about 1.4 ns ahead of their read registers at the slow corner. The read
path gains that lead, and the paths from registers into the SRAM inputs lose
it; both kept more than 1.4 ns of setup slack in the layout of run S1.

The tracker is fed from the read register of the SRAM that the last inverse
pass reads, and forms the two surface samples itself. Its depth was estimated
at 5.9 to 7.3 ns before synthesis. The project's tracker loop report gives the
worst path from flat timing at the slow corner, and its result is kept in the
run records.

10.2 Through-bus
----------------

The through-bus has 4.3 ns of external delay at each end and exactly two
register stages, with no timing exception. The budgets of its three segments
are derived in the table below.

===========================  ===============================  ============
Segment                      Derivation                       Budget
===========================  ===============================  ============
West pin to first stage      8.695 - 4.3 - 0.26 - 0.3 setup   3.8 ns
First to second stage        8.695 - 0.26 - 0.3 setup         8.1 ns
Second stage to east pin     8.695 - 4.3 - 0.26               4.1 ns
===========================  ===============================  ============

Once the 0.3 ns clock-to-output of the launching stage is taken off the second
and third segments, the wire and its repeaters have 3.8 ns, 7.8 ns and 3.8 ns
in the three segments. The stages are at least 2,000 um apart, and the
middle segment crosses the full width in the centre band.

10.3 Ports
----------

Input and output delays count from the mean clock arrival at the registers.
Every port is constrained in both modes. Every input is driven by
sg13g2_buf_4, and every output carries 10 fF except the through-bus outputs
(20 fF). Every stream output is driven straight from a flip-flop. The table
gives the internal budget at each edge. The input budget ends at the setup of
the port register, and the output budget includes the clock-to-output of the
port register.

=====================  =======  ==============  ==========  =========  =========
Interface              Edge     Clock           External    Input      Output
=====================  =======  ==============  ==========  =========  =========
Tile and line streams  North    ``clk``         3.9 ns      4.2 ns     4.5 ns
Register ring          North    ``ring_clk``    8 ns        11.1 ns    11.4 ns
Test ports (func)      North    ``clk``         3.9 ns      4.2 ns     4.5 ns
Output stream          South    ``clk``         3.5 ns      4.6 ns     4.9 ns
Through-bus input      West     ``clk``         4.3 ns      3.8 ns     none
Through-bus output     East     ``clk``         4.3 ns      none       4.1 ns
Every port (shift)     all      both            10 ns       29.1 ns    29.4 ns
=====================  =======  ==============  ==========  =========  =========

The shift budgets are those of ``ring_clk``, whose 600 ps uncertainty makes
them the smaller. The ``clk`` ports have 29.4 ns and 29.7 ns.

11 Sizing and RTL freeze
========================

11.1 LANES
----------

``LANES`` is the number of match-error lanes, the top module's only
parameter. It is planned at 4 and accepted from 2 to 8. At four lanes a
missing pixel takes two cycles and at two lanes four cycles (section 4.2).
``LANES`` is set after the first synthesis and placement to the value whose
placed cell count comes nearest to the planned 32,500. If no value from 2 to
8 comes near, the planned size is corrected in this specification, and no
logic is added or removed to reach it. The counts for the chosen value and its
neighbours are kept in the run records.

The first synthesis and placement gave the counts below (run P3 of the run
records, commit 5af51f3, before scan stitching was counted apart). Every value
of ``LANES`` lies more than twice over the planned size, so ``LANES`` is set
to 2, the value nearest to 32,500, and the planned size is corrected to the
measured count at two lanes.

======  ==================  ======================  ============  ============
LANES   Synthesized cells   Placed standard cells   Die (um)      Placed slack
======  ==================  ======================  ============  ============
2       63,002              71,351                  2508 x 1792   +0.62 ns
4       64,486              72,848                  2524 x 1803   +0.90 ns
8       68,082              76,316                  2561 x 1830   +1.03 ns
======  ==================  ======================  ============  ============

Slack is the placed setup slack in ``func`` at the slow corner with ideal
clocks. The excess over the plan lay mostly in the vector assigner's
candidate windows, 16 windows of 261 flip-flops each at that count (a
five-sample window, two staged SRAM words and a shadow window), and in the
normalizer's three 17 x 18 products. The corrected planned size was about
71,400 placed cells at two lanes. Clock gating, added after this count (run
R1), replaced the enable multiplexers of the register groups, and release 1.0
had 61,092 cells without fill. Release 1.1 has 49,559 (section 2), with the
primed windows of section 3.4 at two lanes.

The frozen RTL is also tested at four and eight lanes, where every run of the
testbench must pass (``make lanes``, part of CI). Run L2 of the run records
measured the figures below on the RTL of release 1.1, at two lanes as well,
and every run passed. Field cycles are those of the sustained 525-line
workload, and cycles per pixel those of the motion run's two fields, with
vertical motion of even and of odd field lines. At two lanes the field cycles
equal the sign-off bench's.

======  ==============  =======================  ======================
LANES   Field cycles    Cycles per pixel, even   Cycles per pixel, odd
======  ==============  =======================  ======================
2       1,337,513       4.025                    4.030
4       1,267,195       1.999                    1.999
8       1,236,213       1.105                    1.127
======  ==============  =======================  ======================

Correlation takes most of the field, so the field shortens by 5% from two
lanes to four and by 2% more at eight. At two lanes the primed windows cost
about two cycles at each tile boundary, 0.7% of a pixel's four cycles (3.999
in release 1.0.1).

The luma reads are loaded further by two cases. The motion run with the
fields of ``tests/cases/luma_load`` (``make lanes-luma-load``) has every
scored window of a tile take its words at the same step, but the testbench
draws two moving regions at most, so a tile has at most seven scored and
fewer distinct candidates. The unit testbench of the vector assigner (``make
assigner-load``) feeds any candidate table and picture, and its worst case
has eight distinct scored candidates in every tile, all on one word phase,
with seven new candidates at every boundary. The rates measured in run L2
are given in the table below, in cycles a pixel.

======  ==========================  =====================  =====================
LANES   ``luma_load``, even / odd   Unit, worst case       Unit, worst case on
                                                           a word's last sample
======  ==========================  =====================  =====================
2       4.020 / 4.026               4.064                  4.125
4       2.003 / 2.003               2.179                  2.147
8       1.211 / 1.127               1.848                  1.818
======  ==========================  =====================  =====================

At two lanes the worst cases cost 2% to 3%, the boundary costs of section
3.4.1. At four lanes a pixel takes two cycles in the motion runs, but 2.15 to
2.18 in the worst case, because the bursts at tile boundaries and at the last
tile of a line do not fit the preloaded form's slack (section 3.4.2). At eight
lanes the worst case is limited by the luma reads at about 1.85 cycles a
pixel, as section 3.4.2 derives.

11.2 RTL freeze
---------------

The RTL freeze of release 1.0 was declared on the RTL of commit efbbdaf, at
an outline of 2450.40 x 1750.14 um. Release 1.1 changed the RTL to take back
area (sections 3.4 and 3.5), and its RTL freeze is declared on the RTL of
commit a2a954b (``LANES`` = 2), once it passed every run of the testbench at
two, four and eight lanes and its placed setup slack at the slow corner was
+0.68 ns, within 5% of the period. The outline that 53% utilization gives on
its synthesized netlist with scan flip-flops, at 1.4:1 with the long side
west to east, is fixed from then on:

=====================  ======================
Figure                 Value
=====================  ======================
Die                    2344.32 x 1674.54 um
Die area               3,925,658 um2
Core                   2336.64 x 1666.98 um
Core area              3,895,132 um2
=====================  ======================

The die and core are entered as these figures in the floorplan settings, no
longer derived from the netlist, and the floorplan reports the utilization
that they give (52.95% on the frozen netlist). The block's sign-off
configuration holds the die area between 3,925,200 and 3,926,100 um2. The
floorplan check holds the die, the aspect and that utilization (53% within
half a point) in every CI run. From freeze on, an RTL change needs a reason
from a report, a review or a failing test, and a change to the architecture
is reviewed again before it is made.

12 Release 1.2 ECO
==================

12.1 Change
-----------

Release 1.2 adds a read-only REVISION register at address 0x11 and places
spare cells for later fixes. It is made as an ECO on the routed database of
release 1.1. The RTL, testbench and flow of release 1.1 stay frozen, so make
still rebuilds that database, and every change is applied to copies.

Two reasons led to the change. Software cannot tell releases 1.0, 1.0.1 and
1.1 apart, because all three read the same ID and have the same register map.
The block also had no spare cells, so any later fix would have needed a new
layout.

The fields of REVISION are given in the table below.

========  =====================  =============
Bits      Field                  Release 1.2
========  =====================  =============
[15:8]    Major release          0x01
[7:4]     Minor release          0x2
[3:0]     Metal-only revision    0x0
========  =====================  =============

REVISION reads 0x0120 in release 1.2. A write to it is refused with ERR = 1
and returns the register's value, as for the other read-only registers. ID
stays 0x4D43, and addresses 0x12 and up stay unmapped. The register map is
given in the Port and Register Interface, section 9.

12.2 Patches
------------

The change to the RTL and the testbench is held in two patches, described in
the table below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Patch
     - Change
   * - ``eco/rtl.patch``
     - ``reg_file`` gains ``ADDR_REVISION`` (0x11) and ``REVISION_VALUE``
       (0x0120). The mapped range now ends at 0x11, and the read mux gains
       one entry. A new wrapper ``revision_tie`` (``revision_tie.sv``) holds
       one kept tie cell for one bit, sg13g2_tiehi for a 1 and sg13g2_tielo
       for a 0. The sixteen instances are named
       ``u_reg_file.g_revision[k].u_tie.g_high.u_cell`` or
       ``u_reg_file.g_revision[k].u_tie.g_low.u_cell``.
   * - ``eco/tb.patch``
     - The register map step of the testbench reads REVISION at 0x11 and
       writes 0xFFFF to it, which must be refused with the register's value.
       The check of an unmapped address moves from 0x11 to 0x12. Nothing
       else changes.

Each revision bit is a library cell instantiated in the RTL, so synthesis
keeps it under its RTL name and the layout stage finds it by that name.

make copies ``rtl/`` and ``tb/`` to ``build/eco/source`` and applies both
patches there at fuzz 0 with ``--force``. A patch that does not apply
exactly, or that would apply reversed, stops the build instead of asking a
question. The frozen ``rtl/`` and ``tb/`` never change. The patched design is
described by ``designs/mcdi_eco.json``, which lists the patched RTL under
``build/eco/source``.

12.3 ECO steps
--------------

The steps of ``eco/eco.mk`` and ``flow/eco_functional.tcl`` are given in the
table below, in order. The figures are those that the stages report on the
sources of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 26 68

   * - Step
     - Target
     - Action
   * - 1
     - ``eco-synth``
     - The patched RTL is synthesized by the frozen synthesis script and
       settings into ``build/eco/synth``.
   * - 2
     - ``eco-logic``
     - The synthesized netlists of release 1.1 and of the patched RTL are
       compared by random simulation with 4,096 patterns. Every register,
       macro, port and named-cell output is a free input whose pattern is
       derived from its name, so both netlists see the same values wherever
       the names match. A difference that only a rare value shows can escape
       the patterns, so every input that a new named cell reaches through
       logic is taken as changed too. Of 30,546 endpoints, 17 register
       inputs differ, all of them shown by the patterns, the D
       inputs of ``access_rdata[15:0]`` and ``access_err`` in
       ``u_reg_file``. No port, clock or clock-gate input changes, and the
       step fails if one does. The patched netlist's cones of the 17 inputs
       (234 cells) are written out under new names ``eco_N``, joined to the
       database by register, port and named-cell names.
   * - 3
     - ``eco-spares``
     - The island centres are chosen on the final DEF of release 1.1
       (section 12.4).
   * - 4
     - ``eco-route``
     - The stage first holds ``build/mcdi`` to release 1.1 (``make
       check-base``: final DEF and netlist against run R6's checksums). The
       layout stage opens ``build/mcdi/final.odb``, records every filler
       with its master and place and takes all fillers out, so that the
       rows have free sites. It adds the 234
       copied cells and the 16 revision cells under their RTL names, and
       moves the 17 register inputs to the new cones.
   * - 5
     - ``eco-route``
     - The old logic that then drives nothing is removed, working back from
       the old nets (194 cells and 194 nets).
   * - 6
     - ``eco-route``
     - The spare islands and the revision spare ties are added (sections
       12.4 and 12.5).
   * - 7
     - ``eco-route``
     - Each copied and revision cell is seeded at the mean position of the
       placed cells on its nets, in rounds, so that a cell whose nets reach
       only other new cells takes the mean of their seeds. The stage stops
       if a cell is left without a seed. Every island cell starts at its
       centre. Each revision cell and its spare tie take one free stretch
       of a row near the seed and are locked at once. The legalizer then
       runs with every start cell locked, so it moves only new cells, by at
       most 200 um.
   * - 8
     - ``eco-route``
     - Electrical repair runs with every start cell held and every net
       that no new cell is on held too, so only the touched nets can gain
       buffers. The copied logic loads three register outputs past the
       fanout limit of 8, and repair buffers them. The new cells are legalized again with
       the start cells and the revision pairs locked.
   * - 9
     - ``eco-route``
     - Start fillers are put back under their own names, except where a new
       cell covers them. New fillers (``ECO_FILLER_*``) fill the remaining
       gaps.
   * - 10
     - ``eco-route``
     - The wires of every touched net (each net on a new cell, and each
       start net whose pin count changed) are destroyed and routed again
       incrementally. Antennas are then checked. If any are found, the
       fillers are taken out again, diodes are added and legalized with
       every other cell locked, the fillers go back and the touched nets
       are routed again.
   * - 11
     - ``eco-final``
     - The frozen flow's tail runs in ``build/eco``: extraction, the repair
       round (which passes the database through unchanged when nothing
       misses), the final database, the stream and the pictures. A repair
       there would change start cells, which the sign-off goals on cells
       moved and resized (both 0) then refuse, so a miss shows instead of
       being mended out of sight. The placed islands are measured against
       the reach (section 12.4).
   * - 12
     - ``eco-final``
     - The ECO's own final report (``flow/eco_final_report.tcl``) gives the
       sections of the block's final report, on an extraction of the final
       database that the hand-off views also use. It checks that every
       input of a spare flip-flop is tied low and that each revision cell
       has its spare tie against it, and accepts the spare flip-flops' clock
       pins as the only unclocked pins, since they have no clock and no
       scan enable.

Every step runs with ``FLOW_THREADS`` = 8, as the frozen flow does.

The layout stage leaves the start cells as described in the table below. It
compares each remaining start cell with its start state after repair and
stops if one has moved or changed its placement status.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Start cells
     - What may change
   * - The 17 registers ``access_rdata[15:0]`` and ``access_err``
     - The net on the D input. Cell, place and clock stay.
   * - Drivers of the nets that the copied logic reads
     - The net gains loads and is routed again. Three register output nets
       gain repair buffers.
   * - The 194 cells of the old cones
     - Removed, and listed in the exceptions of the frozen table
   * - Fillers under a new cell
     - Removed. Sign-off's frozen check leaves fill out of its placement
       comparison and of ``cells_removed``.
   * - Every other start cell
     - Nothing. Master, place, orientation and placement status stay, and
       wires change only on a touched net.
   * - Registers, macros, clock gates, ``dont_touch`` cells and cells named
       in the RTL
     - Never removed by the sweep of old logic
   * - Clock tree, ports, pins, pin order and outline
     - Nothing, as the frozen table holds

12.4 Spares
-----------

Spare cells are placed where later fixes are likeliest. These are the
register file, the scheduler, the stream ports (``u_tile_port``,
``u_line_prev_port``, ``u_line_cur_port``, ``u_line_next_port`` and
``u_out_port``), the ring node, the vertical-temporal filter and the vector
assigner outside its two window banks (``u_prev_bank`` and ``u_next_bank``).
Every register of these units lies within 150 um (Manhattan) of an island
centre.

The reach is derived from the wire values of the platform (``setRC.tcl``),
given in the table below. The sign-off extraction at the slow corner adds 12%
to the capacitance.

=========  ==================  ==================  =====================
Layer      Resistance          Capacitance         150 um
=========  ==================  ==================  =====================
Metal2     2.535 ohm/um        0.169 fF/um         380 ohm, 25.4 fF
Metal3     1.543 ohm/um        0.183 fF/um         231 ohm, 27.4 fF
=========  ==================  ==================  =====================

The wire's own delay (0.5 RC) is 3 to 5 ps. The larger part is the driver's
delay into the added 26 fF. The table below gives that part for the spare
cells, from the slow Liberty model (1.08 V, 125 C) at 0.1 ns input slew, with
the load raised from 5 fF to 31 fF and the worse of rise and fall.

====================================================  ===============
Driver                                                Added delay
====================================================  ===============
sg13g2_buf_4, sg13g2_inv_4                            33 to 36 ps
sg13g2_buf_2, sg13g2_inv_2, sg13g2_mux2_2             62 to 80 ps
sg13g2_nand2_2, sg13g2_nor2_2, sg13g2_sdfrbpq_1       102 to 132 ps
sg13g2_a21oi_1, sg13g2_a22oi_1, sg13g2_o21ai_1        245 to 283 ps
====================================================  ===============

The setup slack of release 1.1 is 0.642 ns (run R6). A 150 um leg driven by
the island's sg13g2_buf_4 costs about 35 ps, a twentieth of that slack. A
single-drive gate costs up to 0.28 ns on the same leg, which fits within the
slack but not on a path that is close to it. Such a gate should drive a long
leg through the buffer. With the extraction's 12% the leg carries about 31
fF and the weak gates' figures rise by up to a fifth. A gate inserted into a
path also adds its input leg, whose driver is a start cell that a metal-only
change cannot resize.

The centres are chosen by a greedy cover. Candidates lie on a 50 um grid,
inside the core and at least 10 um clear of the SRAMs, the placement
blockages and the through-bus regions. Each step takes the candidate that
reaches most of the registers still uncovered. The 2,452 registers of the
named units need 38 islands out of 887 candidates on the final layout of
release 1.1. Release 1.3 computes the cover on the registers' places after
global placement, where the same 2,452 registers need 34 islands (run R9).

The placed islands are measured on the final layout (``make flow`` writes
``spares_placed.rpt``): the distance from each register of the
units to the sg13g2_buf_4 of the nearest island must stay within the reach
and an island's spread of 50 um, 200 um in all, and the report counts the
registers whose nearest island lies across an SRAM on both L-shaped paths,
where a wire would have to go round the macro or over it on Metal5.

Each island contains the cells in the table below (``flow/settings/eco.tcl``).
The areas are the LEF widths times the row height of 3.78 um.

====================  =======  ==============  ==============
Cell                  Count    Area (um2)      Total (um2)
====================  =======  ==============  ==============
sg13g2_inv_2          2        7.26            14.52
sg13g2_inv_4          1        10.89           10.89
sg13g2_nand2_2        2        10.89           21.77
sg13g2_nor2_2         2        10.89           21.77
sg13g2_a21oi_1        1        9.07            9.07
sg13g2_o21ai_1        1        9.07            9.07
sg13g2_a22oi_1        1        10.89           10.89
sg13g2_mux2_2         2        19.96           39.92
sg13g2_buf_2          1        9.07            9.07
sg13g2_buf_4          1        14.52           14.52
sg13g2_sdfrbpq_1      1        63.50           63.50
sg13g2_tielo          6        7.26            43.55
sg13g2_tiehi          1        7.26            7.26
Island                22                       275.79
====================  =======  ==============  ==============

The 14 spare gates and the flip-flop have 34 inputs, each tied low. A tie cell
takes at most 8 of them (the fanout limit), so five tielo cells hold them.
One tielo and one tiehi in each island are left free, to give either level to
a later edit. The 38 islands hold 836 cells and 10,480 um2, 1.1% of the
945,406 um2 of cell area of release 1.1.

The spare flip-flop is sg13g2_sdfrbpq_1 with D, SCD, SCE, CLK and RESET_B
tied low. It is held in reset, so its output is 0 from power-up and the
four-state simulation sees no unknown from it. It has no clock and is on no
scan chain, so the chains keep the lengths that stitching gives them. The
cells are named ``spare_NN_CELL_K`` (for example ``spare_07_nand2_2_2``), and
the tie cells ``spare_NN_tielo_K`` and ``spare_NN_tiehi_1``.

In release 1.2 the ECO stage placed the islands on the routed database and
left every spare output and free tie open. From release 1.3 the base flow
places them, in a stage of its own between scan stitching and repair
(``flow/spares.tcl``). Each island starts at its centre and is legalized
with the rest of the block, so repair and the tree builder work around the
spares from the start. Every pin of a spare is connected from then on, as
given in the table below.

=========================  ================================================
Pin                        Net
=========================  ================================================
Gate and flip-flop inputs  A tielo of the island, at most 8 pins a tie
Gate output                A net of its own, ``spare_NN_CELL_K_Y``
                           (``_X`` for a buffer, ``_Q`` for the flip-flop)
Free tielo and tiehi       A net of its own, ``spare_NN_tielo_6_net`` and
                           ``spare_NN_tiehi_1_net``
=========================  ================================================

Sign-off counts a cell as added or removed by its connections (section
13.8). With every pin connected, a later metal-only use moves pins between
nets and changes no cell's count of connections. A net with one pin gets no
wire from the router and is listed in the DEF with its pin. Sign-off's
routing, antenna and LVS checks accept the 594 such nets of run R9 (0 of
51,685 signal nets open, 0 antenna violations, LVS clean). Every island
cell but the flip-flop and every spare net is ``dont_touch``, so repair
leaves them. The flip-flop is not, because the tree builder stops on a
``dont_touch`` flip-flop, and its nets hold it instead. Every stage from
repair on checks that each island is whole and that each spare pin is on
its net, and the constraint check accepts the spare flip-flops' clock pins
as the only unclocked pins.

The spares of release 1.3 are given in the table below (run R9).

===========================================  ================
Figure                                       Release 1.3
===========================================  ================
Islands                                      34
Island cells                                 748
Revision spare ties                          16
Spare cells and area                         764, 9,493 um2
Worst register to island buffer              151.2 um
Registers beyond 200 um                      0
Registers with an SRAM on both L paths       0
===========================================  ================

A metal-only change uses a spare gate as follows. The input pin is lifted off
its tie net and wired to the signal, and the output is wired to the loads. A
spare flip-flop also needs these connections:

* CLK to a leaf net of the clock tree with fewer than 8 sinks, or through a
  spare buffer
* RESET_B to the synchronized reset of its domain (for ``clk``, the core's
  reset distribution)
* SCE to a leaf of the scan enable tree, and SCD and Q into a scan chain of
  its own clock (chains 0 to 6 for ``clk``, chain 7 for ``ring_clk``), since
  the islands hold no lockup latch. That chain's new length is recorded.

A wire of a metal-only change that breaks an antenna rule is mended by a
layer change on the wire (a jumper), since a diode would be a new cell. The
change is then signed off again on a configuration of its own, whose frozen
table keeps ``base_layers``.

12.5 Revision cells
-------------------

Each revision cell has a tie cell of the other value, ``spare_revision_k``,
placed against its right side in the same row. In release 1.2 the ECO stage
placed each pair in one free stretch of a row before the other new cells
were legalized. Bits 5 and 8 are tiehi cells with a tielo beside them, and
the other fourteen are tielo cells with a tiehi beside them.

From release 1.3 the revision cells come from the RTL, and REVISION reads
0x0130, so bits 4, 5 and 8 are tiehi cells. Global placement holds each
revision cell and its net as ``dont_touch``, because its tie repair gives
every load a tie cell of its own and had dropped all sixteen cells from the
layout. The spares stage places each pair in the free stretch of a row
nearest to the revision cell's global place and locks both cells, so no
later legalization parts them. Each spare tie drives a net of its own,
``spare_revision_k_net``. Every stage from repair on stops if a spare tie is
not against its revision cell.

To change bit k in a metal-only release, the bit's net is cut from the
revision cell's output pin and joined to the output pin of
``spare_revision_k``. The change takes a few um of Metal1, Via1 and Metal2,
and no base layer changes. A metal-only release 1.2.1 would read 0x0121, with
bit 0 moved to the tiehi beside it. The spare tie's output pin has no wire,
so the router may have run another net's Metal2 over it. The edit then also
moves that wire, still on metal only. The final report checks on the final
database that every pair is still side by side. From release 1.3 the
revision cell takes the spare tie's own net in the same edit, so both cells
keep one connection each (section 12.9).

12.6 Register read path
-----------------------

The register crossing is described in the Port and Register Interface,
section 8. The read data register (``access_rdata`` and ``access_err``)
loads in the READ state from the read mux, which gains the 0x11 entry. The
mux is selected by the access address, which sits in ``ring_clk``
flip-flops held still from before the request rises until the acknowledge
falls (a qualified crossing). The new entry adds logic in front of the read
data register and no register, so no cycle of the handshake changes.

Reads of 0x11 and 0x12 behave around a core reset as reads of every other
address do. While the ring side sees the core in reset, each access completes
with ERR = 1 and undefined data. Accesses that the node executes within 3
``ring_clk`` periods (60 ns) of the release of the internal core reset may
still complete with ERR = 1. After that, 0x11 reads 0x0120 with ERR = 0 and
0x12 answers ERR = 1 with data 0. REVISION comes from tie cells, not from a
register, so it holds its value from power-up and no reset changes it. A ring
reset alone loses a response in flight as for any address.

12.7 Estimates and goals
------------------------

The size of the ECO is estimated in the table below, with the goal on each
figure and the check that holds it. ``cells_added`` is counted as sign-off
counts it, as cells with at least one connection, with fill left out.

.. list-table::
   :header-rows: 1
   :widths: 17 47 11 11 14

   * - Figure
     - Derivation
     - Estimate
     - Goal
     - Held by
   * - ``cells_added``
     - 234 copied cells + 35 repair buffers (0.15 a copied cell, from the
       5,691 repair buffers of release 1.1 on its 39,680 synthesized logic
       cells, 0.143) + 16 revision cells + 38 islands x 20 connected cells
       (760), with a margin of 10%
     - 1,045
     - 1,150
     - sign-off goal
   * - ``nets_rerouted``
     - 741 nets that the stage routes again (the new nets of the copied
       logic, repair buffers, revision cells and island tie nets, and the
       start nets whose pin count changes), and half as many again for the
       neighbours that the router also routes again, with a margin of 20%
     - 1,110
     - 1,330
     - sign-off goal
   * - ``cells_moved``
     - Every start cell is locked
     - 0
     - 0
     - sign-off goal
   * - ``cells_resized``
     - Every start cell is held during repair
     - 0
     - 0
     - sign-off goal
   * - ``cells_removed``
     - The old cones, each listed by name in the exceptions of the frozen
       table. The table's one exception list also names the 38 spare
       flip-flops: the tree's cells, places and sinks are unchanged, but
       the clock tree comparison counts every added flip-flop, clocked or
       not
     - 194
     - 194
     - frozen table
   * - Cell area, spares included
     - 945,406 + 10,480 (spares) + 232 (revision cells and their spare
       ties) + 501 (copied cones less the removed ones) + about 290 (35
       repair buffers)
     - 956,900 um2
     - 1,000,000 um2
     - sign-off goal
   * - Cells of the function, without fill and spares
     - 49,559 - 194 + 234 + 35 + 16
     - 49,650
     - 50,000
     - ``make eco-cell-count``
   * - Power on the workload
     - 47.30 mW of release 1.1 (run R6). The spares and the revision cells
       are static and the copied logic switches only on register accesses,
       so the new cells add little more than their leakage, a few hundred
       pW a cell at the typical corner.
     - 47.30 mW
     - 47.40 mW
     - sign-off goal

The free tie cells (38 tiehi and 38 tielo) and the 16 revision spare ties
have no connection. Sign-off does not count them as added, but they are in
the layout and in the cell area. The island cells and the revision spare
ties are counted apart from the cells of the function.

12.8 Rebuilding each release
----------------------------

Each release is rebuilt as given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Release
     - Build
     - Sign-off configuration
   * - 1.1
     - ``make flow`` from ``rtl/``, ``tb/`` and the flow into
       ``build/mcdi``. Its final DEF, the start of the ECO, has the sha256
       3e10ffb052d5e7941ffe48c3c0f716271e557fe7096664438191aa61f43f8132.
     - ``signoff/mcdi.toml``
   * - 1.2
     - ``make eco-final`` into ``build/eco`` from ``build/mcdi/final.odb``.
       ``make eco-frozen`` writes the exceptions of the frozen table from the
       stage's lists, and ``make check-eco-frozen`` compares them.
     - ``signoff/mcdi_eco.toml``, whose frozen table starts from
       ``build/mcdi/final.def`` and keeps the ports, pins, pin order,
       outline, placement and clock tree
   * - 1.2.1
     - ``make metal-final`` into ``build/metal`` from ``build/eco/final.odb``
       (section 13.9)
     - ``signoff/mcdi_metal.toml``

12.9 Trial edit
---------------

A trial edit shows on the routed database of release 1.3 that a revision bit
can move in metal alone with no cell counted as added or removed. It is a
test, not a release, and its DEF and stream stay in ``build/trial``. ``make
trial-edit`` (``flow/trial_edit.tcl``, settings in ``flow/settings/trial.tcl``)
opens a scratch session from ``build/mcdi/final.def`` and moves bit 4, which
reads 1 from a tiehi, to ``spare_revision_4``, the tielo beside it. The
tiehi then drives ``spare_revision_4_net``, the spare's own net, so both cells
keep exactly one connection. Every other net is held as special wires, only
the nets whose pins changed are routed, on Metal2 and Metal3, and the held
wires are attached again unchanged, as the stage of section 13.5 does. The
stage stops if a cell is added, removed, moved or resized, if a cell's count
of connections changes, if a routed net has wire above Metal3, or if the
router or the antenna check finds a violation. ``make trial-edit-test`` runs
the stage on three bad edits (a bit that the register lacks, a spare tie
already on the bit's net, and a net with Metal3 wire routed on Metal2
alone), each of which must stop it with its message.

The edit of run R9 is given in the table below.

=====================================================  ==========================================
Item                                                   Run R9
=====================================================  ==========================================
``u_reg_file.g_revision[4].u_tie.g_high.u_cell`` L_HI  ``_25156_`` (bit 4) to
                                                       ``spare_revision_4_net``
``spare_revision_4`` L_LO                              ``spare_revision_4_net`` to ``_25156_``
``_25156_``                                            Metal2 1.76 um, Metal3 4.18 um, two Via1
                                                       and two Via2
``spare_revision_4_net``                               One pin, no wire
Nets held                                              51,066
Router and antenna violations                          0 and 0
Stage time                                             9 s with 4 threads
=====================================================  ==========================================

``make signoff-trial`` runs ``signoff/mcdi_trial.toml``, which includes the
block's limits and has a frozen table that starts from
``build/mcdi/final.def`` and keeps the ports, pins, pin order, outline,
placement, base layers and clock tree, and every layer from Via3 up. It runs
the frozen check, the placement and the bench (whose figures the limits'
goals on die area and field cycles need) and the goals, with
``--only frozen,placement,bench,goals``. The sign-off figures are given in
the table below.

==================  ======  ======
Figure              Goal    Run R9
==================  ======  ======
``cells_added``     0       0
``cells_removed``   0       0
``cells_moved``     0       0
``cells_resized``   0       0
``nets_rerouted``   none    1
==================  ======  ======

The frozen check passed all 15 items with 0 changes and the goals all 7, so
the run ended SIGNOFF PARTIAL. Timing, DRC, LVS, equivalence and the other
checks were not run on the trial, and no RTL patch reads REVISION as 0x0120,
so the bench passed on the unchanged RTL and says nothing of the edited bit.

13 Release 1.2.1 metal-only ECO
===============================

13.1 Change
-----------

Release 1.2.1 changes the reset value of CONTROL.ENABLE from 1 to 0 and makes
REVISION read 0x0121. It is made in metal and via layers only, on the routed
database of release 1.2, whose base layers are treated as made. Every cell,
fill included, keeps its master, place and orientation.

With ENABLE at 1 after reset, a field starts as soon as the four streams are
aligned, and WIDTH and LINES are sampled at that start with their reset
values, 720 and 240. A frame store that starts to stream a 625-line field,
or any geometry other than the reset one, before software's writes have
crossed the register ring has its first field framed with the wrong geometry.
The same happens after every core reset alone. With ENABLE at 0 after every
core reset, no field starts until software has written WIDTH, LINES and then
ENABLE = 1 (Port and Register Interface, section 6.6). Streams that arrive
meanwhile wait at their ports in HELD. A ring reset alone leaves ENABLE as it
is. Apart from that wait after each core reset, nothing in the register map,
the streams or the ring changes.

REVISION reads 0x0121, metal-only revision 1, by the edit of bit 0 that
section 12.5 describes.

13.2 Patches
------------

The RTL and testbench changes are two patches of their own, applied by make
to copies in ``build/metal/source`` after the patches of release 1.2, each at
fuzz 0. The patched design is described by ``designs/mcdi_metal.json``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Patch
     - Change
   * - ``eco/metal/rtl.patch``
     - ``reg_file``: ``enable`` resets to 0, and ``REVISION_VALUE`` is
       0x0121, so bit 0's ``revision_tie`` becomes a tiehi
   * - ``eco/metal/tb.patch``
     - Every run starts the block by the start-up sequence of the Interface,
       section 6.6, after every core reset, and checks CONTROL and SCRATCH at
       0 after it and that no field starts before ENABLE is written, with two
       beats taken at each held port. REVISION is read in the reset runs. A
       ring reset alone keeps ENABLE, WIDTH, LINES and the marker. Every
       register from 0x00 to 0x11 is read back at a value of its own. The
       through-bus run resets the core after steps 2, 3, 4 and 6 of the
       sequence and checks where software sees each reset, and it writes a
       96 x 288 geometry before ENABLE after its last core reset and checks
       that field against the model. The reset sweep cuts core and ring
       resets into the sequence's writes.

13.3 Edit
---------

In release 1.2 the register ``enable`` sits in the flip-flop
``u_reg_file.enable$_DFFE_PP1P_`` (sg13g2_sdfrbpq_1), which holds the
complement of ENABLE, because the kit's scan flip-flop has a reset and no
set. Its reset value 0 gives ENABLE = 1. No spare flip-flop has a set
either, so the reset value can only change by making the flip-flop hold
ENABLE itself. Its reset value 0 then gives ENABLE = 0. The cells around it
are given in the table below (release 1.2, with Q the flip-flop's output).

==================  ===============  ================================================
Cell                Type             Function in release 1.2
==================  ===============  ================================================
``_55870_``         sg13g2_a22oi_1   Next state, Y = ~((~W & ~Q) | (WDATA0 & W)),
                                     where W is the write strobe of CONTROL
``_33458_``         sg13g2_inv_1     ~Q, which is ENABLE, into ``_55870_`` A2
``_33453_``         sg13g2_nor2_1    ~(Q | FIELD_STATE1), ENABLE into the scheduler's
                                     start conditions
``eco_65``          sg13g2_inv_1     ~Q into ``eco_63`` A2, the read of CONTROL
==================  ===============  ================================================

With Q = ENABLE, the loads that took Q must take ~Q, and those that took ~Q
must take Q. The edit moves the pins given in the table below and takes one
inverter from spare island 7, 84 um away, to invert the next state, since
``_55870_`` gives the complement of its mux. Every other pin keeps its net.

.. list-table::
   :header-rows: 1
   :widths: 34 8 24 34

   * - Cell
     - Pin
     - Net cut
     - Net joined
   * - ``u_reg_file.enable$_DFFE_PP1P_``
     - D
     - ``_24796_`` (next state)
     - ``metal_enable_next`` (new)
   * - ``spare_07_inv_2_1``
     - A
     - ``spare_07_tielo_1_net``
     - ``_24796_``
   * - ``spare_07_inv_2_1``
     - Y
     - open
     - ``metal_enable_next``
   * - ``_55870_``
     - A2
     - ``_02384_`` (~Q)
     - ``_00022_`` (Q)
   * - ``eco_65``
     - A
     - ``_00022_`` (Q)
     - ``_02384_`` (~Q)
   * - ``_33453_``
     - A
     - ``_00022_`` (Q)
     - ``_02384_`` (~Q)
   * - ``u_reg_file.g_revision[0].u_tie.g_low.u_cell``
     - L_LO
     - REVISION bit 0
     - open
   * - ``spare_revision_0``
     - L_HI
     - open
     - REVISION bit 0

After the edit the flip-flop's D input is ~Y of ``_55870_``, which with A2
on Q is W ? WDATA0 : Q, the next ENABLE. ``_33458_`` gives ~ENABLE to
``_33453_``, whose output is ENABLE & ~FIELD_STATE1 as before, and to
``eco_65``, whose output is ENABLE as before, so ``eco_63`` keeps its net. The
flip-flop's Q still feeds the scan input of
``u_scheduler.field_cycles[0]$_DFFE_PP0P_``, so the chain keeps its order
and length.

The edit takes two cells from the spares, ``spare_07_inv_2_1`` and
``spare_revision_0``, and gives one to them, the tielo of bit 0, which is left
with no connection and counts as a free tie from this release on. The edit
is given by name in ``flow/settings/metal.tcl``, with each pin's net at the
start, and the stage stops if a pin is not on that net.

13.4 Wires and masks
--------------------

The nets whose pins change are routed again on Metal2 and Metal3, with every
other net held as it is (section 13.5). In release 1.2, ``_00022_`` reached
``eco_65`` and ``_33453_`` by a Metal4 wire of 71 um with three Via3. Both
loads move to ``_02384_``, so that wire passes whole to ``_02384_``, with the
Metal3, Via2, Metal2 and Via1 below it towards the two loads. ``_33458_``
joins it at its top Via3 on Metal3, a few um away, and the rest of
``_00022_`` is routed again. The pin of ``spare_revision_0`` lies under a
Metal2 wire of ``eco_net_4_Y`` (section 12.5 and design review finding 40),
which is routed again on Metal2 and Metal3 as well. The nets routed again are
given in the table below, with the wire of run R8.

=====================================================  ===============================
Net                                                    Reason
=====================================================  ===============================
``_00022_``                                            Pins changed
``_02384_``                                            Pins changed, takes the Metal4
                                                       wire of ``_00022_``
``_24796_``                                            Pins changed, to island 7
``metal_enable_next``                                  New, from island 7
``spare_07_tielo_1_net``                               Spare's input lifted
REVISION bit 0                                         Driver changed
``eco_net_4_Y``                                        Metal2 over the spare tie's pin
=====================================================  ===============================

The masks that change are Via1, Metal2, Via2 and Metal3. Every Via1 of the
edit lands inside a cell's Metal1 pin, so the drawn Metal1 does not change,
which ``make metal-masks`` shows by comparing every layer of the two streams
over the whole die. The DEF counts the Metal1 pad of each Via1 as a shape of
its own, so the frozen table cannot name Metal1 among the layers that it
keeps. Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2
stay as they are, which the frozen table holds, and so do the base layers.
Fewer masks cannot serve, because every pin is reached through Via1 from
Metal2, and the wires of the edit run both ways.

An antenna on an edited net is mended by a bridge to another layer on the
wire, never by a diode. No edited net needs one in run R8.

13.5 ECO stage
--------------

The stage (``make metal-edit`` and ``make metal-final``, script
``flow/eco_metal.tcl``) runs on release 1.2's final database as its own stage
builds it, after ``make check-eco-base`` has held that database's DEF and
netlist to the checksums of run R7. Its steps are given in the table below.

======  ==============================================================
Step    Action
======  ==============================================================
1       Records every cell's master, place, orientation and status,
        and the wire of each net named in ``metal_kept_wires``
2       Moves the pins of section 13.3 by name, lifting dont_touch
        for the edit alone
3       Lists the nets whose pins changed, and every net whose Metal2
        covers a pin that the edit joins. Stops if one of them has wire
        above Metal3 and is not the source of a kept wire.
4       Splits each kept wire at Via3: its upper part, and the groups
        below that reach only pins now on the receiving net, pass to
        that net. The via where a dropped group met it becomes a
        terminal on Metal3 for the route alone.
5       Destroys the wires of the listed nets and holds every other
        net as special wires, with its own wire detached
6       Routes the listed nets on Metal2 and Metal3, curing antennas
        by bridges only
7       Attaches the held wires again unchanged, adds the kept wire to
        its net and removes the terminals
8       Stops if a cell was added, removed, moved or resized, if the
        routed nets' wire above Metal3 differs from the start, or if the
        router or the antenna check finds a violation
9       Saves the database for the frozen flow's final stage, stream
        and pictures. No placement, legalization, repair, diode or fill
        step runs.
======  ==============================================================

Every step runs with 8 threads. ``make metal-edit-test`` runs the stage on
three bad edits (a pin that is not on its start net, a spare that does not
exist, and a pin moved off a net with Metal5 wire), and each must stop it
with its message.

13.6 Timing
-----------

The edit lengthens the flip-flop's D path by the round trip to island 7. The
estimate uses the wire values and the driver figures of section 12.4, scaled
from 150 um to the leg's length. The next-state gate drives 86 um of wire
and the spare's input, about 17 fF with the extraction's 12%, which adds
0.16 to 0.19 ns. The spare inverter drives 83 um and the D input, about 40
to 50 ps, and its own delay adds about 40 ps. The D path loses 0.24 to 0.28
ns, against a slack of 4.57 ns in release 1.2. ``_33458_``, an sg13g2_inv_1,
now drives the 71 um Metal4 wire to ``_33453_``, which loses about 60 ps.
The flip-flop's Q drives 71 um less wire, so its paths, the scan path to
``u_scheduler.field_cycles[0]$_DFFE_PP0P_`` among them, get faster and lose
hold slack.

``make metal-paths`` reports the worst path through the driver of every
routed net on each release's own extraction, in both modes, with setup at
the slow corner and hold at both corners. The functional mode of run R8 is
given in the table below. ``eco_net_4_Y`` reaches the register crossing,
whose paths have a maximum delay and no hold check, and the two tie nets
carry constants.

==========================  ============  ============  ============  ============
Net                         Setup 1.2     Setup 1.2.1   Hold 1.2      Hold 1.2.1
                                                        (fast)        (fast)
==========================  ============  ============  ============  ============
``_00022_`` (Q)             2.849 ns      2.785 ns      0.181 ns      0.154 ns
``_02384_`` (~Q)            7.361 ns      2.785 ns      0.285 ns      0.432 ns
``_24796_``                 4.566 ns      4.307 ns      0.285 ns      0.326 ns
``metal_enable_next``       (new)         4.307 ns      (new)         0.326 ns
``eco_net_4_Y``             4.660 ns      4.671 ns      no check      no check
==========================  ============  ============  ============  ============

In shift mode the hold slacks are the same and setup has 34 ns or more on
the nets of the flip-flop. The block's worst slacks do not move.

13.7 Scan, clock, simulation and equivalence
--------------------------------------------

No clock pin, scan enable or scan chain connection changes. The flip-flop
stays in its chain between the same neighbours, and each chain keeps its
length of release 1.1. The bit that the chain shifts through the flip-flop is
now ENABLE instead of its complement, which the scan shift simulation does
not see, since it shifts patterns without reading their meaning. The clock
tree is unchanged, and the spare inverter is combinational.

In the four-state simulation the flip-flop is 0 after reset, so ENABLE is 0
and known. The spare inverter's input comes from ``_55870_``, which with W at
0 after reset gives ~Q whatever the unreset write data holds, so D is known
too.

Equivalence compares the edited netlist with the patched RTL synthesized by
the frozen script, and with the patched RTL itself. Synthesis of the patched
RTL keeps ENABLE itself in the register ``u_reg_file.enable$_DFFE_PP0P_``,
and the edited netlist holds the same value in
``u_reg_file.enable$_DFFE_PP1P_``. Both stand for the RTL register
``u_reg_file.enable``, which sign-off pairs. REVISION bit 0 is a tiehi in the
synthesized netlist and the spare tiehi in the edited one, and both are
constant 1.

13.8 Estimates and goals
------------------------

The size of the edit and the goals of ``signoff/mcdi_metal.toml`` are given
in the table below.

.. list-table::
   :header-rows: 1
   :widths: 20 48 12 10 10

   * - Figure
     - Derivation
     - Estimate
     - Goal
     - Run R8
   * - ``cells_added``, ``cells_removed``
     - No cell is added or removed
     - 0
     - 0
     - 1, 1
   * - ``cells_moved``, ``cells_resized``
     - No cell is moved or resized
     - 0
     - 0
     - 0, 0
   * - ``nets_rerouted``
     - 6 nets whose pins change and 1 net over the spare tie's pin, with a
       margin of 2 for further nets over a joined pin
     - 7
     - 9
     - 7
   * - Cell area
     - Unchanged from release 1.2
     - 956,706 um2
     - 1,000,000 um2
     - 956,706 um2
   * - Power on the workload
     - Release 1.2's 47.31 mW. The spare inverter switches with the write
       strobe of CONTROL only.
     - 47.31 mW
     - 47.40 mW
     - 47.29 mW

Sign-off counts a cell by its connections, so the spare tie of bit 0, which
had none in release 1.2, counts as added, and the tielo that it replaces,
which has none now, counts as removed. Both stand where they stood, which
the frozen table's placement and base_layers items show with 0 changes, and
the stage compares every cell with the start. The two goals therefore stay
at 0 and open, with a reason of the tool's (``signoff/pending``). The cells
of the function are 49,628, with the spare inverter and the spare tie in and
the freed tielo out, and the spares 851 (``make metal-cell-count``).

13.9 Rebuilding each release
----------------------------

From release 1.3 on, the head builds release 1.3 alone, and each earlier
release is rebuilt from its own commit (5b3b94a for 1.1, d3b7194 for 1.2,
3ce80d6 for 1.2.1), where the targets below are found. Run R8 last rebuilt
all three. Release 1.1 is built by ``make flow`` in ``build/mcdi`` and held to run R6 by
``make check-base``. Release 1.2 is built by ``make eco-final`` in
``build/eco`` and held to run R7 by ``make check-eco-base``, with the sha256
a49ffad9a1b19232ccff20ac4bc941abd4fcac7f465ae6d82dffcb7d4f9c691d of its final
DEF. Release 1.2.1 is built by ``make metal-final`` in ``build/metal`` from
``build/eco/final.odb``, and signed off by ``signoff/mcdi_metal.toml``, whose
frozen table starts from ``build/eco/final.def``.

14 Release 1.3 power recovery
=============================

14.1 Change
-----------

Release 1.3 is a new full-layer implementation of the function of release
1.2.1. It keeps the outline, every pin, the port budgets and the register
map, and reads REVISION 0x0130 (section 12.5). Its goal is at most 40.0 mW on
the workload, 15% below the 47.29 mW of release 1.2.1 (run R8), with every
other target as before. The clock stays at 115 MHz. The workload, its
window (the whole run), the corner (typical, 1.20 V and 25 C) and the source
of the activity (sign-off's simulation of the final netlist on the
``test=workload`` run) stay as in release 1.2.1.

The RTL of release 1.3 starts from the sources of release 1.2.1, with both
ECO patches applied. Only registers that load in a cycle where the value is
either unchanged or unused get an enable or a clock gate, so every port
shows the same value in every cycle as in release 1.2.1, except the data of
a REVISION read.

14.2 Power of release 1.2.1
---------------------------

The power of release 1.2.1 by group is given in the table below (run R8,
``runs/r8_power.txt``, written by ``make power-report``). A register is
free-running when its clock pin toggles at the full clock rate.

==========================  =======  ========
Group                       Cells    mW
==========================  =======  ========
Clock tree                  2,347    11.536
Registers, free-running     2,112    11.360
Registers, gated            6,418    6.237
Logic, fill included        169,276  6.494
SRAMs                       8        11.668
Total                       180,199  47.294
==========================  =======  ========

The logic row counts every instance of the layout that sign-off's power
lists, 129,712 fill cells among them, so the total is not the block's cell
count (49,628 cells of the function and 851 spares in release 1.2.1).

The units that carry most of it are given in the table below, in mW.

===============  ==========  ========  =========  =====  =====
Unit             Clock tree  Reg free  Reg gated  Logic  Total
===============  ==========  ========  =========  =====  =====
vector_assigner  0.958       4.143     1.040      0.858  6.998
fft_engine       0.130       0         3.534      1.507  5.172
xbus_stages      0           2.864     0          0      2.864
SRAM wrappers    0.127       2.297     0.200      0.059  2.683
vt_filter        0.131       0.897     0.174      0.104  1.306
normalizer       0           0         0.993      0.306  1.299
===============  ==========  ========  =========  =====  =====

Three facts set the plan. First, synthesis splits each register enable into
clock gates of at most eight registers, the kit's fanout limit, so release
1.2.1 has 822 gates for 178 enables. Every gate hangs on the free-running
tree, and its clock pin costs about 2 uW plus about 2.8 uW of the tree above
it, even when its enable is low, which it is in 739 of them for more than
90% of the cycles. Second, 1,136 registers sit behind the interpolation gate,
which is open for 99.9% of the workload, and 976 more on the clock itself.
A free-running register costs about 3.9 uW for its clock pin alone. Third,
the two spectrum SRAMs take 11.2 of the 11.7 mW of the SRAMs with one read
and one write in almost every cycle of a transform, which the function
fixes.

14.3 Recoveries
---------------

The recoveries are ranked by their estimate in the table below. The
estimates are taken from the figures of run R8. The cost in slack is the
worst change seen on the flow's own timing of the routed block.

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 22 24

   * - #
     - Recovery
     - Estimate
     - Cost in cells
     - Cost in slack
   * - 1
     - One inferred gate for each enable and clock. The floorplan merges the
       gates that synthesis infers with one enable into the first of them,
       and the tree builder puts a gated subtree behind it. 644 gates and
       their share of the free-running tree go.
     - 2.8 mW
     - 644 gates fewer, about 400 subtree buffers more
     - flow setup +0.46 to +0.71 ns, slow corner, func
   * - 2
     - SRAM read registers clocked only in the cycle after a read, through a
       gate of their own in each wrapper (488 registers)
     - 1.7 mW
     - 8 registers and 8 gates
     - read path gains the gate's delay at the capture end; paths from the
       read register lose it
   * - 3
     - Enables on the match lanes, the winner tree, the filter stages and
       the geometry registers (495 registers)
     - 1.2 mW
     - about 100 cells
     - enables come from stage valids
   * - 4
     - Clock gates for the normalizer and the peak tracker, behind the
       correlation gate. Their enables are registers of the FFT engine,
       set a cycle ahead from the engine's own issue and tracking terms
     - 0.9 mW
     - 4 registers, 2 gates
     - none expected, the enables are registers
   * - 5
     - Enables on the butterfly's two stages (248 registers)
     - 0.2 mW
     - a few cells
     - none expected
   * - 6
     - SRAM chip enable only on an access
     - 0 mW
     - none
     - none

Recovery 6 brings nothing. The SRAM's Liberty model gives no internal power
in a cycle with the chip enable high and neither read nor write enabled,
and the wrappers already raise the chip enable only on an access. Operand
isolation of the normalizer's products comes with recovery 4, since the
unit's registers hold their values while its gate is shut. The clock tree's
buffers and clustering change with recovery 1: the free-running tree
drives 176 gates in place of 820.

Recovery 2 is bounded by the clock pins of the 488 read registers (1.90
mW) less its own 8 gates and registers (0.07 mW). Each spectrum SRAM is read
in about a quarter of the workload's cycles and the line SRAMs in under a
tenth, so about 1.7 mW is expected, with about 0.3 mW of the tree more. The
estimates add up to 6.8 mW. From the 46.62 mW that the folded RTL of release
1.2.1 measures in the new flow without spare islands, that gives about 39.8
mW, a margin of 0.2 mW. The spare islands are static and add leakage only.
The builds of run record P5 measure each step.

14.4 Gating rules
-----------------

Every clock gate of release 1.3 follows these rules.

* An explicit gate takes its enable from a register, set one cycle ahead by
  the unit upstream, so that the gate is open at the edge that takes the
  first sample (the FFT engine sets the normalizer's enable on its issue
  and the tracker's on the next state of ``pt_start`` or ``pt_valid``).
  Inferred gates take the enable that synthesis finds. Sign-off's
  clock-gating setup check covers both, with the subtree behind a merged
  gate in its latency.
* Inferred gates merge only with gates of the same enable, the same clock
  and the same test enable, so no register moves behind another gate's
  clock.
* Its enable is high while the core reset is asserted, so that a register
  behind it sees clock edges while its clear is asserted. A two-state
  simulator needs them to apply a reset that is already low at time zero.
  The enable registers (``read_done``, ``norm_clock_en``,
  ``tracker_clock_en``) are set asynchronously by the core reset.
* Its test enable is ``test_mode``, so every gate is open in scan shift and
  capture.
* The through-bus stages are never gated, and keep exactly two cycles from
  pin to pin. Neither are the synchronizers and the request and acknowledge
  registers of the register crossing.
* The tracker's update stays within one cycle with no exception. Its entries
  were behind inferred gates in release 1.2.1 already, and its unit gate
  is open in every cycle of the last inverse pass. The loop runs from the
  spectrum read register, whose gate now delays its launch, to the entries,
  whose gates delay their capture, and ``make tracker-loop`` reports its
  slack at the slow corner.
* No logic is placed between an SRAM output and its read register. The read
  register's gate sits in its clock path.
* The four-state check runs on the final netlist with the kit's cell models,
  where an unknown enable would give an unknown clock (``make four-state-netlist``,
  beside ``make four-state`` on the RTL). There ``scan_out`` carries the last
  register of each chain, which holds data in functional mode, so it is
  left out.
* The chains keep their clocks. Release 1.3 adds 13 ``clk`` registers (the
  eight ``read_done`` registers, the normalizer's linger count and the two
  unit enables), so chains 0 to 6 hold 1,207 to 1,209 registers each, 8,457
  in all, against 1,206 to 1,207 and 8,444 in release 1.2.1, and chain 7
  keeps its 86.

14.5 Registers whose next state changes
---------------------------------------

The registers whose next-state function differs from release 1.2.1 are
given in the table below, with the reason that no output changes. The
equivalence check of the two RTL versions (``make equiv-release``) lists
them and fails on any other.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Registers
     - Enable
     - Reason no output changes
   * - ``rdata`` of every SRAM wrapper
     - ``read_done``, a register of ``cs & ~we``, 1 in reset
     - The macro's output changes only on a read, so the register would
       reload its own value
   * - ``u_lane.held``, ``held_scored``, ``held_index``, ``held_payload``
     - ``scoring``
     - Unused until the next load, since ``key`` and ``payload`` load only
       one cycle after scoring
   * - ``u_lane.key``, ``u_lane.payload``
     - ``flag_valid[0]``
     - Unused until the next load, since the tree reads them only with
       ``tree_valid[0]``
   * - ``tree[k+1]`` of the winner tree
     - ``tree_valid[k]``
     - Unused until the next load
   * - Filter stages 0, 1 and 2 (``stage_*``, ``*_current``, ``*_moved``)
     - ``issue``, ``stage_valid[0]``, ``stage_valid[1]``
     - Unused until the next load, since each stage is read only with its
       own valid
   * - Geometry copies of the filter and the assigner (``lines_last``,
       ``cols_last``, ``pixel_last`` and others)
     - ``first_beat || !running``, ``setup_state == SETUP_IDLE``
     - They reload their own value, since the field settings change only at
       a field start or in reset
   * - Every register of ``u_normalizer``
     - Unit gate, ``norm_clock_en``
     - Held while no sample is in the pipeline, which has then settled
   * - Every register of ``u_peak_tracker``
     - Unit gate, ``tracker_clock_en``
     - They load only with ``pt_start`` or ``pt_valid``, which the enable
       covers
   * - Butterfly stages (``half_*``, ``difference_*``, ``twiddle_*``,
       ``product_*``, ``low_*``)
     - ``butterfly_valid``, ``stage_valid[0]``
     - Unused until the next load

After a core reset shorter than six correlation clock edges, the
normalizer's data stages may stop before they settle. The FFT engine reads
its result only with ``nr_valid``, which is then low, so that value is
unused. The field settings that the filter and the assigner copy change only
at a field start, since the register file's WIDTH and LINES are sampled
there (Interface 4.2), so a ring write in mid-field reaches neither copy in
either release.

The equivalence check compares next-state functions, so it shows which
registers changed but not that the ports did not. A lockstep run
(``make release-lockstep``) therefore simulates the RTL of release 1.2.1,
with its REVISION set to 0x0130, beside that of release 1.3 through every
testbench run and compares every output in every cycle after both resets.

14.6 Spares and revision cells
------------------------------

The base flow places the spare islands of section 12.4 and the revision
pairs of section 12.5 itself, with every pin connected. Section 12.9 gives
the stage and the trial edit.

14.7 Judging a change
---------------------

Sign-off's power is the figure that counts. It needs extracted wires, so
it refuses a database before routing (the extraction finds no routed net on
the clock-tree stage). Each change is therefore judged on the routed
database of its build, which the router adds in under a minute, with the
power by unit and group of ``make power-report`` beside the total. Timing
and the clock tree are read at the clock-tree stage and again after
routing.

15 Release 1.4 speed grade
==========================

15.1 Change
-----------

Release 1.4 is the 130 MHz speed grade of release 1.3. The core clock is
7.692 ns at the slow corner, with 5% OCV and 0.26 ns setup uncertainty, and
hold is met at the fast corner with 0.05 ns. The function, the outline,
every pin, the port budgets in ns, the register map and the 50 MHz ring clock
are those of release 1.3, so the block fits a 115 MHz or a 130 MHz socket.
REVISION reads 0x0140 (section 12.5). The crossings and the reset inputs keep
a bound of one core period, now 7.692 ns. Scan shift stays at 25 MHz. The
power goal is 45.0 mW on the workload at 130 MHz, 0.5% under the 40.0 mW
of release 1.3 scaled to 130 MHz (45.22 mW).

The budgets of section 10 at 7.692 ns are given in the table below, with
the same allowances for setup and clock-to-output.

=====================================  ===========  ===========
Budget                                 115 MHz      130 MHz
=====================================  ===========  ===========
Tracker loop, logic                    7.8 ns       6.83 ns
Tile and line streams, input           4.2 ns       3.23 ns
Tile and line streams, output          4.5 ns       3.53 ns
Output stream, input                   4.6 ns       3.63 ns
Output stream, output                  4.9 ns       3.93 ns
Through-bus, west pin to first stage   3.8 ns       2.83 ns
Through-bus, first to second stage     8.1 ns       7.13 ns
Through-bus, second stage to east pin  4.1 ns       3.13 ns
=====================================  ===========  ===========

The RTL of release 1.4 is that of release 1.3 with the REVISION constant
changed. No pipeline stage is added, so every field takes the cycles of
release 1.3 (section 11.1). The flow is that of release 1.3, synthesized for
the new period, with the same settings (section 15.4).

15.2 SRAM read
--------------

The 512-word SRAM gives its data 6.31 to 6.73 ns after A_CLK at the slow
corner, over the input slews and output loads of its Liberty table, and 2.32
to 2.48 ns at the fast corner. With the late derate of 1.05 that is 6.62 to
7.06 ns. The read register (a scan flip-flop) needs about 0.35 ns of setup,
and the uncertainty takes 0.26 ns, so 7.08 ns of the 7.692 ns period are
left for the access. An SRAM clocked together with its read registers would
keep 0.02 to 0.46 ns for the wire, the skew and the OCV of the two clock
branches, which at 2.5 ns of insertion delay can take 0.25 ns. The SRAM
read alone therefore fails at 130 MHz, as the Specification's statement
that the SRAMs set the clock implies.

Since release 1.1 each SRAM clock pin is driven from the root of the tree
(section 9), ahead of its read registers. The table below gives that lead at
the clock-tree stage of run B2: the earliest read register's clock arrival
less the SRAM's, which the read's setup gains, and the latest read register's
less the SRAM's, which its hold loses.

==============================  ===========  ===========  ===========
SRAMs                           Setup, slow  Hold, slow   Hold, fast
==============================  ===========  ===========  ===========
``spec_ram0``, ``spec_ram1``    1.91 ns      1.93 ns      0.86 ns
``line_prev_y``, ``_c``         1.84 ns      1.86 ns      0.81 ns
``line_cur_y``, ``_c``          1.68 ns      1.69 ns      0.65 ns
``line_next_y``, ``_c``         1.59 ns      1.62 ns      0.60 ns
==============================  ===========  ===========  ===========

The lead moves 1.6 to 1.9 ns of the period from the SRAM inputs to the read,
so the read keeps about 1.6 ns (+1.651 ns at global route in run B1). Hold
at a read register is the fast access less the lead, the hold uncertainty
and the register's hold time, at least 2.32 x 0.95 - 0.86 - 0.05 - 0.04 =
1.25 ns (+1.356 ns in sign-off's timing of run B2). The SRAM inputs lose the
lead. They are launched by registers at the tree's full insertion delay and
must meet the SRAM's setup at its early clock, which left +0.884 ns at
global route in run B1 (``line_cur_c``, ``A_MEN``). Their hold at the fast
corner gains the fast lead, and was +0.336 ns at least in run B2. With the
lead in place the SRAM read does not set the clock at 130 MHz.

15.3 Baseline
-------------

Run B1 took the RTL, floorplan and flow of release 1.3 with the new clock
through placement, the clock tree and global route. Synthesis then maps for
7.692 ns, which is most of the change. No path group fails at any stage. The
table below gives the named groups (runs/b1_groups.rst has every group, with
its worst endpoint).

=====================================  =========  =========  ============
Group (setup, slow corner)             Placement  Tree       Global route
=====================================  =========  =========  ============
Every path (normalizer)                +0.265     +0.274     +0.305
Tracker loop                           +0.609     +0.492     +0.505
SRAM read to read register             +0.328     +1.640     +1.651
Into an SRAM                           +1.064     +0.533     +0.884
Ports to clock-gate enables            +1.855     +0.853     +1.016
Crossing ``ring_clk`` to ``clk``       +2.081     +1.618     +1.965
Reset pins to their synchronizers      +3.108     +0.590     +0.580
Asynchronous clears (recovery)         +1.376     +1.171     +1.420
Through-bus, west pins to first stage  +2.507     +1.747     +1.587
=====================================  =========  =========  ============

The placement column has ideal clocks, so the SRAM lead of section 15.2 is
not yet there. Sign-off's timing on the routed B1 layout gave +0.315 ns of
setup and +0.065 ns of hold in functional mode.

15.4 Changes by group
---------------------

No group needs a change of logic, so none is made. The table below gives for
each path that the release review named the margin at global route in run
B1, the lever that would be taken first if routing lost it, and what that
lever would cost. The levers are ranked by the ns they can give.

.. list-table::
   :header-rows: 1
   :widths: 20 10 40 30

   * - Path
     - Margin
     - First lever if it fails
     - Cost
   * - Normalizer arithmetic
     - +0.305
     - Retime the CORDIC iterations within the six stages of the normalizer
     - Cells only, latency kept
   * - Tracker loop
     - +0.505
     - Place sample B for each outcome of sample A (discarded, or taken at
       entry 0, 1 or 2) beside A, and select by A's result
     - Cells only, one cycle kept
   * - Reset pins to their synchronizers
     - +0.580
     - Place the capture flip-flops and the input buffers at the pins
     - None
   * - Into an SRAM
     - +0.884
     - A smaller lead at ``line_cur_y`` and ``line_cur_c``
     - Read setup, and hold at the SRAM inputs at the fast corner
   * - Ports to gate enables
     - +1.016
     - Drive each port's gate from a short branch at the pins
     - None
   * - SRAM read
     - +1.651
     - None needed (lead of section 15.2)
     - None

The compare of the tracker loop already runs the two samples against the
three entries in parallel (section 5.5), and the tracker already lies in the
channel of the spectrum SRAMs (section 7.2), so its remaining serial part is
the placement of sample A and then of sample B. The tracker loop may not
take a register (Specification, Known risks). A seventh normalizer stage is
held back as a last resort. It would add one cycle to every tile, 96 cycles
to a 525-line field, and move every output beat and peak update against
release 1.3, which would then be compared as streams rather than in lockstep
(section 14.5).

The reset pins' bound counts from the mean clock arrival at the registers on
the launch side and from no clock on the capture side, so its margin falls
with every ps of insertion delay (+3.108 ns at placement, +0.580 ns once the
tree is built, +0.563 ns in sign-off's timing of run B2, where it is the
worst setup path of functional mode).

The tree's settings stay as they were. In run B1 the slew aim of 0.18 ns at
the slow corner left six register clock pins at 0.151 ns at the typical
corner, above the bound of 0.15 ns. An aim of 0.16 ns (run B2) read 0.104 ns
at most, but made the tree two levels deeper, 0.18 ns later and with 640
more hold cells, and took the same 0.18 ns from the reset pins' bound. With
the aim of 0.18 ns on the netlist of release 1.4 (run B3) the worst clock
pin reads 0.118 ns, and the flow's own check stops any build that exceeds
0.15 ns.

15.5 Ports, crossings and resets
--------------------------------

The frame-store valid inputs and ``out_ready`` drive clock-gate enables of
their port registers directly. Their budget is the Specification's 3.9 ns
(3.5 ns for ``out_ready``) of input delay from the mean clock arrival, so
after the uncertainty and the gate's clock, which arrives about 1.0 ns ahead
of the mean, about 2.53 ns (2.93 ns) of the period are left to the gate's
enable setup. The table below gives the margin of these paths from
sign-off's timing of run B2, the worst gate of each port.

=====================  =============  ============
Input                  Setup, slow    Hold, fast
=====================  =============  ============
``tile_valid``         +1.286 ns      +0.216 ns
``line_prev_valid``    +1.428 ns      +0.255 ns
``line_cur_valid``     +1.352 ns      +0.321 ns
``line_next_valid``    +1.720 ns      +0.310 ns
``out_ready``          +1.726 ns      +0.358 ns
=====================  =============  ============

The paths are kept as they are, because a register on the enable would take
the transfer one cycle later and change the ports' timing against release
1.3. The chip's input delay would have to grow by 1.28 ns beyond the
Specification's budget before the gating of the port registers failed.

The through-bus keeps exactly two cycles, with 4.3 ns at each end. Its west
segment had +1.587 ns at global route in run B1 and its east segment
+1.922 ns.

The ring clock stays at 20 ns, so the ratio of the two clocks goes from 2.30
to 2.60. Every crossing passes a two-flop synchronizer or the register
handshake, whose cycle counts do not depend on the ratio. The steps of each
reset's minimum length (Interface 6.4) are counted in periods of each clock,
and at 7.692 ns they add up to 126.2 ns for ``rst_n`` and 150.8 ns for
``ring_rst_n``, so the minimum of 160 ns holds at both speed grades. The
testbench runs at both core clocks (section 15.9).

15.6 Clock gates open for most of the workload
----------------------------------------------

Two gates of release 1.3 are open in 99.9% of the workload's cycles (run
R10): the vector assigner's window gate (609 flip-flops) and the
scheduler's field counter (32). Both close only between fields. The workload runs one field
after another, so it does not show the saving. In a 525-line field period at
130 MHz (2.17 M cycles at 59.94 fields a second) the block works for about
1.34 M cycles, so the gates are closed for about 38% of the time. They stay,
because each costs one cell and the tree balances its insertion delay like
that of any other gate.

15.7 Power and IR drop
----------------------

Dynamic power scales with the clock, and the SRAMs' power with their
accesses per second, so release 1.3's 37.26 mW (run R10) gives about
42.1 mW at 130 MHz for the same netlist, under the goal of 45.0 mW. The static
drop scales the same way, from 0.058% to about 0.07%, within the 3% of the
Specification. Both are typical-corner estimates, as in release 1.3, and
sign-off's figures for release 1.4 replace them.

15.8 Rebuilding each release
----------------------------

Each release is rebuilt from its own commit (section 13.9). The sign-off
limits file is a copy that is committed with each release, and sign-off's
lock check compares it with the project's locked limits of the day, which
now give the 130 MHz clock. A rebuild of release 1.3 or earlier therefore
fails the lock check alone. Every other check reads the limits committed with
that release (8.695 ns), so the earlier release's own figures come back from
``make signoff-record`` or ``signoff run`` with every check but the lock
named in ``--only``.

15.9 Verification
-----------------

The locked testbench runs with the first clock of the design description,
now 7.692 ns, in sign-off and in CI. ``make lanes`` runs every bench run at 2,
4 and 8 lanes at 7.692 ns, and ``make lanes LANES_PERIOD=8.695`` at the
clock of release 1.3. The register comparison and the lockstep run of
section 14.5 now take release 1.3 as the reference.

The testbench's ``ring_sweep`` run cannot finish at 7.692 ns. Its watchdog
of 1.5 ms is scaled by the core period to 1,326,970 ns, but the run's reset
sweep steps each reset by 0.9 core periods across a register transfer that
the 20 ns ring clock paces, so it makes 336 trials at 7.692 ns against 300
at 8.695 ns and needs 1,561,686 ns. The run is listed as a miss at 7.692 ns
(``tests/bench_misses.tsv``): ``make lanes`` and the lockstep run accept it
only when it fails with that watchdog message and report it as a miss, and
the lockstep compares every output up to the watchdog. Sign-off's bench,
coverage, mutants and gatesim checks stop on it and stand in the pending
list. Release 1.4.1 sets each run's watchdog from the clocks that pace it
(section 16.2), and the run passes at both clocks.

16 Release 1.4.1
================

16.1 Change
-----------

Release 1.4.1 signs off the layout of release 1.4. The final DEF and
netlist are byte for byte those of run R11, and the GDS differs from it only
in the write times that its library and structure records hold
(``make check-layout``, in ``make checks``). REVISION reads 0x0140, as in
release 1.4. Two things change. The testbench sets each run's watchdog from
the clocks that pace the run (section 16.2), and the planned cell count of
the 130 MHz grade is corrected from the measured growth (section 16.3). No
check, stimulus, expected value, run, seed or default of the testbench
changes.

16.2 Watchdogs
--------------

Every run of the testbench ends at its watchdog if it has not finished. Up
to release 1.4 each watchdog was a fixed time at 8.695 ns, scaled by the core
period. That holds for a run that only the core clock paces, but the ring
sweep steps each reset by 0.9 core periods across a register transfer of the
20 ns ring clock. Its trial count grows as the core period shrinks, and each
trial takes ring-clock time, so at 7.692 ns it needed 1,561,686 ns against a
scaled watchdog of 1,326,970 ns.

A run's length is therefore taken as N core cycles at the bench clock T plus
a time R that the core clock does not pace (ring-clock transfers and the
bench's own delays), and its watchdog is 1.10 (N T + R). For the ring
sweep, R holds a fixed part and the trials, each of 3,770 ns, whose count
at the bench clock is 6 (floor(380 / 0.9 T) + 2). The 380 ns are the
transfer of 220 ns plus the 160 ns by which the sweep runs past it, and each
of the six sweeps adds a trial without reset that measures the transfer.

N and R come from run W1, which ran every bench run at LANES 2, 4 and 8 at
7.0, 7.692, 8.695 and 10.0 ns, with the watchdogs set far out. LANES 2 gives
the longest run in every case. The line N T + R through the 7.692 and
8.695 ns lengths meets the 7.0 and 10.0 ns lengths within 0.12% for every
run but the ring sweep, whose trial model meets its five lengths (6.5 ns
added) within 0.30%. N is rounded up to 100 cycles and R to 1,000 ns. The
margin of 10% covers the LANES values between those run (3, 5, 6 and 7),
the start states of the netlist runs and the error of the sweep model, and
a run that hangs still ends within 1.1 times its length.

The table below gives each run's coefficients, its longest length over
LANES 2, 4 and 8 and its watchdog at both clocks, with the margin, from
``make lanes`` with the released testbench (run W1). The stalls runs have a
watchdog for each seed, and another seed takes the larger of each
coefficient. The motion run is also given the luma-load fields
(``make lanes-luma-load``), which load the luma reads most and make it a
third longer at LANES 2, so its watchdog is set by them.

.. list-table::
   :header-rows: 1
   :widths: 22 11 11 14 14 6 14 14 6

   * - Run
     - N, cycles
     - R, ns
     - Length at 7.692 ns
     - Watchdog
     - Margin
     - Length at 8.695 ns
     - Watchdog
     - Margin
   * - ``workload``
     - 1,337,600
     - 8,000
     - 10,295,806
     - 11,326,501
     - 10.0%
     - 11,637,326
     - 12,802,275
     - 10.0%
   * - ``stalls``, seed 1
     - 66,200
     - 12,000
     - 520,146
     - 573,331
     - 10.2%
     - 586,526
     - 646,370
     - 10.2%
   * - ``stalls``, seed 2
     - 80,600
     - 7,000
     - 625,951
     - 689,673
     - 10.2%
     - 706,731
     - 778,599
     - 10.2%
   * - ``parity``
     - 539,600
     - 145,000
     - 4,294,598
     - 4,725,164
     - 10.0%
     - 4,835,751
     - 5,320,504
     - 10.0%
   * - ``motion``
     - 331,700
     - 8,000
     - 1,921,586
     - 2,815,380
     - 46.5%
     - 2,171,146
     - 3,181,345
     - 46.5%
   * - ``motion``, luma-load fields
     - 331,700
     - 8,000
     - 2,558,286
     - 2,815,380
     - 10.0%
     - 2,890,886
     - 3,181,345
     - 10.0%
   * - ``reset_core``
     - 71,600
     - 16,000
     - 566,106
     - 623,422
     - 10.1%
     - 637,886
     - 702,418
     - 10.1%
   * - ``reset_ring``
     - 41,500
     - 8,000
     - 325,946
     - 359,940
     - 10.4%
     - 367,506
     - 405,727
     - 10.4%
   * - ``reset_both``
     - 41,500
     - 11,000
     - 329,346
     - 363,240
     - 10.3%
     - 370,926
     - 409,027
     - 10.3%
   * - ``ring_sweep``
     - 0
     - 295,000 + trials
     - 1,561,686
     - 1,717,892
     - 10.0%
     - 1,423,086
     - 1,568,600
     - 10.2%
   * - ``framing``
     - 607,300
     - 10,000
     - 4,681,246
     - 5,149,487
     - 10.0%
     - 5,290,366
     - 5,819,521
     - 10.0%
   * - ``content``
     - 282,400
     - 8,000
     - 2,179,006
     - 2,398,243
     - 10.1%
     - 2,462,206
     - 2,709,815
     - 10.1%
   * - ``xbus``
     - 396,700
     - 97,000
     - 3,147,409
     - 3,463,258
     - 10.0%
     - 3,545,199
     - 3,900,937
     - 10.0%

The ring sweep makes 336 trials at 7.692 ns and 300 at 8.695 ns. Each run
prints its watchdog in its first line, and ``make lanes`` gives every run's
length against it. ``make watchdog-test`` runs the ``reset_ring`` run at
7.692 ns on a copy of the design whose ring node never receives the register
file's acknowledge, with errors not counted to a stop, and passes only when
the run ends on its watchdog at the bound that it printed (359,940 ns). With
the design unchanged the same run passes, and the test fails.

16.3 Planned size
-----------------

Release 1.1 planned the block at 50,000 cells without fill and spares, and
release 1.3 met it with 48,582 at 115 MHz (run R10). Synthesis and repair
for 7.692 ns and the deeper clock tree of the 130 MHz grade add 2,353 cells
(run R11), which the table below gives by class. The planned size of the
130 MHz grade is therefore 51,000 cells, which ``make cell-count`` holds.
The 115 MHz figure of 50,000 stands for a build at 8.695 ns. Nothing is
padded or cut to meet either.

=====================================  ===========  ===========  =========
Class                                  115 MHz      130 MHz      Growth
=====================================  ===========  ===========  =========
Units of the RTL (normalizer +733)     38,523       39,454       +931
Timing and design repair buffers       5,351        6,090        +739
Hold delay cells                       1,092        1,605        +513
Clock tree buffers                     1,810        1,998        +188
Tie cells, port buffers, diodes        1,806        1,788        -18
Total                                  48,582       50,935       +2,353
Planned size                           50,000       51,000
=====================================  ===========  ===========  =========

16.4 Clock tree depth
---------------------

The tree of release 1.4 reaches 16 cells from the ``clk`` pin to the
deepest register, against 12 in release 1.3, with the same slew aim of
0.18 ns, skew bound and sink clustering. It has 188 more buffers, the hold
repair adds 513 more delay cells, and the mean clock arrival is 0.27 ns
later. Sinks, leaf buffers (1,330 and 1,333), the 198 clock gates and the
registers behind each gate are the same in both (``make tree-depth`` on
runs R10 and R11).

The added levels are on the root side of the clock gates. The table below
gives the mean number of cells from the pin to a register, split at the
first clock gate on its path, the gate counted below it.

=================  ======  ==============  ==============  ==============  ==============
Registers          Count   Above, R10      Above, R11      Below, R10      Below, R11
=================  ======  ==============  ==============  ==============  ==============
Behind two gates   6,033   2.15            4.00            8.49            9.00
Behind one gate    1,936   4.91            8.74            5.13            5.38
Not gated          410     9.92            13.74           0               0
=================  ======  ==============  ==============  ==============  ==============

Static timing of the two routed layouts puts 0.288 ns of the later arrival
above the first gate and -0.008 ns below it. The tree builder moves each
clock gate towards its registers before it builds. In run R10 it left 5 of
the 198 gates more than 150 um from the centre of their registers, in run
R11 it left 58 (for example the ``line_cur_c`` read gate, 372 um away). The
trunk then reaches those gates through chains of buffers, and the builder
switched to its mode for deep trees, which joins distant sinks in twos to
fours. The tree stage was rebuilt on copies of both placements at both
periods (runs T1 to T4) and gives the following.

==========  =========  =======  ======  ===============  =======================
Placement   Period     Buffers  Levels  Latency, ps      Gates over 150 um away
==========  =========  =======  ======  ===============  =======================
R10         8.695 ns   1,789    12      2,074 to 2,216   5
R10         7.692 ns   1,991    14      2,335 to 2,454   67
R11         8.695 ns   1,891    13      2,416 to 2,574   61
R11         7.692 ns   1,972    16      2,250 to 2,411   58
==========  =========  =======  ======  ===============  =======================

The first and last rows repeat runs R10 and R11 exactly. Either the shorter
period or the placement of release 1.4 alone leaves about 60 gates far from
their registers and costs 100 to 200 buffers and one or two levels, and
both together bring the deep mode and the last levels. The builder's reports
do not say why it keeps a gate in place. The enable path's slack, which the
shorter period reduces, is the likely reason but was not shown.

Most hold cells are added by the repair at global route (573 in R10 and
1,381 in R11), on register data and scan inputs and, new in R11, on the
``xbus_out_data`` and ``out_data`` outputs (248 cells). The fast-corner
spread of register clock arrivals grew from 0.092 to 0.143 ns, which fits
the extra hold repair. The hold paths were not traced one by one.

The fix for the next layout is to place every clock gate at the centre of
its registers (and each unit gate at the centre of the gates behind it)
before the tree is built, followed by legal placement, so that the tree no
longer depends on the builder's choice. On a copy of run R11's placement
(run T5, ``make tree-trial TREE_MOVES=1``) this gave 13 levels, 1,939
buffers (-33), a latency of 2,040 to 2,192 ps (about -0.22 ns), 151 ps of
skew and 4 gates over 150 um away, with one register clock slew at
0.1845 ns, over the aim of 0.18 ns. The enable paths of the moved gates get
longer, and their setup was not checked. The expected gain is most of the
0.27 ns of insertion delay, which the reset pins' bound and the asynchronous
clears regain, and fewer hold cells, of a size that only a full build can
give. Clock power would fall by about 0.2 to 0.3 mW of the 1.64 mW rise
(estimate), because most of that rise is the higher clock rate. Release
1.4.1 keeps the layout of release 1.4, so the fix is not built.

16.5 Verification
-----------------

Sign-off runs the testbench at 7.692 ns, the design's first clock, on the
RTL, the synthesized and the final netlists, with coverage and mutants.
``make lanes`` runs every bench run at LANES 2, 4 and 8 at 7.692 ns and
``make lanes-115`` at 8.695 ns, where the block must still drop in, and CI
runs both. The lockstep run against release 1.3 (section 14.5) compares the
ring sweep in full. The list of bench misses is empty.

17 Release 1.5
==============

17.1 Change
-----------

Release 1.5 is a new layout of release 1.4.1 at the same clocks, outline and
pins. The RTL differs only in REVISION, which reads 0x0150. The flow now
places every clock gate on the registers that it clocks before the tree is
built (section 17.2), the tree is set from the period and the floorplan
(section 17.3), and the hold repair pads only the ends that miss the margin,
first on global routes (section 17.4). The workload power goal is 43.00 mW
at 130 MHz.

17.2 Clock gate placement
-------------------------

The stage ``gate_place`` runs between detailed placement and the tree. It
finds the 198 clock gates by their cell and the registers and gates on each
gated clock by its net. Each gate that clocks registers is moved to the
centre of those registers, each inner gate counted as one more point. A unit
gate, which clocks only gates, is moved to the centre of its gates once they
have moved. The stage then repairs the drivers of the longer enable wires,
legalizes the placement and saves its own database. It reports the setup
slack of every enable path at the slow corner before and after the move, on
placement estimates with an ideal clock, and stops if any is negative.

On the 1.5 netlist the placement left 114 gates more than 150 um from the
centre of what they clock, and the stage leaves none (run G2). The worst
enable slack falls from +2.235 to +0.905 ns (``clockgate$_73``, moved
732 um), and ten gates keep under +2.03 ns (``build/mcdi/gate_place.rpt``).
Once the tree is built a gate is clocked about 1.5 ns before its registers,
which the enable path loses. Every such path is timed by the flow from the
tree on and by sign-off's gating check.

17.3 Clock tree settings
------------------------

The table below gives each setting of the tree stage and the figure it rests
on.

==============================  ===============================  ==================================================
Setting                         Value                            Derivation
==============================  ===============================  ==================================================
Slew aim at register clock      0.18 ns at the slow corner       Sign-off bounds it at 0.150 ns at the typical
pins                                                             corner. Typical over slow read 0.63 on this tree
                                                                 and up to 0.79 on earlier ones, so 0.18 ns gives
                                                                 0.114 to 0.142 ns. An aim of 0.16 ns (run B2)
                                                                 added two levels and 640 hold cells.
Skew bound                      0.15 ns                          Hold. A capture clock later than the launch by
                                                                 more than a short path's own delay (about 0.1 ns
                                                                 of clock-to-output and one cell at the fast
                                                                 corner) needs delay cells. Sign-off's own bound
                                                                 on port registers, 0.5 ns from the mean, is far
                                                                 looser.
Sink cluster                    8 pins                           The kit's fanout limit of 8 binds clock nets.
Buffers                         sg13g2_buf_1 to _16, inverters   One family, so that every path to a register is
                                                                 built of alike cells. No buffer distance is set.
SRAM clock pins                 off the tree, two sg13g2_buf_16  Clock-to-output 6.8 ns with derate, 0.26 ns
                                from the root for each pair      uncertainty and 0.3 ns of setup leave 0.33 ns at
                                                                 7.692 ns. The branch leads the read registers by
                                                                 1.13 to 1.29 ns (slow) and 0.44 to 0.58 ns
                                                                 (fast), which also covers the SRAM inputs'
                                                                 0.39 ns hold time.
Registers without a gate        on the register tree, balanced   Port budgets count from the mean arrival, and
                                                                 290 of the 410 are the through-bus stages, whose
                                                                 pins are timed from it. Clocked early, their
                                                                 outputs would need hold cells.
==============================  ===============================  ==================================================

The 410 registers without a gate are the through-bus stages (290), the
register file (50), the scheduler (45), three in each stream port (15), the
read-done flags of the eight SRAM wrappers and the two core reset
synchronizer stages. The tree is at its depth through the gates: the longest
path runs from the pin through three buffers to a unit gate, five levels to
an inferred gate and one or two more to its registers (12 cells). The tree
stage fails when the builder enters its mode for deep trees
(``tools/tree_mode.sh``).

17.4 Hold repair
----------------

``make hold-paths`` traces every hold cell of a routed build to the worst
hold path through it, at the fast corner with the scan enable left free as
in the repair, and sorts it by class and cause. A cell is not needed when
the path's slack less the cell's delay is still at least the flow's margin
of 0.05 ns, and is kept by the margin when that slack lies between 0 and
0.05 ns. Otherwise its cause is the clock spread when the path would meet
hold with the capture clock at the launch clock's arrival, and a short path
when it would not. Each cell is counted once, under the endpoint behind it
that needs it most. The table below gives release 1.4.1 (run R12) and the
same netlist's layout before and after the fix (runs G1 and G4).

=================  =====  ==========  ======  ============  =====  =====
Class, cause       R12    Not needed  Margin  Clock spread  G1     G4
=================  =====  ==========  ======  ============  =====  =====
Scan inputs        725    599         123     3             633    67
Data inputs        559    390         102     67            480    151
Outputs            248    158         90      0             150    13
SRAM inputs        24     24          0       0             220    9
Other inputs       49     25          19      5             39     4
Total              1,605  1,196       334     75            1,522  244
=================  =====  ==========  ======  ============  =====  =====

No cell of R12 was on a short path. 1,196 cells were not needed in the
routed block and 334 were kept by the margin. Two settings of the repair
caused them. First, the repair also pads ends that meet the margin
narrowly: in run G1 a round that found one end 1 ps short of the margin
added 371 cells and lifted the worst end to +0.084 ns. Second, the tree
stage repaired hold on placement estimates, on which the SRAM inputs read
shorter than extracted (220 SRAM-input cells in run G1, none needed). The
repair now pads only the ends that miss the margin, and hold is first
repaired on global routes. The margin itself stays, since the flow's timing
differs from sign-off's by about 0.03 ns at the fast corner. Of the 244
cells of run G4, 100 are not needed on the final extraction (global routes
read shorter than the routed wires), 92 are kept by the margin and 52 have
the clock spread as cause.

The 248 output cells of release 1.4 sit on ``xbus_out_data`` (143),
``out_data`` (92) and six other outputs (13). Their registers are clocked within 0.02 ns of the mean
arrival, as in release 1.3, but the hold check at an output compares the
register's early arrival with the late arrival of the reference register
that the port budget is timed from. The 5% derates act on the part of the
two clock paths that is not shared, which the 16-level tree made longer:
``xbus_out_data[7]`` has 0.139 ns between the two arrivals in run R12,
against 0.127 ns in release 1.3. Without their cells the outputs of R12
had 0.037 ns of hold slack on ``out_data`` and 0.075 ns on
``xbus_out_data`` on average, near the margin, where the repair padded. A
rebuild of release 1.3 (commit 488528a) has 0.102 to 0.148 ns on
``xbus_out_data`` and 0.051 to 0.065 ns on ``out_data``, with no output
cell.

The clock-spread cells that stay after the fix are on the tile stream's
inputs. Their skid registers are the latest of the tree, 0.13 ns after the
mean at the fast corner, and an input is timed from the mean with a
minimum delay of 0, so a path of one input buffer misses by up to 0.03 ns.
The tree builder takes no arrival target for single registers, so these
cells stay (51 in run G4, one more on a scan input).

17.5 Verification
-----------------

The RTL of release 1.5 is compared with release 1.4.1 (commit 81715ad), with
REVISION aside, by the register comparison and the lockstep run of section
14.5, which now take release 1.4.1 as the reference. The lockstep runs
every bench run at LANES 2 and 4, the ring sweep in full, and its test
leaves the reference at its own REVISION, 0x0140. CI runs the comparison
and the lockstep. Their bad-input tests (``make release-tests``) take about
8 minutes and run in ``make signoff``, so that CI keeps to its 20 minutes.
Sign-off runs the testbench on the RTL and on the synthesized and final
netlists at 7.692 ns, and ``make lanes`` and ``make lanes-115`` run every
bench run at 2, 4 and 8 lanes at both clocks, with the field cycles of
release 1.4.1. ``make check-layout`` holds the final DEF, netlist and
stream to the digests of release 1.5, recorded from the build that the
recording run judged, and ``make check-layout-test`` shows that release
1.4's digests fail it.

17.6 Hand-off timing models
---------------------------

``make handoff`` compares every port's setup and hold slack through each
corner's timing model with flat timing of the routed netlist, within 20 ps.
The flat side is timed by OpenSTA, the timer of the sign-off command. In
run R13 one port missed the bound: ``out_ready`` read 40.5 ps less hold
slack through the slow model than flat (-1.2917 against -1.2512 ns) and
17.2 ps less through the fast one.

The input selects the data of the ``out_data`` registers through a 2:1
multiplexer in an ``sg13g2_a22oi_1`` for each bit, whose ``A1`` and ``B2``
pins take the select and its inverse. The layout tool's timer, which writes
the models, by default times two inputs of one gate that carry one signal
as switching together and shortens the gate's early delay for it. At the
gate of ``m_data[10]`` it gave 0.1080 ns, against 0.1411 ns in OpenSTA,
which times each input alone. The layout tool's flat timing of the same
path gives -1.2917 ns, the model's figure, so the model was true to its own
timer and the difference lay in the delay calculation (run H1).

Three earlier changes rested on a wrong reading of the tables and did not
cure it: derates per delay kind in the model's constraints, a model without
derates (still 45 ps off), and OpenROAD's model writer, whose scalar
constraints do not follow the input and clock transitions. The model
sessions now time the inputs of a gate one at a time, as OpenSTA does. The
largest differences over the 572 ports are then 10.9 ps at the slow corner
(setup of ``line_cur_data[22]``) and 4.3 ps at the fast corner (setup of
``xbus_out_valid``), and ``out_ready`` reads -1.2508 ns through the slow
model and -0.5784 ns through the fast one.

The stages of the layout keep the default, so their hold repair reads such
paths a little shorter than sign-off does. On the final netlist at the fast
corner, 313 of the 13,029 ends with less than 0.3 ns of hold slack gain more
than 1 ps with each input timed alone, 37 gain more than 5 ps, and the
most is 23.6 ps (run H1). Release 1.5 keeps its layout as built.

18 Derivative layout ``mcdi_tall``
==================================

18.1 Change
-----------

Release 1.6 adds a second layout of release 1.5's block for a chip whose slot
has the same area turned by a quarter turn, 1:1.4 with the long side north to
south. The derivative is named ``mcdi_tall``. It is built from the RTL,
constraints and testbench of release 1.5, reads REVISION 0x0150, and keeps
the pin names, edges and budgets of the block. The block ``mcdi`` keeps its
layout byte for byte. One flow builds both layouts, and what differs stands in
the settings of each layout (``flow/layouts/``). The derivative has limits of
its own, which are the block's but for the outline, and its floorplan is held
to the targets of this section, as the block's is held to those of section 7.

The floorplan of section 7 does not fit the new outline. Two SRAMs side by
side take 1,568.96 um of the 1,666.56 um core width, so two facing pairs
against the west and east edges would leave 90 um for the logic between
them. The SRAM placement, bands, pins, grid and clock entry are therefore
derived again below.

18.2 Outline
------------

The outline keeps the block's area and turns its aspect ratio. The die edges
lie on the site grid (0.48 um) and the row grid (3.78 um), and the core keeps
one row of clearance to the pins on each side, as in section 7.1. The outline
is derived in the table below.

====================================  ==========================================
Quantity                              Value
====================================  ==========================================
Block die area                        3,925,658 um2 (section 7.1)
Width at 1:1.4                        sqrt(3,925,658 / 1.4) = 1674.54 um
Die                                   1674.24 um (3,488 sites) x 2343.60 um
                                      (620 rows), 3,923,749 um2, height over
                                      width 1.39980
Core                                  1666.56 x 2336.04 um (3,472 sites, 618
                                      rows), 3,893,150 um2
Utilization, 1.5 netlist              (875,686 + 1,200,819) / 3,893,150
                                      = 53.34% (53.31% for ``mcdi``)
====================================  ==========================================

Of the grid points whose area lies within 0.05% of the block's, this one has
the aspect ratio nearest 1.4. Points further from the block's area, such as
1671.36 x 2339.82 um, come nearer 1.4 but not nearer the area.

18.3 SRAM placement
-------------------

The SRAMs stand in one column of four facing pairs against the west edge,
and the logic takes a column of its own east of them. The pins of both SRAMs
of a pair face a shared channel that opens east into the logic column, as in
section 7.2, with the upper SRAM in R0 and the lower one in MX. The pairs are
ordered from north to south by the data flow, as given in the table below.

=====  ===============  ===============  ==========================================
Pair   Upper (R0)       Lower (MX)       Logic at the channel
=====  ===============  ===============  ==========================================
1      ``spec_ram0``    ``spec_ram1``    ``fft_engine``, ``peak_tracker``, next to
                                         the tile port and ``front_end`` in the
                                         north of the logic column
2      ``line_prev_y``  ``line_prev_c``  previous-field windows
3      ``line_next_y``  ``line_next_c``  next-field windows
4      ``line_cur_y``   ``line_cur_c``   ``vt_filter`` taps, next to the output
                                         stream and the south pins
=====  ===============  ===============  ==========================================

The vector assigner reads the previous and next luma windows, so pairs 2 and
3 border the centre gap, beside which its lanes stand in the logic column.
The transform pair is nearest the tile stream, and the current field, which
the filter reads most, is nearest the output stream.

The SRAM column spans x = 3.84 to 788.32 um. Past the one-row side keep-out
the first whole site of the logic column is at x = 792.48 um, so the column
is 877.92 um wide, against 767.36 um for the middle column of section 7.3.

18.4 Bands and regions
----------------------

Each SRAM is 191.34 um tall and stands on whole rows, so it takes 51 rows
(192.78 um), and 618 - 8 x 51 = 210 rows are left. The gaps that border no
pin edge (the north end of the column and the two gaps between the backs of
pairs) get two rows each and the south end the four that remain. The four
channels and the centre gap get 40 rows (151.20 um) each. The gaps are given
in the table below from north to south, as the floorplan sets them. The
SRAM's 1.44 um below its last whole row adds to the gap under it.

===========================  ==========  =====================================
Gap                          Rows        Content
===========================  ==========  =====================================
North end                    2           side keep-out
Channel 1                    40          read registers and the logic of
                                         pair 1
Back of pairs 1 and 2        2           side keep-outs
Channel 2                    40          read registers, previous windows
Centre gap                   40          through-bus pins and first stage
Channel 3                    40          read registers, next windows
Back of pairs 3 and 4        2           side keep-outs
Channel 4                    40          read registers, filter taps
South end                    4           side keep-out
===========================  ==========  =====================================

A channel carries the 282 live pins of its pair on Metal3 and Metal5, which
need 59.2 um (section 7.2), so each SRAM keeps 30.24 um free of cells along
its pins as before, and 24 rows (90.72 um) remain between the keep-outs. The
centre gap measures 152.64 um between the SRAMs. It borders no pin edge and
is free for the through-bus over its whole length.

The logic column, 877.92 by 2336.04 um (2.05 mm2), holds the port registers
of the tile, line and ring interfaces, ``ring_node`` and ``reg_file`` in its
north, ``front_end`` and ``normalizer`` beside pair 1, ``vector_table``,
``vector_assigner`` and ``scheduler`` beside the centre gap, and the output
side of ``vt_filter`` and the output registers in its south. With the four
channels (0.29 mm2 of rows) and the centre gap, the rows outside the SRAMs
and keep-outs hold the cells at about 36% on average, against 32% in section
7.1.

The 3.84 um strip between the core's west edge and the SRAMs holds eight
vertical tracks a layer. The first global routes of this floorplan ran the
wires between channels through it, and it overflowed (run V1). No Metal2 or
Metal4 wire runs there beside an SRAM, so such wires take the logic column.

The through-bus crosses the centre gap and the logic column and no SRAM, so
its 145 nets, their repeaters and both stages have every routing layer and
row. The first stage is held by a region within 150 um of the west pins and
the second by a region within 150 um of the east pins, as in section 7.3,
both spanning the centre gap's height.

The reset pins are timed from the mean clock arrival (section 10.3), which
the longer tree makes later, and the first stage of each reset synchronizer
was placed by the loads of its second stage, about 870 um down the die. The
reset pins' bound then read +0.471 ns at sign-off, under release 1.4.1's
+0.601 ns (run V3). Both first stages, with the copies that repair makes of
them, are therefore held in a region of 40.32 by 7.56 um at the core's north
edge under the reset pins, which keeps other cells out, because the rows
under the north pins fill with port logic. The second stages stay free, so
the asynchronous clears keep their reach to the loads.

18.5 Pins
---------

Pins keep the names, edges and layers of section 7.4. The table below gives
where each group lies.

===============  =======  ====================================================
Edge             Pins     Place
===============  =======  ====================================================
North            241      ``clk`` and ``ring_clk`` at the middle of the edge,
                          near the west end of the logic column; east of them
                          the resets, the tile and line streams, the register
                          ring and the test ports in that order
South            43       Output stream, centred on the logic column
West             145      Through-bus input, within the centre gap
East             145      Through-bus output, at the heights of the west pins
Total            574
===============  =======  ====================================================

North pins over the SRAM column would have to turn east in the 7.56 um north
end gap, so no pin stands there. The 243 places east of the middle over 833
um of edge give a pitch of 3.36 um. On the west edge the 145 pins lie in the
centre gap less its side keep-outs, at a pitch of 0.84 um, two horizontal
tracks a pin on alternating layers (1.68 um on each layer). The east pins
take the same heights, so every through-bus wire runs straight west to east.
The integration notes give the span of each group.

18.6 Power grid
---------------

The grid is that of section 8. The TopMetal1 straps (4.0 um at a pitch of
75.6 um, alternating VDD and VSS) run north to south over 2336 um, against
1667 um in the block, and there are 22 of each instead of 30. The chip feeds
them where its TopMetal2 rails cross, assumed every 150 um along each strap,
so no point of a strap is more than 75 um from a feed, as in the block. Each
feed serves the same area of 150 by 75.6 um at about the same power density,
so the drop between feeds stays near the block's (0.074% in run R13), and
the longer straps add no drop of their own. The Metal5 straps over the SRAMs
are unchanged. Static IR drop must stay within 3% on each rail.

18.7 Clock entry and SRAM clocking
----------------------------------

``clk`` enters at the middle of the north edge, at x = 837.12 um. The
farthest registers are the read registers of pair 4 at the column's west
end, about 833 + 2,100 = 2,930 um from the pin, and the output registers at
the south edge, about 300 + 2,330 = 2,630 um. In release 1.5 the farthest
register lay 2,486 um from the pin (``scripts/clock_reach.tcl`` on run R14's
build), and its register tree is balanced, so the mean arrival is the same
at every distance (2.155 to 2.197 ns in bins of 250 um at the flow's
extraction). Its trunk covered the first 2,000 um of the farthest path in
five buffers and 1.21 ns, about 0.24 ns for each 400 to 500 um, so the
further 450 um of reach adds about one buffer, and the mean arrival at the
slow corner is estimated at 2.157 + 0.24 = 2.40 ns at most. The bound on the
mean arrival is 2.40 ns. The reset pins' bound and the asynchronous clears
lose what the arrival gains, so they are held at release 1.4.1's +0.601 and
+0.738 ns at least.

The tree builder was then judged on built trees of the same placement (run
V2). It left the root of the register tree about 660 um down the die on an
sg13g2_buf_4, so the port's driver took that wire, and with a skew bound of
0.15 ns its reserve for routing took up the whole bound and it padded the
early branches. The tree stage therefore moves the root to the clock pin on
an sg13g2_buf_16 before the SRAM branches are built, and the derivative's
skew bound is 0.20 ns. The mean arrival on placement estimates then fell
from 2.668 to 2.305 ns with 11 levels. The builder also moved the clock
gates that the gate stage had put on their registers, seven of them to over
150 um away, so the gates that synthesis inferred are held in place while
the tree is built. The tree then has 12 levels and a mean arrival of 2.294
ns on placement estimates, and three unit gates stand over 150 um from the
registers they clock directly. A clock pin over the middle of the logic column
(x = 1231.2 um), nearer the centre of the registers, gave 2.471 ns and 16
levels with the builder's mode for deep trees, so the pin stays at the
middle of the edge.

The SRAM clock pins stay off the register tree, and each facing pair takes
its clock from the root through a branch, as in section 9. From the root at
the pin the branches run about 710, 1,250, 1,940 and 2,490 um to pairs 1 to
4, against at most 2,157 um in the block (its west south pair in run R14). A
branch longer than 2,200 um gets one more sg13g2_buf_16 halfway down, beside
the root's column, so that no branch buffer drives a longer wire than in
release 1.5, and pair 4 has it. The SRAMs lead their read registers by 1.28
to 1.60 ns at the slow corner and 0.54 to 0.70 ns at the fast one, each lead
its own, which the tree stage checks for every SRAM at both corners.

18.8 Timing budgets
-------------------

The budgets of sections 10 and 15.1 hold. Port delays count from the mean
clock arrival (section 10.3), so the longer tree moves no port budget, only
the skew of a port register from the mean. A scan flip-flop's clock-to-output
at the slow corner is 0.53 to 0.64 ns at its usual loads, more than the 0.3
ns that section 10 allows, and the table below takes the Liberty's figure.
The distances that change are given in the table, with the budget of each
path at 7.692 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Path
     - Distance
     - Budget
   * - Through-bus, west pin to first stage
     - within 150 um, as in the block
     - 7.692 - 4.3 - 0.26 - 0.3 = 2.83 ns
   * - Through-bus, first to second stage
     - 1,370 to 1,667 um, against 2,040 to 2,344 um
     - 7.692 - 0.26 - 0.3 - 0.64 = 6.49 ns of wire
   * - Through-bus, second stage to east pin
     - within 150 um
     - 7.692 - 4.3 - 0.26 - 0.64 = 2.49 ns of wire
   * - Line stream port registers to the line SRAMs
     - north band to channels 2 to 4, up to about 1,400 um west and 2,100 um
       down (3.5 mm), against about 1,400 um in the block
     - a full cycle less the SRAM's lead of 1.3 to 1.6 ns, about 5.2 ns
   * - SRAM read registers to their logic
     - across a channel into the logic column, up to 800 um, as in the block
     - as section 15.2
   * - Output stream to the south pins
     - ``vt_filter`` beside channel 4, within about 400 um of the pins
     - 7.692 - 3.5 - 0.26 - 0.64 = 3.29 ns of wire
   * - Through-bus over SRAMs
     - none, the centre gap is free
     - no repeater stands over an SRAM

Buffered wire at the slow corner costs about 0.5 ns a millimetre, so each
path keeps over half its budget in wire, the line stream's 3.5 mm taking
about 1.8 ns of its 5.2 ns. The worst paths of the block lie inside the
normalizer and the SRAM reads, which the new outline does not lengthen.

18.9 Candidate arrangements
---------------------------

A second arrangement keeps the two columns of facing pairs and gives the
logic five full-width bands instead of a middle column: rows of two SRAMs side
by side, the north pairs in rows 1 and 2 and the south pairs in rows 3 and 4,
with the 90 um between the two SRAMs of a row as the only way from north to
south. It keeps the block's channels and centre band and puts every pin edge
against free rows, but every wire between bands has to pass the 90 um
slots. Both arrangements were built to placement and routed globally there
(run V1). The rows failed: 915 nets had to cross the SRAM rows where the
router counted 472 tracks, and the clock gate stage missed an enable path by
0.183 ns. The column of this section routed with free tracks at every
crowded edge (286 gcell edges over the router's adjusted capacity, against 2
in the block) at 4% more wire than the block, and is the derivative's
floorplan.
