Mondego-EDT interface
=====================

This document gives what you see at every port and register of the tile
(``edt_tile``) and of its lane partition (``edt_lane``). It is written so that
you can verify the tile from it. The sizes below are given for
``LANE_COLUMNS`` = 48, the value the design is built with; the package
``edt_pkg`` holds every size as a function of ``LANE_COLUMNS``, which may be
48 to 80 in steps of 8.

Sizes
-----

==========================  ========================  ==========
Quantity                    Formula                   At C = 48
==========================  ========================  ==========
Columns per lane            ``C = LANE_COLUMNS``      48
Quadrant width              ``W = 4*C``               192
Beats per row               ``B = W/8``               24
Beats captured by a lane    ``C/8 + 2``               8
Rows per frame              at most 256               256
Pixel width                 12 bits                   12
List deadline               ``B - 2`` cycles          22
Skid entries per lane       4                         4
Lane queue entries          16                        16
==========================  ========================  ==========

Tile ports
----------

All ports except the clocks and the two resets belong to the clock named
in the table and are sampled or driven on its rising edge.

========================  =====  ========  =====================================================
Port                      Dir    Clock     Meaning
========================  =====  ========  =====================================================
``clk``                   in     --        core clock, 12.0 ns
``rst_n``                 in     async     core reset, active low
``ring_clk``              in     --        register ring clock, 40.0 ns, asynchronous to ``clk``
``ring_rst_n``            in     async     ring reset, active low
``pix_valid``             in     clk       a beat is present on ``pix_data``
``pix_row_start``         in     clk       with ``pix_valid``: the beat is the first of a row
``pix_frame_start``       in     clk       with ``pix_valid``: the beat is the first of a frame
``pix_data[95:0]``        in     clk       eight 12-bit pixels, pixel k in bits ``12k+11:12k``
``evt_valid``             out    clk       ``evt_data`` holds an event record
``evt_end_of_row``        out    clk       ``evt_data`` holds an end-of-row word
``evt_data[31:0]``        out    clk       event record or end-of-row word
``ring_in_valid``         in     ring_clk  a ring word is present on ``ring_in_data``
``ring_in_data[31:0]``    in     ring_clk  ring word from the previous tile or the host
``ring_out_valid``        out    ring_clk  a ring word is present on ``ring_out_data``
``ring_out_data[31:0]``   out    ring_clk  ring word to the next tile or the host
``scan_en``               in     --        scan shift enable, 0 in ``func``
``test_mode``             in     --        test mode, 0 in ``func``
``scan_in[8:0]``          in     --        scan chain inputs (chain 8 on ``ring_clk``)
``scan_out[8:0]``         out    --        scan chain outputs
========================  =====  ========  =====================================================

``pix_row_start`` and ``pix_frame_start`` are ignored while ``pix_valid`` is
low. ``pix_frame_start`` also starts a row, so ``pix_row_start`` may be low or
high with it. There is no backpressure on either edge: every beat must be
taken, and every event must be accepted by the packetizer in the cycle it is
shown.

``clk`` must run at least twice as fast as ``ring_clk``. Within that ratio
either clock may run slower than rated. Outside reset either clock may stop
and restart without a reset. Both clocks must run while a reset is asserted
and until the ring serves core-register words again (Resets).

Pixel stream
------------

A row is ``B`` beats. Beat ``j`` of a row carries columns ``8j`` to ``8j+7``,
pixel k of the beat being column ``8j+k``. Beats are counted from the start
beat of the row (beat 0), and ``pix_valid`` can be low for any number of
cycles between beats. A frame starts with ``pix_frame_start`` and holds at
most 256 rows, numbered from 0.

Framing rules
~~~~~~~~~~~~~

The tile and each lane apply the same rules to the same stream, so that
they always agree on the row and beat of every pixel.

#. After a core reset the tile ignores every beat until a frame start.
#. A frame start is always accepted. It ends the row being received and
   starts row 0 of a new frame.
