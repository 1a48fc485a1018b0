=========================================
Holbrook-MCDI Port and Register Interface
=========================================

1 Overview
==========

Holbrook-MCDI takes four valid/ready streams from the frame store and returns
the missing lines of each field as one valid/ready stream to the rate
converter. The tile stream carries the luma of the previous and next fields in
32x32 tiles of decimated luma, and three line streams carry the previous,
current and next fields in full. Registers are read and written through a
16-bit daisy-chained ring on its own clock. A 144-bit bus of another block
passes through the macro on two register stages.

Every port belongs to one interface. This document gives what
the ports and registers do. The numerics of the picture path are defined in
the Holbrook-MCDI Specification, section 5.

2 Ports
=======

The ports are listed below. The three line streams have the same ports, with
S standing for ``prev``, ``cur`` and ``next``.

.. list-table::
   :header-rows: 1
   :widths: 26 7 8 12 47

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, asynchronous
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     -
     - Ring reset, active low, asynchronous
   * - ``tile_valid``
     - in
     - 1
     - ``clk``
     - Tile beat valid
   * - ``tile_ready``
     - out
     - 1
     - ``clk``
     - Tile beat accepted
   * - ``tile_data``
     - in
     - 40
     - ``clk``
     - Tile beat (section 3.2)
   * - ``tile_first``
     - in
     - 1
     - ``clk``
     - First beat of a field
   * - ``tile_field``
     - in
     - 2
     - ``clk``
     - Field number, read with ``tile_first``
   * - ``line_S_valid``
     - in
     - 1
     - ``clk``
     - Line beat valid
   * - ``line_S_ready``
     - out
     - 1
     - ``clk``
     - Line beat accepted
   * - ``line_S_data``
     - in
     - 40
     - ``clk``
     - Line beat (section 3.2)
   * - ``line_S_first``
     - in
     - 1
     - ``clk``
     - First beat of a field
   * - ``line_S_field``
     - in
     - 2
     - ``clk``
     - Field number, read with ``line_S_first``
   * - ``line_cur_bottom``
     - in
     - 1
     - ``clk``
     - 1 when the current field is the bottom field, read with
       ``line_cur_first``
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - Output beat valid
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - Output beat accepted
   * - ``out_data``
     - out
     - 40
     - ``clk``
     - Output beat, same format as a line beat
   * - ``out_first``
     - out
     - 1
     - ``clk``
     - First beat of a field
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - Ring input beat valid
   * - ``ring_in_ready``
     - out
     - 1
     - ``ring_clk``
     - Ring input beat accepted
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     - Ring input beat (section 7.1)
   * - ``ring_in_first``
     - in
     - 1
     - ``ring_clk``
     - Header beat of a message
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - Ring output beat valid
   * - ``ring_out_ready``
     - in
     - 1
     - ``ring_clk``
     - Ring output beat accepted
   * - ``ring_out_data``
     - out
     - 16
     - ``ring_clk``
     - Ring output beat
   * - ``ring_out_first``
     - out
     - 1
     - ``ring_clk``
     - Header beat of a message
   * - ``xbus_in_valid``
     - in
     - 1
     - ``clk``
     - Through-bus valid, west edge
   * - ``xbus_in_data``
     - in
     - 144
     - ``clk``
     - Through-bus data, west edge
   * - ``xbus_out_valid``
     - out
     - 1
     - ``clk``
     - Through-bus valid, east edge, two cycles after the input
   * - ``xbus_out_data``
     - out
     - 144
     - ``clk``
     - Through-bus data, east edge, two cycles after the input
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - Bypasses the reset synchronizers and opens every clock gate, 0 in
       functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs (chains 0 to 6 on ``clk``, chain 7 on ``ring_clk``)
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs, 0 in the RTL until the chains are stitched after
       placement

The ``_field`` ports and ``line_cur_bottom`` are read only on a beat whose
``_first`` is 1 and are ignored on other beats.

3 Streams
=========

3.1 Protocol
------------

A beat transfers at a rising edge of its clock at which valid and ready are
both 1. While valid is 1 and ready is 0, the sender must keep valid, data,
``_first`` and ``_field`` unchanged. The block keeps the same rule on its
outputs (``out_*`` and ``ring_out_*``). The only exception is a reset of the
block's own domain, which clears ``out_valid`` or ``ring_out_valid``
(section 6).