#. While a frame is being accepted, a row start in cycle ``t`` is
   *correctly spaced* when the previous accepted start (of either kind) was
   in cycle ``t-B`` or earlier. A correctly spaced row start ends the row
   being received and starts the next row.
#. A row start that is not correctly spaced, or that would start row 256,
   is a framing error. It ends the row being received, and the tile accepts
   no beat until the next frame start.
#. A row ends at its beat ``B-1`` or at the next start of either kind,
   whichever comes first. A row that ends before its beat ``B-1`` is
   *cut short* and counts as a framing error. Beats after beat ``B-1`` and
   before the next start are ignored and counted as overrun beats.
#. A beat, or a row start, outside an accepted frame is ignored and not
   counted.

A start counts as one framing error at most, so a cut-short row that ends at
a rejected row start counts once. Framing errors are counted by the top (tile
register ``FRAMING_ERRORS``) and by every lane (lane register
``FRAMING_ERRORS``).

Note that a row whose beats stop short with no following start stays open.
The events that its received beats complete are sent as usual, and the
end-of-row word of the row before it is shown only once the row ends.

Events
~~~~~~

A pixel at row ``r`` and column ``c`` of the quadrant can be an event only
when its whole 3x3 neighbourhood (rows ``r-1`` to ``r+1``, columns ``c-1`` to
``c+1``) was received within one frame: the three rows were accepted in
order in the same frame, and each of them reached column ``c+1`` before it
ended. Border rows and columns therefore never give events, and neither does
the last row of a frame.

Each pixel is corrected with the offset and gain of its column, as held
by the lane that owns the event's centre column (the halo copies for the
columns next to the lane):

.. code-block:: text

   difference = raw - offset                       (signed)
   corrected  = 0                                  if difference <= 0
              = min(4095, (difference * gain) >> 8) otherwise
   corrected  = 0                                  if corrected < PIXEL_THRESHOLD

Gain is unsigned with eight fractional bits, so 256 is a gain of 1.0. The
whole neighbourhood of an event is thresholded with the ``PIXEL_THRESHOLD``
of the lane that owns its centre column. You should program the same
thresholds into all four lanes; where they differ, events within one column
of a lane boundary follow that rule.

A pixel ``p`` is a local maximum when ``p`` is non-zero, ``p`` is greater
than each of its three neighbours in row ``r-1`` and its neighbour at column
``c-1``, and ``p`` is greater than or equal to its neighbour at column
``c+1`` and each of its three neighbours in row ``r+1``. Two local maxima are
never adjacent, in any of the eight directions.

The charge sum is the sum of the nine corrected values of the neighbourhood
(16 bits, at most 36,855). The class counts the electrons of the hit and is
set by the two class thresholds of the lane that owns the column:

==========  ====================================================================
Class       Sum
==========  ====================================================================
3           above ``CLASS3_THRESHOLD``, whatever ``CLASS2_THRESHOLD`` holds
2           above ``CLASS2_THRESHOLD`` and not above ``CLASS3_THRESHOLD``
1           not above either threshold
==========  ====================================================================

Class 3 is decided first, so a sum above ``CLASS3_THRESHOLD`` is class 3 even
when ``CLASS3_THRESHOLD`` is at or below ``CLASS2_THRESHOLD``. In that case no
event is class 2, and every sum that is above ``CLASS3_THRESHOLD`` but not above
``CLASS2_THRESHOLD`` is class 3 rather than 1. This follows the rule that a
sum above the class-three threshold counts as three electrons, and for any
pair of thresholds the class never falls as the sum rises. You should program
``CLASS3_THRESHOLD`` above ``CLASS2_THRESHOLD``.

Class 3 and ``CLASS3_THRESHOLD`` come with the late change, which is applied
to the signed-off lane as an ECO (Mondego-EDT plan, Late change). Before it,
the lane knows classes 1 and 2 only and address 0x102 is unused.

A lane whose ``LANE_MASK`` is set gives no events for the candidates that
meet the mask (Lane registers). Its pixels still reach the neighbouring
lanes as halo columns, so the other lanes find exactly the same candidates
as without the mask. Their events at the east edge can still differ, as
Lane registers describes.

Event record
~~~~~~~~~~~~

==========  =========  =====================================================
Bits        Field      Meaning
==========  =========  =====================================================
``31:30``   class      1, 2 or 3 (0 marks an empty history slot, never sent)
``29:22``   row        row ``r`` of the event
``21:13``   column     column ``c`` across the quadrant
``12:0``    sum        charge sum, saturated at 8,191
==========  =========  =====================================================

The end-of-row word has the row in bits ``29:22`` and zeros elsewhere. It is
shown with ``evt_end_of_row`` high and ``evt_valid`` low.

Event order and framing
~~~~~~~~~~~~~~~~~~~~~~~

Events leave row by row. Within a row they leave in increasing column order.
After the last event of row ``r`` the tile shows one end-of-row word for
``r``, and only then events of row ``r+1``. Rows 0 to ``R-2`` of a frame of
``R`` rows each get exactly one end-of-row word, including the border row 0,
which has no events. The last row gets none. Rows that are accepted after a
framing error get none either, since no row is accepted until the next frame
start. The tile never shows ``evt_valid`` and ``evt_end_of_row`` in the same
cycle, and shows at most one word a cycle.

Row ``r``'s list closes at the latest ``DEADLINE_CYCLES`` (``B-2``, 22 at 48
columns) cycles after the first start of either kind, accepted or not, that
follows the start of row ``r+1`` at the west port. That start is normally
the start of row ``r+2``, and for the last row of a frame it is the next
frame start. Counted at the west port from a start in cycle ``T``, a
candidate that would reach the east port before cycle ``T+B`` is sent, one
that would reach it in cycle ``T+B+2`` or later is dropped, and in between
either outcome is allowed. Candidates of row ``r``
that reach the merge step after it closed are dropped and counted in the
tile register ``EVENTS_DROPPED``. The end-of-row word of a row closed at its
deadline is shown in cycle ``T+B+1`` at the latest. A lane whose candidate
queue is full drops the new candidate and counts it in its register
``CANDIDATES_DROPPED``. When only some of a beat's candidates fit, the
lowest columns are kept. Without contention no candidate is dropped.

Note that a lane queues up to four candidates a beat but sends one a cycle.
A dense row in one lane therefore loses candidates at the full queue once
its burst goes beyond about 20 (``CANDIDATES_DROPPED``). When the next row
follows at once, lane 3 at 48 columns has time for only about 17 candidates
of a row before the deadline, and the rest of those queued are dropped
there (``EVENTS_DROPPED``). A maximum at every other column of lane 3 and
none elsewhere, for example, gives 23 candidates in a row: 3 are dropped at
the queue, 3 at the deadline and 17 are sent.

Repeat rejection
~~~~~~~~~~~~~~~~

The tile keeps, for each frame, the first three candidates of every row
that reach the repeat match (rejected ones included, in column order).
An event of row ``r`` is rejected, counted in ``EVENTS_REJECTED`` and not
sent, when the previous frame holds a kept candidate in row
``r-1``, ``r`` or ``r+1`` whose column differs from the event's by at most
one. Rows of the previous frame after the last row that received an
end-of-row word count as empty. Matching is off while ``MATCH_ENABLE`` is 0,
in the first frame accepted after a core reset, and in a frame whose
previous frame had no row with an end-of-row word.

Latency
~~~~~~~

Latency is counted from the cycle in which the beat that completes an
event's neighbourhood is at the west port (cycle 0) to the cycle in which
its record is at the east port. The beat that completes the neighbourhood
of the pixel at row ``r`` and column ``c`` is the beat of row ``r+1`` that
holds column ``c+1``. Without contention the latency is at most 15 cycles
(the specification allows 17). An event of row ``r`` is without contention
when no other candidate is found in rows ``r-2`` to ``r`` of its frame.