Ready may be 1 whether or not valid is 1. Every stream output of the block
(``tile_ready``, ``line_S_ready``, ``out_valid``, ``out_data``,
``out_first``, ``ring_in_ready`` and ``ring_out_*``) is driven straight from
a flip-flop. Each input stream port has a two-entry buffer and can accept a
beat every cycle.

3.2 Beat formats
----------------

The beats carry 10-bit samples in the fields given below. In a tile beat, 2x
and 2x+1 are luma columns 64c+2x and 64c+2x+1 of tile column c.

==============  ================  ================  ============  ============
Beat            [39:30]           [29:20]           [19:10]       [9:0]
==============  ================  ================  ============  ============
Tile            previous Y[2x]    previous Y[2x+1]  next Y[2x]    next Y[2x+1]
Line, output    Cb[k]             Y[2k]             Cr[k]         Y[2k+1]
==============  ================  ================  ============  ============

3.3 Field geometry
------------------

The geometry of a field comes from the WIDTH and LINES registers, sampled at
the field start (section 4.2). The tile grid has COLS = ceil(WIDTH / 64)
columns (1 to 12) and ROWS = ceil(LINES / 32) rows (1 to 9). The beats of one
field are counted in the table below, with the two standard geometries as
examples.

==============  ======================  ==============  ==============
Stream          Beats a field           525 (720x240)   625 (720x288)
==============  ======================  ==============  ==============
Tile            COLS x ROWS x 1024      98,304          110,592
Each line       LINES x WIDTH / 2       86,400          103,680
Output          LINES x WIDTH / 2       86,400          103,680
==============  ======================  ==============  ==============

3.4 Stream order
----------------

Output field N is built from field N-1 (``line_prev``), field N
(``line_cur``) and field N+1 (``line_next``). The tile stream carries fields
N-1 and N+1 together.

The tile stream sends the tiles of a field in row-major order (row 0 column 0,
row 0 column 1, and so on). Within a tile it sends 1,024 beats in raster order,
beat t = 32y + x, with x the decimated column 0..31 and y the tile line 0..31.
Beat (x, y) of tile (r, c) carries luma pixels 64c+2x and 64c+2x+1 of field
line 32r+y. Pixels outside WIDTH by LINES are padded by the frame store, and
the block uses them as they arrive.

Each line stream sends the LINES lines of its field in order, WIDTH/2 beats a
line, left to right. The output stream sends the LINES missing lines of field
N in order, WIDTH/2 beats a line. ``out_first`` is 1 on the first beat of the
field only.

Each stream must be able to advance while the others are stalled. The tile
stream runs two to three tile rows ahead of the line streams, because
interpolation of a tile row waits for the peaks of the row below it.

4 Field framing
===============

4.1 Stream states
-----------------

Each input stream marks the first beat of its field with ``_first`` = 1 and
carries on that beat the field number of the output field being built, N mod
4. All four streams of one output field carry the same number. Each input
stream is in one of the four states below.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - State
     - Beat without ``_first``
     - Beat with ``_first``
   * - WAIT
     - Accepted and discarded
     - Held, the stream goes to HELD
   * - HELD
     - The held beat waits at the port
     - The held beat waits at the port
   * - ACTIVE
     - Accepted into the field and counted. The stream goes to DONE at the
       last beat of the field.
     - Early first beat (section 10)
   * - DONE
     - Discarded, STATUS.MISSING_S is set and the stream goes to WAIT
     - Held, the stream goes to HELD

A held beat stays in the port's buffer until the field launch (section 4.2)
or until the beat is dropped. The port may already have accepted it at its
pins, and ready falls once the buffer is full, so no beat is lost while a
stream is held. A held stream's port therefore takes exactly two beats, the
first beat and the one behind it, and then keeps ready at 0 until the
launch. Dropping a held beat means accepting it and discarding it. After a
core reset every stream is in WAIT. A ring reset alone leaves the streams as
they are (section 6.3).

4.2 Field start and alignment
-----------------------------

In this section and in section 10, ``clk`` cycles are numbered by the rising
edge that ends them, so a beat that transfers at edge n transfers in cycle n.

A beat reaches the framing logic in the first cycle after its transfer in
which its port's ready is 1. For a stream in WAIT or DONE this is the cycle
right after the transfer, because such a stream leaves no beat waiting in its
port. A stream whose first beat reaches the framing logic goes to HELD at the
end of that cycle.

The start conditions are:

* all four streams are HELD,
* CONTROL.ENABLE is 1,
* the previous field has finished (its last output beat transferred at an
  earlier edge, or it was aborted),
* the abort hold-off has ended (section 10).

In every cycle in which all of them hold, the field numbers are compared. Let
n_t be the number on the tile stream and d_S = (n_S - n_t) mod 4 for each
line stream.

1. If every d_S is 0, the field starts in this cycle with number n_t.
2. Otherwise, if some d_S is 1, the tile stream and every line stream whose
   d_S is not 1 drop their held beats and go to WAIT. STATUS.ALIGN is set.
3. Otherwise, every line stream whose d_S is not 0 drops its held beat and
   goes to WAIT. STATUS.ALIGN is set.

The held beats of rules 2 and 3 are dropped at the edge that ends that cycle.

The senders must keep the four streams within one field of each other. Under
that condition each stream drops at most one field before the four are
aligned. The rules recover from one lost first beat on a stream between
alignments. A second one, such as a missing ``_first`` after a core reset took
the first beat, is outside them.

The field start is the cycle S of rule 1. WIDTH and LINES are sampled for the
field at the edge that ends it, and the ``line_cur_bottom`` of the held first
beat of ``line_cur`` is latched at the same edge. At
the ports, when the last of four aligned first beats transfers at edge P into
a stream in WAIT or DONE and the other conditions already hold, the field
start is cycle P+2.

The field launch is cycle S+3. In it the four held beats are offered to the
units as the first beats of the field, all four streams are ACTIVE, and the
units take the four beats at the edge that ends it. A port that holds its
first beat with a second beat behind it has ready at 0 until the launch and
at 1 in cycle S+4. If the sender keeps valid at 1, the third beat of that
stream therefore transfers at edge S+4. FIELD_CYCLES counts from the launch
(section 9).

4.3 Current field parity
------------------------

``line_cur_bottom`` is 0 when the current field is the top field (its lines
are frame lines 0, 2, 4 and so on) and 1 when it is the bottom field. The
``line_cur_bottom`` of the held first beat of ``line_cur`` is latched at the
field start. The frame line of each missing line and the
current lines that it uses are given in the Holbrook-MCDI Specification,
section 5.7.

5 Through-bus
=============

``xbus_out_valid`` and ``xbus_out_data`` equal ``xbus_in_valid`` and
``xbus_in_data`` of exactly two ``clk`` rising edges earlier. The bus has no
ready. Its two register stages (290 flip-flops) have no reset, so the latency
holds across ``rst_n`` and ``ring_rst_n`` and no beat in flight is dropped.
After power-up ``xbus_out_valid`` is unknown until the sender has driven two
cycles of ``xbus_in_valid`` = 0, which flush both stages.

6 Resets
========

6.1 Synchronization
-------------------

Each reset pin is synchronized in its own domain by two flip-flops, for
assertion as well as release. Counting the first rising edge of the domain's
clock at which the synchronizer samples the pin's new level as edge 1, the
internal reset asserts or releases just after edge 2. Port outputs therefore
change only just after a clock edge. With ``test_mode`` = 1 the synchronizers
are bypassed and the pins act directly.

6.2 Core reset
--------------

While the internal core reset is asserted, ``tile_ready``, every
``line_S_ready`` and ``out_valid`` are 0, so no stream port of ``clk``
transfers a beat. The core restarts. The field in progress, the tiles, the
line buffers and the peaks are discarded, every register returns to its reset
value and every input stream returns to WAIT. The ring keeps working, and
every ring access to a register completes with ERR = 1 while the ring side
sees the core in reset (section 8). The through-bus is not affected.

CONTROL.ENABLE returns to 0 with the other registers, so after a core reset
no field starts until software has written CONTROL.ENABLE = 1 (section 6.6).
Until then the input streams wait at their ports as described in section
4.1. A stream whose first beat arrives goes to HELD, its port keeps the beat
and ready falls once the port's buffer is full. Neither STATUS.ALIGN nor any
other STATUS bit is set by the wait itself.

6.3 Ring reset
--------------

While the internal ring reset is asserted, ``ring_in_ready`` and
``ring_out_valid`` are 0. The ring node loses any message it holds. The core
keeps working, including a field in progress, and the registers keep their
values, apart from a register access in flight (section 8). A ring reset alone
therefore leaves CONTROL.ENABLE, WIDTH and LINES as they are.