End-of-row words are timed from the cycle in which row ``r+1`` ends at the
west port, which is its beat ``B-1`` or the start that cuts it short.
Without contention, the end-of-row word of row ``r`` is shown at most 16
cycles after that cycle, which is one cycle after the latest event that the
same beat can complete. The word is without contention when row ``r`` holds
at most one candidate and rows ``r-2`` and ``r-1`` hold none. A row that
waits for a missing row-done marker closes at its deadline instead, and
Event order and framing gives the cycle of its end-of-row word.

Register ring
-------------

Ring words
~~~~~~~~~~

Every ring stage shifts in every ``ring_clk`` cycle, and ``ring_in_valid``
marks the cycles that carry a word. The ring never stalls.

==========  =========  ==============================================
Bits        Field      Meaning
==========  =========  ==============================================
``31:30``   command    0 idle, 1 write, 2 read, 3 done
``29:28``   hops       tiles still to pass; 0 means this tile
``27:25``   unit       0 the top, 1 to 4 lanes 0 to 3, 5 to 7 none
``24:16``   address    register address within the unit
``15:0``    data       write data, or read data in a done word
==========  =========  ==============================================

Each tile is one ring segment of six stages: the entry node (unit 0), the
nodes of lanes 0 to 3 (units 1 to 4) and the exit register. A word with
``ring_in_valid`` high at the north edge in ring cycle ``t`` leaves at the
south edge in cycle ``t+6``. The exit register copies every word and
decrements its hop count by one (modulo four), so a word for tile ``k`` of
a chain of four enters with ``hops = k``.

Serving a word
~~~~~~~~~~~~~~

A node serves a word of this tile (``hops`` = 0) whose unit is its own and
whose command is write or read. Serving replaces the command with done and,
for a read, the data field with the register's value. A word that leaves the
tile with its own command was not served, and the host must send it again.
Done and idle words, and words of other tiles or units, pass unchanged.

A word's pass at a node is the rising ``ring_clk`` edge that loads it into
that node's stage, and the node decides at that edge whether it serves the
word. For a word at the north edge in ring cycle ``t``, the pass at unit
``u`` is the edge that begins cycle ``t+1+u``.

===========================  ===================================================
Case                         Outcome
===========================  ===================================================
Write to a used address      served on its pass; the register takes the data
                             through the handshake within ten ``clk`` cycles of
                             the pass
Read of a used address       first pass: unserved, the node opens the handshake;
                             a later pass of the same read (same unit and address)
                             after the sample has arrived: served with the sample
Access to an unused address  served on its pass, even while the node is busy
or a write to a counter      or its core is in reset: a write is ignored, a
                             read of an unused address returns 0
Any other access while the   unserved
node is busy
Word of this tile for        served by the exit register with command done and
unit 5, 6 or 7               data ``0xFFFF``
Other word while the core    unserved, until the core is out of reset and its
behind the node is in reset  handshake is idle
Word during ring reset       the node holds no word; words are lost
===========================  ===================================================

A node is busy from the pass that opens a handshake until the handshake has
closed. With both clocks running, the handshake closes at most ten
``ring_clk`` cycles after that pass (five or six at the rated clocks).
After a read opens it, the node keeps the sample with its address until
the same read collects it or until ``READ_HOLD_CYCLES`` (256) ring cycles
have passed after the sample arrived. While it holds a sample, every other
access to its core registers is unserved. A read whose sample has arrived
is collected by its next pass even before the handshake has closed. The
host must therefore send an unserved read again within 200 ring cycles of
it leaving the tile.
Accesses to unused addresses and writes to counters open no handshake and
are served even while the node is busy or its core is in reset. A stream of
reads to one node always progresses, because the node takes the next read
once the previous sample has been collected.

Core-register handshake
~~~~~~~~~~~~~~~~~~~~~~~

Each node reaches its unit's core-domain registers through a four-phase
request and acknowledge handshake with a two-flop synchroniser on each side.
The node loads the command, address and data flops of the handshake, then
raises the request. These flops have no reset and keep their value while the
ring is in reset, so a core side that has seen the request always applies an
intact access. The core side acts once on each rising request: it applies a
write or samples a read, then raises the acknowledge. The node drops the
request when it sees the acknowledge, and the core side drops the
acknowledge when it sees the request low.

A core reset aborts the handshake and discards a sample that the node holds:
the core side drops the acknowledge and takes a new request only after it
has seen the request low. The node sees a
ring-domain copy of the core reset, which is released only after the core
has left reset. While that copy is asserted the node drops the request and
leaves core-register words unserved, and afterwards it waits for the
acknowledge to be low before it opens a new handshake. A ring reset alone
clears the node and the request, and the core side completes the access that
it has already seen.

Resets
~~~~~~

=========================  ===========================================================
Reset                      Effect
=========================  ===========================================================
``rst_n`` alone            pipeline, queues, counters, framing state, frame history
                           state and every core register return to their reset
                           values; beats are ignored until the next frame start;
                           the ring keeps running and leaves core-register words
                           unserved
``ring_rst_n`` alone       every ring node, the exit register and the ring side of
                           each handshake are cleared; core registers keep their
                           values and pixel processing continues
both                       both of the above
=========================  ===========================================================

Each reset must be held low for at least three ``ring_clk`` periods and ten
``clk`` cycles (120 ns at the rated clocks), with both clocks running.

Both resets are asserted asynchronously and released through synchronisers,
so their ends are seen at the ports with a fixed delay:

* The tile takes beats again from the ``RESET_RELEASE_CYCLES`` (8) th rising
  ``clk`` edge after the first edge that samples ``rst_n`` high. A frame
  start in that cycle is accepted. Beats before it are ignored.
* The ring passes and serves words again from the eighth rising
  ``ring_clk`` edge after the first edge that samples ``ring_rst_n`` high.
  Words presented before then may be lost or pass unserved.
* Core-register words are unserved while the ring copy of ``rst_n`` is
  asserted, which ends at most eight ``ring_clk`` cycles after the ``clk``
  edge from which the tile takes beats again.
* A core-register word whose pass is at the first or second rising
  ``ring_clk`` edge after ``rst_n`` falls may still be served, but a write
  served then is not applied, and the register holds its reset value after
  the reset. From the third edge on, such words are unserved.

Register writes and the pixel stream are not ordered: a pixel, candidate or
event that is processed within ten ``clk`` cycles of a write's pass may see
the old or the new value. You should program calibration, thresholds and
``MATCH_ENABLE`` between frames.

The class thresholds are read only by the lane's class compare, which
classes a candidate as the lane loads it into its output register, the
register that drives ``cand_data``. A write to a class threshold takes effect
at one ``clk`` edge. A candidate that is loaded into the output register at
that same edge is classed with the old value, and every candidate loaded at
a later edge with the new value. A candidate is never classed with a mix of
old and new bits, and in each lane the candidates classed with the new value
all leave after those classed with the old one. At the east edge, an event
whose lane sent it before the write's pass has the old class, one sent more
than ten ``clk`` cycles after the pass has the new class, and one sent in
between has either, in that order. Writes to ``CLASS2_THRESHOLD`` and
``CLASS3_THRESHOLD`` take effect at separate edges, and candidates between
them are classed with one new and one old value.

A write to ``PIXEL_THRESHOLD`` takes effect at one ``clk`` edge, for the
threshold and ``LANE_MASK`` together. The edges of a beat are counted from
its cycle at the west port, as for the latency. The lane thresholds the
beat's pixels at the edge that begins the beat's cycle 5, and it loads the
pair flags of the candidates that the beat completes at the edge that begins
cycle 8, which decides whether they are queued. A beat thresholded at the
write's edge meets the old threshold, and a candidate whose pair flags are
loaded at that edge meets the old mask. Beats and candidates at any later
edge meet the new values. At the ports, a candidate whose completing beat is
at the west port eight or more cycles before the write's pass meets the old
mask, and one whose beat comes more than two cycles after the pass meets the
new mask. In between, candidates meet either value, and in each lane all
those that meet the new value come after all those that meet the old one.