6.4 Minimum length
------------------

Each reset pin must stay low for at least 160 ns, which is 8 ``ring_clk``
periods, 18.4 ``clk`` periods at 115 MHz and 20.8 at 130 MHz. The same
minimum holds when both resets are asserted together. The tables below add up
the worst case of every step that a reset must cover, at each core clock. A step that passes a two-flop synchronizer is counted as
three periods of the receiving clock, one for the alignment of an asynchronous
edge and two for the flip-flops.

For ``rst_n``, the core reset must assert, the ring side must see it and drop
any pending request, and the core must see the request low before it leaves
reset. Otherwise the core would perform a request that was already answered
with ERR = 1.

==================================  ===============  =========  =========
Step (``rst_n``)                    Periods          115 MHz    130 MHz
==================================  ===============  =========  =========
Pin to internal core reset          3 ``clk``        26.1 ns    23.1 ns
Core reset flag to the ring side    3 ``ring_clk``   60 ns      60 ns
Ring side drops a pending request   1 ``ring_clk``   20 ns      20 ns
Request low to the core side        3 ``clk``        26.1 ns    23.1 ns
Total                                                132.2 ns   126.2 ns
==================================  ===============  =========  =========

For ``ring_rst_n``, the ring reset must assert and clear the request, and the
core must complete its side of a transfer in flight and drop its acknowledge,
so that the ring side leaves reset with the handshake idle.

==================================  ===============  =========  =========
Step (``ring_rst_n``)               Periods          115 MHz    130 MHz
==================================  ===============  =========  =========
Pin to internal ring reset          3 ``ring_clk``   60 ns      60 ns
Request low to the core side        3 ``clk``        26.1 ns    23.1 ns
Core drops the acknowledge          1 ``clk``        8.7 ns     7.7 ns
Acknowledge low to the ring side    3 ``ring_clk``   60 ns      60 ns
Total                                                154.8 ns   150.8 ns
==================================  ===============  =========  =========

The minimum of 160 ns covers both totals at both core clocks. The two edges by which the
synchronizer delays the release give a further 2 clock periods of margin.

6.5 First access after reset
----------------------------

The port flip-flops load their first values at edge 3 of section 6.1, the
first rising edge after the internal reset releases. ``tile_ready`` and every
``line_S_ready`` are 1 from edge 3, and a beat whose valid is already 1 when
the reset releases transfers at edge 4. The same holds for ``ring_in_ready``
on ``ring_clk`` after ``ring_rst_n``. Such a beat is processed normally. In
WAIT a beat without ``_first`` is discarded, and a beat with ``_first`` is
held.

After ``rst_n``, the ring side learns that the core has left reset through a
synchronizer, within 3 ``ring_clk`` periods (60 ns) of the internal release.
A register access that the node executes before then completes with ERR = 1.

6.6 Start-up sequence
---------------------

After every core reset, alone or with the ring reset, software starts the
block by the accesses below, in this order. Each access is issued once the
response to the one before has returned. The values written must be in range
(section 9), so a response with ERR = 1 means that the core was in reset,
and the sequence starts again from step 1. A response that does not return
within the ring's round trip and the crossing (a few us) was lost to a ring
reset, and the access is issued again, since each access of the sequence
gives the same result when repeated.

1. SCRATCH, with a value other than 0 that marks the sequence.
2. WIDTH, with the luma pixels a line of the coming fields.
3. LINES, with the lines a field of the coming fields.
4. Read SCRATCH, WIDTH and LINES, all three. If one of them does not hold
   its written value, a core reset fell between the writes, and the sequence
   starts again from step 1.
5. CONTROL = 0x0001.
6. Read SCRATCH. If it reads 0, a core reset fell after the reads of step
   4, and the sequence starts again from step 1. If the reset fell before
   the core performed step 5, a field may have started with the reset
   geometry (720 and 240). That field runs until the frame store sends the
   first beats of a new field, which abort it (section 10), or until it
   ends, and software treats it as framed wrongly.

The first field starts with the geometry written in steps 2 and 3, because
both registers hold their values before the write of step 5 takes effect.
Only a core reset between the reads of step 4 and the response of step 5
passes unseen until step 6, and only one before the core performs step 5
can start a field with the reset geometry. While the core stays in reset,
every access answers ERR = 1, and software repeats step 1 until it does not. A core reset clears every write of
the sequence, including those whose responses returned with ERR = 0 (section
8), and leaves the block idle with its input streams held, with ready at 0
once each port's buffer is full. The block gives no other sign of a core
reset, so software that does not assert ``rst_n`` itself learns of one by
reading SCRATCH at 0. After a ring reset alone the registers keep their
values and no write is needed.