Lane registers (units 1 to 4)
-----------------------------

All lane registers are in the core domain and reset by ``rst_n``. Addresses
not listed read 0 and ignore writes, and so do the bits of an address that
no register in the table holds (bits 15:12 of ``OFFSET[i]``, for example).

========================  ==========  =====  ======  ======================================
Name                      Address     Bits   Reset   Meaning
========================  ==========  =====  ======  ======================================
``OFFSET[i]``             0x000 + i   12     0       offset of local column i
``GAIN[i]``               0x080 + i   10     256     gain of local column i (1.0 = 256)
``PIXEL_THRESHOLD``       0x100       12     0       bits 11:0, corrected values below it become 0
``LANE_MASK``             0x100       1      0       bit 15, 1 discards the lane's candidates
``CLASS2_THRESHOLD``      0x101       16     0xFFFF  sums above it are class 2
``CLASS3_THRESHOLD``      0x102       16     0xFFFF  sums above it are class 3
``CANDIDATES_FOUND``      0x110       16     0       candidates put into the lane queue
``CANDIDATES_DROPPED``    0x111       16     0       candidates dropped at a full queue
``FRAMING_ERRORS``        0x112       16     0       framing errors seen by the lane
``OVERRUN_BEATS``         0x113       16     0       beats ignored after beat ``B-1``
========================  ==========  =====  ======  ======================================

Local column ``i`` (0 to ``C+1``) of lane ``L`` is quadrant column
``L*C - 1 + i``. Entries 0 and ``C+1`` are the halo columns, which the host
programs with the neighbouring lane's values. Counters are read-only, wrap at
16 bits and ignore writes.

The class thresholds take and read back all 16 bits. ``CLASS3_THRESHOLD``
resets to 0xFFFF, which is above the largest charge sum (36,855), so no
event is class 3 after a core reset until the host writes a lower value.
Any value of 36,855 or more keeps class 3 off in the same way.

``LANE_MASK`` switches one lane's candidates off, for example over a damaged
or noisy region of the sensor, while the other lanes run on. It is bit 15 of
the register at 0x100 and shares it with ``PIXEL_THRESHOLD``, so a write to
0x100 sets both, and you must give the threshold with every change of the
mask. A read of 0x100 returns the mask in bit 15 and the threshold in bits
11:0.

Each candidate meets the mask that is in force at the edge that loads its
pair flags (Resets), and that value alone decides what the lane does with
it:

* a candidate that meets 1 is discarded. It is not queued, sent or counted
  in ``CANDIDATES_FOUND`` or ``CANDIDATES_DROPPED``, and it never reaches
  the merge step or the repeat match;
* a candidate that meets 0 is queued and counted, and is then sent, rejected
  as a repeat or dropped at the list deadline like any other. This holds
  even when it enters the lane queue or leaves the lane after the mask has
  been set, so a lane can still send events after a read of 0x100 has
  returned bit 15 set;
* the lane still sends its row-done markers, so every row gets its
  end-of-row word, for the same rows and in the same order as without the
  mask. The word can be shown earlier, because discarded candidates no
  longer go ahead of the lane's marker;
* the lane still corrects and thresholds its pixels and counts
  ``FRAMING_ERRORS`` and ``OVERRUN_BEATS``.

The other lanes find and queue exactly the same candidates as without the
mask, halo columns included. Their events at the east edge can still
differ, because a discarded candidate takes no part in the top's work on
the row:

* it takes no history slot. An event of the next frame that it would have
  rejected is sent, and a later candidate of its row that it would have
  kept out of the first three slots is kept and can reject an event of the
  next frame (Repeat rejection);
* it uses no merge cycle. Candidates of the lanes after it that the list
  deadline would drop behind it can be sent (Event order and framing).

These differences are part of the design. The mask acts inside the lane,
and the top sees only what the lane sends, so the tile behaves as if the
masked candidates had never been found.

The mask resets to 0, so after a core reset every lane runs as in release
1.0. A release 1.0 host sees two differences at 0x100. A write with bit 15
set now masks the lane, until a core reset or a write with bit 15 clear.
A read now returns bit 15 as written, where release 1.0 read 0 in bits
15:12, so a host that writes 0xFFFF and checks the read-back reads 0x8FFF,
and its register self-test fails. Bits 14:12 are still ignored and still
read 0, so only bit 15 changes behaviour. Such a host must keep bit 15
clear in every write to 0x100.

Tile registers (unit 0)
-----------------------

All tile registers are in the core domain and reset by ``rst_n``. Addresses
not listed read 0 and ignore writes, and bits 15:1 of ``MATCH_ENABLE`` ignore
writes and read 0.

=====================  ========  =====  =====  ==================================
Name                   Address   Bits   Reset  Meaning
=====================  ========  =====  =====  ==================================
``MATCH_ENABLE``       0x000     1      1      repeat rejection on
``EVENTS_SENT``        0x010     16     0      event records shown at the east edge
``EVENTS_REJECTED``    0x011     16     0      events rejected as repeats
``EVENTS_DROPPED``     0x012     16     0      candidates dropped at the deadline
``FRAMING_ERRORS``     0x013     16     0      framing errors seen by the top
=====================  ========  =====  =====  ==================================

Lane ports
----------

The lane's ports are the tile's interfaces as they reach one lane. Every lane
input is registered at the lane boundary except the ring inputs, and every
output comes from a flop.

========================  =====  ========  ================================================
Port                      Dir    Clock     Meaning
========================  =====  ========  ================================================
``clk``                   in     --        core clock
``rst_n``                 in     clk       core reset, synchronous, active low
``ring_clk``              in     --        ring clock
``ring_rst_n``            in     ring_clk  ring reset, synchronous, active low
``ring_core_rst_n``       in     ring_clk  ring-domain copy of the core reset, active low
``lane_index[1:0]``       in     static    the lane's position, 0 (north) to 3 (south)
``pix_valid``             in     clk       broadcast beat, as at the tile's west edge
``pix_row_start``         in     clk       
``pix_frame_start``       in     clk       
``pix_data[95:0]``        in     clk       
``cand_valid``            out    clk       a candidate or marker is sent
``cand_marker``           out    clk       the word is a row-done marker
``cand_parity``           out    clk       frame parity of the candidate or marker
``cand_data[31:0]``       out    clk       candidate record; for a marker only the 8-bit row field
``cand_credit``           in     clk       one skid entry was freed at the top
``ring_in_valid``         in     ring_clk  ring word from the previous node
``ring_in_data[31:0]``    in     ring_clk  
``ring_out_valid``        out    ring_clk  ring word to the next node
``ring_out_data[31:0]``   out    ring_clk  
``scan_en``               in     --        scan shift enable
``test_mode``             in     --        test mode
``scan_in[8:0]``          in     --        scan chain inputs
``scan_out[8:0]``         out    --        scan chain outputs
========================  =====  ========  ================================================

A lane sends one word a cycle at most, and only with a credit. It starts
with ``SKID_DEPTH`` credits after reset, spends one for each word sent and
gains one for each cycle in which its registered ``cand_credit`` is high.
It may send in a cycle in which that registered input is high, even with no
credit left. The loop from a word in the lane's output register to the next word sent
with the same credit is four cycles, so four credits sustain one word a
cycle. The lane's ``pix_valid`` input register is reset, so that the top and
the lanes see the same first beat after a core reset.

A lane ends row ``r+1`` at its own last captured beat (beat ``(L+1)*C/8``,
or ``B-1`` for lane 3) or at the next start, whichever comes first. It then
sends the row-done marker of row ``r`` after its last candidate of row ``r``,
for every row ``r`` from 0 that has a following row in the frame. A framing
error that ends row ``k`` sends the marker of row ``k-1`` only. The marker is
never dropped.