7 Register ring
===============

7.1 Message format
------------------

Every message is two beats, a header with ``_first`` = 1 followed by a data
beat with ``_first`` = 0. The header fields are given in the table below.

=======  =======  =====================================================
Bits     Field    Meaning
=======  =======  =====================================================
[15]     RESP     0 request, 1 response
[14]     WRITE    1 write, 0 read
[13]     ERR      Response only, 1 when the access failed. Senders set
                  it to 0 in a request, and a node ignores it there.
[12:8]   HOP      Nodes still to pass before the addressed node
[7:0]    ADDR     Register address
=======  =======  =====================================================

The data beat holds the write data of a write request and is ignored in a
read request. In a response it holds the value read, or the register's value
after a write (its old value if the write was refused).

7.2 Node behaviour
------------------

The node stores a whole message and then forwards or executes it. It holds
one message at a time and behaves as follows.

1. A beat with ``_first`` = 0 when no message has been started is accepted and
   discarded.
2. A beat with ``_first`` = 1 always starts a new message. A message that was
   started but is incomplete is abandoned, and no response is sent for it.
3. Once both beats are held, a response (RESP = 1) is forwarded unchanged. A
   request with HOP not 0 is forwarded with HOP reduced by 1 and the other
   fields unchanged. A request with HOP = 0 is executed.
4. The response to an executed request has RESP = 1, WRITE and ADDR as
   requested, HOP = 0, ERR as in section 9, and the data described in section
   7.1.
5. The node sends the header with ``ring_out_first`` = 1 and then the data
   beat. A receiver must accept any gap between the two beats.
6. ``ring_in_ready`` is 0 from the cycle after the data beat transfers until
   the node has sent the last beat of its forward or response, and 1 from the
   cycle after that beat transfers.

8 Register crossing
===================

A register access crosses from ``ring_clk`` to ``clk`` by a four-phase
request and acknowledge handshake, each signal passing a two-flop
synchronizer. The address, write data and direction sit in ring-side
flip-flops without reset. They load only while the ring side is idle and its
synchronized acknowledge is 0, and they hold until the acknowledge falls. The
read data sits in core-side flip-flops without reset, loaded when the core
performs the access and held until the request falls. For a write, the core
loads the register's value after the write. Only the request, the
acknowledge and the two state machines are reset. The core's reset state
reaches the ring side through a synchronizer. While the ring side sees the
core in reset, a pending or new access completes with ERR = 1 and the request
is dropped.

The core performs an access in one ``clk`` cycle, once for each request. A
register read therefore returns the value of one cycle, wholly old or wholly
new.

The outcome of a reset in each phase of a transfer is given in the table
below. After a ring reset a register holds its old or its new value, never a
third. After a core reset every register holds its reset value.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Phase
     - ``ring_rst_n`` alone
     - ``rst_n`` alone
   * - Message held, request not yet raised
     - Message lost, no response, register unchanged
     - Response with ERR = 1, no access made
   * - Request raised, not yet seen by the core
     - Message lost, no response. The core may still see the request and
       perform the access once.
     - Response with ERR = 1. The access may or may not have been made.
   * - Access made, acknowledge not yet seen by the ring side
     - Response lost, the access stands
     - Response with ERR = 0 and the data from before the reset if the
       acknowledge reaches the ring side, otherwise ERR = 1
   * - Acknowledge seen by the ring side
     - Response lost if the node is reset before it has sent the data beat
     - Response with ERR = 0 and the data from before the reset
   * - Response being sent
     - The data beat may be lost after its header. The next node abandons
       the incomplete message at the next header it receives.
     - Response sent normally

If the ring side sees the acknowledge and the core reset flag in the same
``ring_clk`` cycle, the acknowledge wins and the response carries ERR = 0.
The data beat of a response with ERR = 1 caused by the core reset is
undefined.

9 Registers
===========

The registers are 16 bits wide. They are listed below with their reset
values. Bits not named read 0.

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 10 54

   * - Addr
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - RO
     - 0x4D43
     - Constant
   * - 0x01
     - CONFIG
     - RO
     - LANES
     - [7:0] number of match-error lanes
   * - 0x02
     - CONTROL
     - RW
     - 0x0000
     - [0] ENABLE. Writes to other bits are ignored.
   * - 0x03
     - WIDTH
     - RW
     - 720
     - Luma pixels a line, even, 64 to 720. Other values are refused.
   * - 0x04
     - LINES
     - RW
     - 240
     - Lines a field, 32 to 288. Other values are refused.
   * - 0x05
     - STATUS
     - RW1C
     - 0
     - [0] EARLY_TILE, [1] MISSING_TILE, [2] EARLY_PREV, [3] MISSING_PREV,
       [4] EARLY_CUR, [5] MISSING_CUR, [6] EARLY_NEXT, [7] MISSING_NEXT,
       [8] ALIGN. Writing 1 clears a bit, writing 0 leaves it.
   * - 0x06
     - FIELD_COUNT
     - RO
     - 0
     - Fields completed, wrapping at 16 bits
   * - 0x07
     - FIELD_CYCLES_LO
     - RO
     - 0
     - Cycles of the last completed field, [15:0]
   * - 0x08
     - FIELD_CYCLES_HI
     - RO
     - 0
     - Cycles of the last completed field, [31:16]
   * - 0x09
     - PEAK_TILE
     - RO
     - 0
     - [15:8] tile number in the field (from 0), [7:4] row, [3:0] column of
       the last tile whose peaks were stored
   * - 0x0A to 0x0C
     - PEAK0_VALUE to PEAK2_VALUE
     - RO
     - 0
     - Peak value, signed 16 bits, peak 0 highest
   * - 0x0D to 0x0F
     - PEAK0_POS to PEAK2_POS
     - RO
     - 0
     - [10] valid, [9:5] dy, [4:0] dx, each a 5-bit two's complement number
   * - 0x10
     - SCRATCH
     - RW
     - 0
     - Any value
   * - 0x11
     - REVISION
     - RO
     - 0x0150
     - [15:8] major release, [7:4] minor release, [3:0] metal-only
       revision. Constant, from tie cells.

The values that differ between releases are given in the table below. ID
reads 0x4D43 in every release, and addresses 0x12 to 0xFF are unmapped in
every release. Where a release has no REVISION, an access to 0x11 answers
ERR = 1 with data 0, as for an unmapped address.

=======================  ==============  ======================
Release                  REVISION        CONTROL after reset
=======================  ==============  ======================
1.0, 1.0.1, 1.1          Unmapped        0x0001
1.2                      0x0120          0x0001
1.2.1                    0x0121          0x0000
1.3                      0x0130          0x0000
1.4, 1.4.1               0x0140          0x0000
1.5, 1.6, 1.6.2          0x0150          0x0000
=======================  ==============  ======================

Releases 1.4 and 1.4.1 share one layout, so they read the same REVISION.
Release 1.4.1 changes only the testbench's watchdogs (Specification,
section 16). Release 1.5 is a new layout of the same function
(Specification, section 17). Releases 1.6 and 1.6.2 are layouts of the RTL
of release 1.5 (Specification, sections 18 and 6.2). Version 1.6.1 was a
candidate layout that was not released.

FIELD_CYCLES counts ``clk`` cycles from the field launch (section 4.2) to the
cycle in which the field's last output beat transfers, both included. FIELD_COUNT and
FIELD_CYCLES are updated in the same cycle when a field completes. An aborted
field updates neither. The six PEAK registers and PEAK_TILE are updated in
the same cycle, when a tile's peaks are handed to the vector table.

A write takes effect in the cycle after the core performs it. CONTROL.ENABLE
is a start condition, and WIDTH and LINES are sampled at the end of the field
start (section 4.2). A write to one of them therefore applies to a field only
if the core performs it before the field start, and otherwise from the next
field start.

A response carries ERR = 1 in the cases below. The register is then unchanged.

==========================================  ================================
Case                                        Response data
==========================================  ================================
Read of an unmapped address (0x12 and up)   0
Write to an unmapped address (0x12 and up)  0
Write to a read-only register               The register's value
Write to WIDTH or LINES of a refused value  The register's unchanged value
Access while the core is in reset           Undefined
==========================================  ================================

10 Error cases
==============

Framing errors are reported in STATUS and leave the block ready for the next
field. They are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 20 35 12 33

   * - Case
     - Detected when
     - STATUS
     - Outcome
   * - Early ``_first``
     - A stream in ACTIVE presents a beat with ``_first`` before its count is
       reached
     - EARLY_S
     - The field is aborted. The stream goes to HELD with that beat, and every
       other stream goes to WAIT. The next field starts by the rule of
       section 4.2, after the abort hold-off.
   * - Short field
     - The next field's first beat arrives on a stream in ACTIVE
     - EARLY_S
     - As for an early ``_first``
   * - Missing ``_first``
     - A stream in DONE presents a beat without ``_first``
     - MISSING_S
     - The beat is discarded and the stream goes to WAIT, where it discards
       beats until the next ``_first``
   * - Field numbers out of step
     - All four streams are HELD with field numbers that are not all equal
     - ALIGN
     - The streams are realigned by the rule of section 4.2
   * - Change between 525 and 625 lines
     - WIDTH or LINES is written
     - none
     - The new geometry applies from the next field start. If the frame store
       changes its streams before that, the beats of the first such field do
       not match the count, and EARLY_S or MISSING_S is reported.
   * - Abandoned ring message
     - A header arrives while a message is incomplete
     - none
     - The incomplete message is dropped without a response
   * - Unmapped address, read-only register, value out of range
     - A request is executed
     - none
     - Response with ERR = 1 (section 9)

A field is aborted in the abort cycle A, the cycle in which the early
``_first`` beat reaches the framing logic (section 4.2). This is the cycle
after the beat transfers if the unit behind that stream has taken every
earlier beat. While that unit stalls, the beat waits in the port's buffer and
A comes later.

When a field is aborted, the beat on the output port is completed under the
protocol of section 3.1. Beats of the aborted field that are already in the
output path may still be sent, but none is presented for the first time later
than cycle A+16. The next beat with ``out_first`` = 1 begins the next field.
A stream that is HELD when another stream aborts the field keeps its held
beat.

No field starts in the seven cycles A+1 to A+7, the abort hold-off, in which
the units of the aborted field are cleared. The earliest field start after an
abort is cycle A+8. When the last first beat of an aligned set transfers at
edge P into a stream in WAIT or DONE, and the other start conditions hold,
the field start is cycle A+8 or P+2, whichever is later. A set completed at
edge A+5 or earlier therefore starts in cycle A+8, and one completed at edge
A+6 or later starts in cycle P+2.

The hold-off changes nothing else at the ports. Every input stream keeps the
rules of section 4.1. A beat without ``_first`` on a stream in WAIT is
accepted and discarded, and ready stays 1. A beat with ``_first`` is accepted
and held, and its port's ready falls once a second beat has entered behind it
and stays 0 until the launch of the next field.

CONTROL.ENABLE = 0 lets the field in progress complete and stops new fields
from starting. The streams then stay HELD.

11 Concurrent requests
======================

Where two requests meet on one register or resource, the outcome is given in
the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Ring write to WIDTH or LINES during a field
     - The field keeps its geometry, and the new value applies from the next
       field start
   * - Ring write to CONTROL, WIDTH or LINES in the cycle a field starts
     - The field uses the values from before the write
   * - STATUS write of 1 to a bit in the same cycle as a new error on that bit
     - The error wins and the bit stays set
   * - Read of a PEAK register in the cycle the PEAK registers update
     - Each register returns wholly its old or wholly its new value. A set of
       peaks is consistent if two successive reads of PEAK_TILE and the six
       other registers return the same seven values. Tiles complete at least
       12,478 ``clk`` cycles apart (96 us at 130 MHz, 108 us at 115 MHz), far
       longer than the reads take.
   * - Read of FIELD_CYCLES_LO and FIELD_CYCLES_HI across a field end
     - The two halves may come from different fields. The pair is consistent
       if FIELD_COUNT reads the same before and after both halves.
   * - Two or more input streams present ``_first`` in the same cycle
     - The order is free. The start conditions are checked once all four are
       HELD.
   * - Early ``_first`` on two or more streams in the same cycle
     - Each sets its EARLY bit and goes to HELD with its beat, and the other
       streams go to WAIT
   * - Different framing errors in the same cycle
     - Every error sets its own STATUS bit
   * - Ring forwarding and a local register access
     - They never overlap, because the node holds one message at a time
   * - Ring access and a core reset
     - As in section 8. The acknowledge wins over the reset flag in the same
       ``ring_clk`` cycle.
   * - CONTROL.ENABLE written 0 during a field
     - The field completes, and no new field starts
