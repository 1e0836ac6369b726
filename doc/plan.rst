Mondego-EDT plan
================

Mondego-EDT is the event detector tile of a counting-mode electron camera
readout chip. The chip carries four tiles, one for each 256-row sensor
quadrant. A tile takes a beat of eight 12-bit pixels each core cycle,
corrects each pixel with the offset and gain of its column, finds
single-electron hits as 3x3 local maxima, classes each hit by its 3x3 charge
sum, rejects hits that repeat an event of the previous frame, and sends at
most one 32-bit event record a cycle to the packetizer.

The tile is built in sky130A with the sky130_fd_sc_hd library at 83.3 MHz,
as two levels. The lane partition ``edt_lane`` is hardened once and placed
four times, as ``u_lane0`` in the north to ``u_lane3`` in the south. The top
``edt_tile`` holds the pixel input and broadcast, the merger, the repeat
match, the four history banks (``history_bank`` wrappers ``u_bank0`` to
``u_bank3`` around ``sky130_sram_2kbyte_1rw1r_32x512_8``), the ring's entry
node and exit register, and the reset synchronisers.

This plan is the specification of the units, the latency, the resets, the
clocks, scan and the floorplan. Ports, stream rules, the record and ring
word formats, the register map and the serving rules are specified in
Mondego-EDT interface, and this plan refers to them there. A measured
figure is given with the name of the run that measured it and the commit it
was run on. A figure marked as an estimate either comes from the plan or
rests on ideal clocks or on the SRAM's typical-only timing model, and it is
replaced as runs produce the measured figure.

Sizes
-----

The sizing parameter is ``LANE_COLUMNS`` (C below) in the package
``edt_pkg``. It can be set from 48 to 80 in steps of 8, and the design is
built with C = 48. A beat carries eight pixels and a quadrant row has 4C of
them, so a row is B = C/2 beats and takes B cycles. A frame has at most 256
rows.

=======================================  ===============  ========
Quantity                                 Formula          C = 48
=======================================  ===============  ========
Quadrant width (columns)                 4C               192
Beats per row, B                         C/2              24
Row time                                 B x 12.0 ns      288 ns
Frame time, 256 rows                     256 B cycles     73.7 us
Beats captured by lanes 1 and 2          C/8 + 2          8
Cycles a lane idles in each row          B - (C/8 + 2)    16
Local columns of a lane                  C + 2            50
List deadline (``DEADLINE_CYCLES``)      B - 2 cycles     22
=======================================  ===============  ========

Lanes 0 and 3 have no outer neighbour and capture one beat fewer. A lane
processes each captured beat in one cycle, so its work never queues and
eight pixels a cycle are sustained at all sizes.

The planned value of C was 64, with an estimate of 18,000 cells for a lane,
and C was to be set to the value in range nearest that estimate if the first
synthesis came out far from it. The first synthesis of the complete lane
gave 29,272 cells at 64 columns and 26,361 at 48 (see the run record Lane
width). Only the parts that scale with the columns shrink (calibration, line
buffers and the calibration select), while the eight pixel correctors and
the window logic stay the same. A narrower lane is therefore always nearer
the estimate, and C is 48.

Latency
-------

Latency is counted as in Mondego-EDT interface, Latency: from the west-port
cycle of the beat that completes a pixel's neighbourhood (cycle 0) to the
cycle in which its record is at the east port. In the table a stage's cycle
is the cycle in which its register holds the candidate.

=====  ==================================================  =====
Cycle  Stage                                               Level
=====  ==================================================  =====
1      Input register at the west pins                     top
2      Lane input register                                 lane
3      Offset subtract, coefficient select                 lane
4      Gain multiply, partial products reduced             lane
5      Final add, clamp, pixel threshold                   lane
6      Window register (new beat and two stored rows)      lane
7      Local-maximum flags, column sums, validity          lane
8      3x3 sums                                            lane
9      Compaction into the lane FIFO                       lane
10     Lane output register, class compare                 lane
11     Skid register beside the merger                     top
12     Merge step                                          top
13     Repeat match                                        top
14     East output register                                top
=====  ==================================================  =====

The planned pipeline takes 14 cycles. An uncontended event can also lose one
merge cycle, either to a row-done marker ahead of it in its own lane or to
the end-of-row word of the previous row, but never two. A lane sends the
marker of row r when row r+1 ends at the lane, while its candidates of row
r+1 come only with the beats of row r+2. A marker and a candidate therefore
meet only when row r+1 ends early at the start of row r+2, and every lane
that ends the row early does so at that same start beat. The markers that
finish a row thus reach the merge step in the cycle that makes its
end-of-row word, and a candidate behind them loses only that cycle. The
worst uncontended latency is 15 cycles, against the specification's 17.

The two spare cycles can pay for a repeater register on the lane-to-merger
wires, which also adds a skid entry (see Skid buffers and merge step), or
for a fourth correction stage. Any other use of them changes the
architecture.

Lane
----

Capture window
~~~~~~~~~~~~~~

Lane L (``lane_index``) owns quadrant columns L*C to L*C+C-1 (48L to
48L+47) and keeps one halo column on each side. Its local columns 0 to C+1
are numbered as in Mondego-EDT interface, Lane registers. With j0 = L*C/8
(6L), the lane captures beats j0-1 to j0+C/8 of each row (6L-1 to 6L+6) and
keeps only the halo column from the two outer beats. It also sees the start
flags of all beats, so that its frame tracker follows the same stream as the
top's.

The window of beat j holds ten columns: the beat's eight and the last two of
beat j-1. With it the lane evaluates centres 8j-1 to 8j+6 of the row above,
which are the centres whose right-hand neighbour the beat brings. Of these
it keeps the columns it owns: seven in beat j0, eight in each following beat,
and one (column L*C+C-1) in the halo beat j0+C/8. Each owned column is
therefore evaluated once, by the beat named in Mondego-EDT interface,
Latency.

Correction
~~~~~~~~~~

Stage 3 selects the offset and gain of the beat's eight columns by the
beat's position and subtracts the offset. Stage 4 multiplies the difference
by the gain and reduces the partial products to two rows. Stage 5 adds them,
drops the eight fractional bits, clamps the result to 4095 and sets values
below ``PIXEL_THRESHOLD`` to 0, as in Mondego-EDT interface, Events.

Calibration is C+2 offsets of 12 bits and C+2 gains of 10 bits (50 of each),
held in core-domain flops and reset to offset 0 and gain 256 (1.0). The halo
entries are separate copies that you program with the neighbour lane's values.
Each lane holds its own ``PIXEL_THRESHOLD`` and ``CLASS2_THRESHOLD`` (and
``CLASS3_THRESHOLD`` after the late change), and the host writes all four
lanes. A lane thresholds its halo columns with its value
too, so the whole neighbourhood of an event follows the threshold of the lane
that owns its centre column.

Line buffers and neighbourhood validity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two rows of C+2 (50) corrected 12-bit values are kept in flops without reset.
The window register of stage 6 takes the new beat together with the two stored
rows at the same ten columns, and stage 5's result replaces the oldest row at
the beat's columns.

A row can end before its last beat, and the buffers are not reset, so the
lane records for each stored row how many beats of it were received (a
prefix, because beats arrive in order) and whether the rows in the window
are consecutive accepted rows of the current frame. A centre at row r-1 and
column c is a candidate only if rows r-2, r-1 and r are consecutive rows of
the current frame and rows r-2 and r-1 both reached column c+1. Row r holds
column c+1 because its beat is the one being evaluated. Values beyond the
end of a cut-short row, or left from an earlier frame, can therefore never
reach a candidate. Stage 7 forms this validity mask beside the local-maximum
flags.

Local maximum, sum and class
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stage 7 compares each centre with its eight neighbours by the rule of
Mondego-EDT interface, Events, and adds the three values of each of the ten
columns. Stage 8 adds three column sums into the 16-bit 3x3 sum of each
centre. Two maxima are never adjacent, so a beat gives at most one candidate
from each pair of neighbouring centres, which is four.

The class is decided once per candidate, as it leaves the lane FIFO, by one
comparator against ``CLASS2_THRESHOLD``, and after the late change by a
second against ``CLASS3_THRESHOLD``. The 16-bit sum is carried through
the FIFO for this compare and saturated at 8,191 for the record at the same
place. Class 0 never leaves the lane.

Compaction and lane FIFO
~~~~~~~~~~~~~~~~~~~~~~~~

Stage 9 writes the beat's candidates into consecutive entries of the lane
FIFO (``candidate_queue``) in column order, up to four a cycle. Each entry
holds the row, the frame parity, the beat slot, the centre's offset in the
beat and the 16-bit sum, from which the lane output rebuilds the quadrant
column. When only some of a beat's candidates fit, the lowest columns are
written and the rest are dropped and counted in ``CANDIDATES_DROPPED``.

The FIFO has ``LANE_QUEUE_DEPTH`` (16) entries. It is sized for a dense burst
in one lane:

* A burst of n candidates at four a beat, sent on at one a cycle, leaves a
  backlog of about 3n/4 + 1 entries. Sixteen entries therefore pass a burst
  of 20 candidates, five full beats, without loss.
* The merge step passes one word a cycle for the whole tile, and a row closes
  at its deadline. At the minimum row spacing the first candidate of row r in
  lane 3 reaches the merge register 3C/8 + 12 cycles (30) after row r+1
  starts, and the row's end-of-row word is there at the latest 2B - 1 cycles
  (47) after it. Lane 3 alone can therefore pass about 5C/8 - 13 candidates
  of one row, which is 17.
* At 48 columns the deadline, not the FIFO, limits a dense row in one lane,
  because 17 is below the 20 that the FIFO passes. The candidates lost at
  the deadline are counted as dropped. At 64 columns and more the FIFO would
  have been the limit.

Row-done markers do not take FIFO entries. A marker waits in a separate
marker store of ``LANE_MARKER_DEPTH`` (4) entries, with its row, its parity
and the FIFO position that it follows, so a full FIFO never blocks one and no
marker is dropped. A lane writes a marker once a row, and a marker has left
the lane at most 16 + 4 cycles after its row's deadline, when the entries
ahead of it have been dropped at one a cycle. Row r's deadline falls no later
than B - 2 cycles after row r+2 starts, and marker r+3 is written at least
2B cycles after that start, so marker r is gone by then for all row lengths
in range, and four entries leave one spare.

Output and credits
~~~~~~~~~~~~~~~~~~

The lane sends one word a cycle at most, a candidate or a marker, by the
credit rules of Mondego-EDT interface, Lane ports. A marker that is due goes
ahead of the FIFO head. Stage 10 reads the FIFO head, compares the sum with
the threshold, builds the record and loads the lane output register, from
which the ``cand_`` outputs are driven.

Row framing
~~~~~~~~~~~

Each lane runs a ``frame_tracker`` of its own on the broadcast flags with the
rules of Mondego-EDT interface, Framing rules, so that the lanes and the top
agree on the row and beat of each pixel. A row ends at the lane at the lane's
last captured beat (beat (L+1)*C/8, which is 6L+6, or B-1 for lane 3), or at
the start that cuts the row short if that comes first. The lane then writes
the marker of the previous row, for each row that has a following row in the
frame. The marker goes behind the candidates of a row's last beat, or ahead of
those of a start beat, since those belong to the next row. The lane counts
framing errors in ``FRAMING_ERRORS`` and beats after beat B-1 in
``OVERRUN_BEATS``.

Ring node and registers
~~~~~~~~~~~~~~~~~~~~~~~

The lane's ``ring_node`` is one ring stage. The ring inputs are the one
exception to registering the lane inputs at the boundary, so that a lane
adds one stage to the ring and not two. The node decodes the address in the
ring domain (``lane_register_decoder``), so that an unused address is served
on its pass, and it reaches the core-domain registers through the handshake
of Mondego-EDT interface, Core-register handshake. Accesses to unused
addresses and writes to the counters are decided in the ring domain and open
no handshake. The registers are those of Mondego-EDT interface, Lane
registers.

Counters
~~~~~~~~

Four 16-bit counters (``CANDIDATES_FOUND``, ``CANDIDATES_DROPPED``,
``FRAMING_ERRORS``, ``OVERRUN_BEATS``) count up to four events in one cycle
where a beat gives that many, and wrap.

Clock gates
~~~~~~~~~~~

The lane has three ``clock_gate`` wrappers around ``sky130_fd_sc_hd__sdlclkp``,
each with its test enable on ``test_mode``:

* the beat pipeline, open from the first captured beat of a row until the
  last one has left stage 9;
* the calibration and threshold registers, open for a ring write;
* the FIFO and the marker store, open for a write.

Each enable is forced on while the core reset is asserted, so that gated
flops see the synchronous reset.

Top
---

Input register and broadcast
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pixel_input`` registers the ``pix_`` ports at the west pins (cycle 1) and
drives the registered beat on one broadcast bus along the west strip to the
``pix_`` pins of the four lanes. The top's ``frame_tracker`` works on the
registered beat and gives the row starts, frame starts, row numbers and frame
parity that the merger, the deadline and the prefetch use.

Skid buffers and merge step
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has a ``skid_buffer`` of ``SKID_DEPTH`` entries beside the merger,
clock gated on a write or a pop. The lane sends only against credits, and
the depth equals the number of cycles in the credit loop, so that one lane
can send one word every cycle:

=====  ==========================================================================
Cycle  Credit loop
=====  ==========================================================================
n      The lane output register holds word A on the ``cand_`` wires.
n+1    The skid register holds A, and the merge step pops it.
n+2    The skid buffer's credit register drives ``cand_credit``.
n+3    The lane's input register holds the credit. The lane may send a word.
n+4    The lane output register holds that word.
=====  ==========================================================================

The loop is four cycles, so ``SKID_DEPTH`` is 4. Both sides of each
lane-to-top path then start and end at a register, which keeps the lane
budgets simple. A register added on the ``cand_`` wires or on ``cand_credit``
adds a cycle to the loop and must add a skid entry.

The merge step (``merger``) serves the oldest open row. Each lane's words
arrive in column order and the lanes own increasing column ranges, so the
smallest head is the head of the first lane that has not finished the row.
In each cycle the step takes all markers of the oldest row from the lane
heads, emits the candidate at that head, and loads the merge register (cycle
12). A lane without a head that has not sent its marker holds back all
lane after it.

Event framing and deadline
~~~~~~~~~~~~~~~~~~~~~~~~~~

Row r opens at the merger when row r+1 starts, and closes when its four
markers have passed the merge step or at its deadline, whichever comes
first. In the cycle in which it closes, the merge step emits the end-of-row
word and no candidate. Words of a closed row that later reach a skid head
are popped there. The candidates among them are counted in
``EVENTS_DROPPED``. Word order and the end-of-row rules at the port are those
of Mondego-EDT interface, Event order and framing.

The deadline is ``DEADLINE_CYCLES`` (B - 2, see Sizes) cycles after
the first start of either kind, accepted or not, that follows the start of
row r+1. That is normally row r+2's start, and for the last row of a frame
the next frame start. A frame start may follow a row start by less than B
cycles, so two deadlines can be pending at once, and the merger keeps one
for each open row. With S the start that arms row r's deadline, B - 2 lies
between two bounds:

* Without contention row r+1 ends at all lanes by S, and the markers of row
  r reach the merge register by S+12. The deadline puts the end-of-row word
  there at S+B-1, which leaves B-13 cycles (11) for words held back by
  contention.
* The merger holds two open rows. Row r+2 opens when row r+3 starts, which is
  at least B cycles after S, because S is at or before row r+2's start and a
  row start must follow the previous accepted start by B cycles. A deadline
  of B - 2 closes row r at least two cycles before that. The prefetch at row
  r+3's start, which reloads the set that row r uses, writes its first entry
  five cycles after that start, later still.

The spacing rule of Mondego-EDT interface, Framing rules, is what makes both
bounds hold: at most rows r and r+1 are open at the merger, and at most one
prefetch is under way, because prefetches start only at accepted row starts.

History banks and addressing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bank b holds the rows with ``row % 4 == b``. The address is
``{frame_parity, row[7:2], slot[1:0]}``, which gives each row three event
slots in each of the two frames (slot 3 is spare). Port 0 writes the current
frame and port 1 reads the previous one. Within a frame the two ports
therefore never address the same word. The last writes of a frame can meet
the next frame's prefetch of rows 0 and 1, which read that frame's parity,
but those sets serve only row 0, which has no candidates, and the first set
in use (row 2) is read from 2B cycles after the start, long after those
writes. The macro's undefined read of a word being written is therefore
never used. Only the class and the column of a candidate are stored, at their
record positions.

=========================================  ===============  ========
Quantity                                   Formula          C = 48
=========================================  ===============  ========
Highest quadrant column                    4C - 1           191
Column bits needed (record field: 9)       ceil(log2(4C))   8
Row bits in the address                    256 rows / 4     6
Words used in a bank                       2 x 64 x 3       384
Port-0 writes per bank, per 4B cycles      3                3
Port-1 reads per row start, per bank       3                3
=========================================  ===============  ========

The addressing does not depend on C, and the 9-bit column field holds any
quadrant width in range (319 at C = 80).

Prefetch
~~~~~~~~

When row r+1 starts (and it is not a frame start), ``history_prefetch`` reads
through port 1 the three slots of rows r-1, r and r+1 of the previous frame,
which lie in three different banks. Only the column and a valid bit (class
not 0) of each entry are kept, in two sets chosen by the low bit of row r.
Entries of the fourth bank, of rows before row 0 and of rows after the last
row of the previous frame that received an end of row are written empty.

The timing, counted from the start at the west port (cycle 0), is:

=====  =============================================================================
Cycle  Prefetch step
=====  =============================================================================
1      The top's frame tracker accepts the start. The prefetch registers the row
       number and the parity of the previous frame.
2      The read request is registered. The banks to read are chosen from the
       written flag and the last row of that parity as they stand in this cycle.
3-5    The read address registers hold slots 0, 1 and 2, and the SRAMs take each
       at the end of the cycle.
4-6    Read data leaves ``dout1`` after the falling edge and is registered beside
       the pins at the end of the cycle.
5-7    The set entries are written at the end of the cycle.
=====  =============================================================================

The set is complete from cycle 8. The earliest candidate of row r is matched
while it is in the merge register, in cycle 12, which leaves four cycles.

After cycle 2 the prefetch uses only its own copies: the parity in the read
address and the bank choice in the read enables, which follow the reads to
the set entries. A frame start can come one cycle after the row start. The
new frame has the parity being read, so its start clears the written flag
of that parity. The start is accepted in cycle 2 at the earliest, and the
cleared flag is seen from cycle 3, after the request has been made. The set
is therefore loaded as the request found the previous frame, and the
candidates of row r that the cut row completes are matched against it.

Repeat match
~~~~~~~~~~~~

``repeat_match`` compares the candidate's column with the nine valid entries
of its row's set, and rejects it when one lies within one column, as in
Mondego-EDT interface, Repeat rejection. Matching is off while
``MATCH_ENABLE`` is 0. It is also off in the first frame after a core reset
and after a frame without any end-of-row word, because the prefetch then
finds no written row and leaves the set empty. The result and the word are
loaded into the match register (cycle 13).

History writes
~~~~~~~~~~~~~~

``history_writer`` takes words from the match register. It writes the first
three candidates of row r that reach it, rejected ones included, into slots 0
to 2 of bank ``r % 4`` at the frame parity that the word carries. At the
row's end-of-row word it fills the unused slots with empty entries (class 0),
so each row that gets an end of row has all three slots written. Within a
frame a bank's rows are four rows apart, at least 4B cycles, so the fill of
one row never meets the next write to that bank. Across a frame start the
older frame's last writes end by B+3 cycles after the start, and the new
frame's first write comes B+13 cycles after it at the earliest. The write registers sit in the strips
beside the ``din0`` pins. The writer also keeps, for each frame parity,
whether any row received an end of row and the last row that did, for the
prefetch. A frame start clears the written flag of its own parity. Each
kept end-of-row word overwrites the last row of its parity, and a frame's
end-of-row words reach the writer in row order. Once a new frame has
written its first row, the last row is therefore that frame's own, even
when an older frame of the same parity had more rows. Until then the
cleared written flag hides the old value.

A frame's words can still be on their way to the writer when the next frame
starts, and the end-of-row word of row R-2 of an R-row frame can still be. They
count for their own frame. A frame start of their parity, however, makes them two frames
old, and from then on they must write nothing and must not mark their parity
as written. Each word therefore carries a keep flag, which is set when its
row opens at the merger. A frame start clears the flag of every word of its
parity in the cycle in which it is seen, wherever the word is:

==============================  ==============================================
The word is                     The flag is cleared by
==============================  ==============================================
in an open row at the merger    ``merger``, in the row's entry
at the merge step               ``merger``, as it loads the merge register
in the merge register           ``repeat_match``, as it loads the match register
in the match register           ``history_writer``, before it writes or updates
                                the written flag and the last row
==============================  ==============================================

A word without the flag still steps through its row's slots, and its
end-of-row word still starts the fill, but neither writes. Writes that the
writer has already issued (the write register and the fill of the remaining
slots) complete after such a start. They are never read, because the new
frame rewrites every slot of each row that gets an end of row before a
prefetch can read that row, and its rows after the last of them count as
empty.

Event output
~~~~~~~~~~~~

``event_output`` loads the east output register (cycle 14) at the east pins.
A candidate that was not rejected is shown with ``evt_valid``, and an
end-of-row word with ``evt_end_of_row``. The tile counts events sent,
rejected and dropped, and framing errors, in the registers of Mondego-EDT
interface, Tile registers.

Ring entry node, tile registers and exit register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tile_registers`` holds the entry node (unit 0), a ``ring_node`` like the
lanes', together with ``MATCH_ENABLE`` and the tile's counters. ``ring_exit``
is the last stage of the tile's segment. It decrements the hop count of each
word and serves words of this tile for units 5 to 7 with command done and
data ``0xFFFF``. With the four lane nodes, a tile adds six ring stages.

Reset synchronisers and distribution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``reset_control`` in the west strip holds three ``reset_synchroniser``
instances: the core reset on ``clk``, the ring reset on ``ring_clk``, and the
ring-domain copy of the core reset on ``ring_clk``. The copy takes the
synchronised core reset as its asynchronous input and passes an
asynchronously cleared hold stage, so it asserts with ``rst_n`` and is
released only after the core.

The core reset then passes a chain of ``RESET_RELEASE_CYCLES`` - 2 (six)
distribution registers, the last of them at each lane's boundary and at the
same depth for the top's logic, so that the four lanes and the top leave
reset in the same cycle. With the synchroniser's two edges, the chain sets the
release delay that Mondego-EDT interface, Resets, gives at the ports. The
lanes' and the top's ``pix_valid`` input registers are reset as well, so that
all of them see the same first beat. The ring resets pass one distribution
register and the lane's boundary register.

In ``test_mode`` the synchronisers pass their input straight through, so that
no flop that scan shift toggles drives an asynchronous reset.

Framing errors
--------------

The rules are those of Mondego-EDT interface, Framing rules. The top and
each lane apply them to the same beats, and each counts the errors. The
outcome inside the tile is:

====================================  ===========================================================  =============================================================
Case                                  Lanes and top                                                Events
====================================  ===========================================================  =============================================================
Row cut short by an accepted start    The row ends at the start, and the lanes send the markers    Centres whose neighbourhood reaches past the row's last beat
                                      of the previous row there.                                   give no candidate. The previous row closes as usual.
Frame start                           Always accepted. It ends the row being received, which is    The ended row gets no end of row and its slots are not
                                      the frame's last row, and starts row 0.                      written. The row before it closes as usual.
Row start not correctly spaced, or    The row being received ends there, and the lanes send only   As for a frame start. The previous frame's last written row
one that would start row 256          the marker of the row before it. Top and lanes accept no     bounds the matching of the next frame.
                                      beat until the next frame start.
Beat after beat B-1                   Ignored, counted in ``OVERRUN_BEATS``. Not a framing error.  None.
Beat or row start outside an          Ignored and not counted.                                     None.
accepted frame
====================================  ===========================================================  =============================================================

Each open row still closes by its markers or its deadline, so an error never
stalls the merger. A row whose beats stop with no following start stays open
at the lanes and the merger, and its last events leave only when the next
start arrives.

Resets
------

Each reset is asserted asynchronously at its synchroniser and released
through it, then through the distribution registers of Reset synchronisers
and distribution. All resets behind the synchronisers are synchronous. The behaviour seen at the ports is in Mondego-EDT interface,
Resets.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset clears the pipeline valid bits, the FIFO, marker and skid
pointers, the credits (back to ``SKID_DEPTH``), the merger's open rows and
deadlines, the prefetch and writer state with the record of written frames,
the counters, and all core registers. The line buffers, the FIFO entries,
the skid data and the SRAMs keep their contents, which the cleared pointers
and validity make unused. After release the tile ignores beats until a frame
start, and the first frame is not matched.

The ring copy asserts with ``rst_n``. The nodes then drop the request,
discard a held read sample and leave core-register words unserved. The core
side of each handshake drops its acknowledge and takes a new request only
after it has seen the request low. When the copy is released, each node waits
until it sees the acknowledge low and then serves as usual.

Ring reset alone
~~~~~~~~~~~~~~~~

A ring reset clears the entry node, the four lane nodes and the exit register,
including the request, the held sample and its hold counter. The command,
address and data flops of each handshake have no reset and keep their value,
so a core side that has seen the request applies an intact access, and it
drops the acknowledge when it sees the request low. Words in the ring are
lost, and the host sends them again. Core registers and pixel processing are
not affected.

Both resets
~~~~~~~~~~~

Both resets together, in either order, have both effects. The core leaves
reset first, the ring copy is released after it, and the ring nodes serve
core-register words once the ring reset and the copy are released and the
acknowledge is low. The delays at the ports are those of Mondego-EDT
interface, Resets.

Minimum length
~~~~~~~~~~~~~~

Each reset must be held low for at least three ``ring_clk`` periods and ten
``clk`` cycles (120 ns at the rated clocks), with both clocks running. The
table shows what each reset must clear after it is asserted, with the time
that its edges take at the rated clocks.

==============  ======================================================================  ===============  ============
Reset           What it must clear                                                      Edges            Time at the
                                                                                                         rated clocks
==============  ======================================================================  ===============  ============
``rst_n``       Six distribution registers, then every core flop. A clock gate opens    7 ``clk``        84 ns
                in the low phase after the last register, so gated flops clear at the
                same seventh edge.
``rst_n``       Core side of every handshake (acknowledge, armed state)                 7 ``clk``        84 ns
``rst_n``       Ring copy at every node: distribution register, boundary register,      3 ``ring_clk``   120 ns
                then the node drops its request and its sample
``ring_rst_n``  Distribution and boundary registers, then every ring node and the       3 ``ring_clk``   120 ns
                exit register
``ring_rst_n``  Core side of a handshake in progress, which sees the request low        none             none
                through its synchroniser
==============  ======================================================================  ===============  ============

The length is enough for three reasons:

* In operation each synchroniser asserts at once and holds its output low
  until two edges after release, so each chain in the table completes for
  any pulse that clears the synchroniser.
* In ``test_mode`` the synchronisers are bypassed and the reset is sampled.
  A pulse of the minimum length spans at least two edges of each clock even
  if one sample lands on the reset's edge, so the first register of each
  chain sees it.
* The handshakes need no time within the reset, because the node waits for
  the acknowledge low after its release and the core side waits for the
  request low after its reset.

Clocks and constraints
----------------------

Clocks
~~~~~~

============  ========  ==============================================================  ==========
Clock         Period    Domain                                                          Enters at
============  ========  ==============================================================  ==========
``clk``       12.0 ns   pixel path, lanes, merger, history, all core registers          west edge
``ring_clk``  40.0 ns   ring nodes, entry node, exit register, ring side of handshakes  west edge
============  ========  ==============================================================  ==========

``ring_clk`` is asynchronous to ``clk``. The modes are ``func`` and ``shift``.
In ``shift`` both clocks run at 40.0 ns, ``scan_en`` and ``test_mode`` are
high, the clock gates are open, the reset synchronisers are bypassed and the
SRAMs are deselected. ``rst_n`` and ``ring_rst_n`` must be held high while
shifting, because they clear the synchronisers' own scan flops
asynchronously, and in ``test_mode`` they reach the synchronous resets
behind the synchronisers directly. Setup uncertainty is 0.36 ns and hold uncertainty
50 ps in both modes. Timing is signed off at ss_100C_1v60 with 5% OCV, and
hold also at ff_n40C_1v95.

Clock trees
~~~~~~~~~~~

Each of the top's clocks has a root buffer beside its west pin, and it is
split there into branches that need no wire across the lane stack, because
the lanes block met1 to met4 and met5 runs east-west only. One branch drives
the four lanes' clock pins from a buffer in the west strip. The others drive
the top's sinks in four regions, each from a buffer at the region's centre:
the west strip, the strips north and south of the lanes, and the east part
of the die with the banks and the merger channel. Each region's tree is
built by the tree builder, and the trees behind the top's clock gates with
them. The SRAM clock pins are sinks of the east tree.

The lanes' registers are clocked later than their pins by the lanes' own
insertion delay, which the lane's timing view gives (about 3.2 ns at ss for
``clk``). Each region therefore gets a chain of clock buffers in front of its
root, sized at ss so that the mean arrival at its registers meets the
lanes' registers, and lane and top registers are clocked together. The
chain's buffers are the tree's own cell (``clkbuf_16``), so that they scale
with the lanes' trees across corners. The ``ring_clk`` tree is built in the
same way, with the ring synchronisers in the west strip, the entry node in
the north strip and the exit register in the south strip. Inside a lane,
each clock has its own tree from its west-edge pin, with the gated branches
behind the three clock gates.

The root's trunk to the east hub crosses the lane stack on met5, 1.6 mm from
the clock pin, and is repeated once by a buffer in the middle lane channel.
The north strip's registers sit in its east half and are driven from the
east hub, up the gap between the lanes and the banks. A hop of more than
1 mm from a hub to a region's root buffer is relayed at its corner. The
write strips' regions hold only the strips beyond the bank rows, and the
registers in the gaps beside the banks belong to the merger channel, so
that no tree reaches round a bank. The clock gates of each region form a
branch of their own, so that the gated registers are balanced against the
region's other registers. On one tree they had been clocked 0.85 ns apart.

The tree builder hangs registers that it cannot cluster straight on its leaf
nets, which in the merger channel and the write strips reached 600 to
1,100 um round the banks. After the tree is built, every register, clock
gate or SRAM clock pin on a clock net longer than 300 um is moved to a group
no wider than 120 um, and each group is driven by a ``clkbuf_8`` at its
centre. A sink more than 800 um from its driver then gets a relay buffer
halfway. Each branch's chain is sized after these steps, with every
register counted in the branch whose root buffer clocks it, so the added
buffers are balanced like the rest of the tree. The chains are sized again
on the routed tile's extracted wires, rerouted and extracted once more
before the last repair.

Every lane input except the ring inputs is registered at the boundary, and
every lane output comes from a flop. The lane's port budgets are therefore
simple, and they hold in all four instances because the longest wires (to
lanes 0 and 3) stay well inside them. They count from the registers' mean
clock arrival, so the insertion delay is not charged to a port. The budgets
of the lane and of the tile are given in Mondego-EDT integration notes, Port
budgets.

Lane hold budget
~~~~~~~~~~~~~~~~

A lane input must change no earlier than 0.2 ns after the mean clock arrival
of the lane's registers (``set_input_delay -min 0.2`` in the lane's
constraints). The lane's timing view asks for less, because its hold arcs
carry the lane's own short input paths and not the budget. A tile repaired
to the view alone met flat hold but left ``cand_credit`` of lane 2 0.29 ns
short of the budget at ss. The tile's last repair therefore reads a budget
copy of each lane view, in which every input hold constraint is raised to
the lane's mean insertion delay (the middle of its earliest and latest
clock tree paths) plus 0.2 ns. At ff that is 1.373 ns after the lane's
clock pin, against 0.720 ns in the view for ``cand_credit``. A uniform hold
uncertainty at the lanes' clock pins was tried first and fell short, since
the gap between view and budget differs from pin to pin. ``make
flat-timing`` checks the budget itself in all four instances.

Crossings
~~~~~~~~~

Every path between ``clk`` and ``ring_clk`` passes through one of the
structures below, in each of the five nodes (the entry node and four lanes).
Each carries ``set_max_delay 12.0 -ignore_clock_latency`` and no hold check,
and nothing else is excepted.

======================================  ==============  ===============================================================
Crossing                                Direction       Why the bound suffices
======================================  ==============  ===============================================================
Request                                 ring to core    Enters a two-flop synchroniser (``u_request_sync``). One
                                                        ``clk`` period keeps its settling inside the first flop's cycle.
Command, address and write data         ring to core    Loaded with the request and held until the acknowledge is
                                                        seen. The core side uses them at least two ``clk`` periods
                                                        after they are loaded, so the bound leaves one period.
Acknowledge                             core to ring    Enters a two-flop synchroniser (``u_acknowledge_sync``).
Read sample                             core to ring    Loaded with the acknowledge and held until the next request.
                                                        The node takes it two ``ring_clk`` edges later.
Ring copy of the core reset             core to ring    Enters the copy's reset synchroniser.
``rst_n``, ``ring_rst_n``               port to         Asserts asynchronously and is released through two flops.
                                        synchroniser
======================================  ==============  ===============================================================

Half-cycle SRAM read
~~~~~~~~~~~~~~~~~~~~

The SRAM drives ``dout1`` after the falling edge of ``clk1``, and the data is
registered at the next rising edge by a register beside the pins with no
logic in front. The SRAM has a typical-only timing model, so its delay carries
twice the derate of the cells (10%), and the figures below are estimates
from the plan:

================================================================  ===========
Item                                                              ns
================================================================  ===========
Half period                                                       6.00
Setup uncertainty                                                 -0.36
Falling edge to ``dout1``, typical model at 28 fF, with 10%       -0.58
Register setup at ss                                              -0.30
Wire from the pin to the register                                 -0.05
Skew between ``clk1`` and the register, with 5% OCV               -0.25
Duty-cycle distortion of the falling edge in the tree             -0.20
Left                                                              4.26
================================================================  ===========

At the first placement of the tile (run tile_first_placement, commit
0733d62, at 64 columns) these reads were the worst setup paths, at +3.89 ns
with ideal clocks (estimate). The path fails only if the real read delay at
ss is about eight times the typical model's. This margin is what lets the
design use the typical model, and it is why no logic may sit between ``dout1`` and its register.

Scan
----

Full scan uses ``sky130_fd_sc_hd__sdfxtp`` flops, and ``sdfrtp`` where a flop
has an asynchronous reset (the reset synchronisers). Chains stay inside one
clock domain. Chains 0 to 7 are on ``clk`` and chain 8 on ``ring_clk``. In a
lane, chain k runs from ``scan_in[k]`` on the north edge to ``scan_out[k]``
on the south edge, at the same x, so a chain hop crosses a channel straight.
Tile chain k runs from the tile's ``scan_in[k]`` through lanes 0 to 3 in
order, then through the top's segment of that chain, to the tile's
``scan_out[k]``. Lane 0's ``scan_in`` pins are therefore driven from the
``scan_in`` ports through buffers only, and every lane pin of the chain has
its RTL driver, so that the sign-off comparison of the lanes' inputs needs
no exception. The segment is
stitched between lane 3's ``scan_out[k]`` pin and the ``scan_out[k]`` port.
With the segment ahead of lane 0, the first pass's order, the comparison
failed at lane 0's nine ``scan_in`` pins.
The latches of the clock gates are not scanned. The SRAMs are deselected in
``test_mode`` because scan shift toggles the registers that drive them.

The chain lengths below were read by the floorplan check from the placed
databases of runs lane_columns_48 and tile_columns_48 (commit 985ffc7).
Every one of the lane's 4,527 flops and the top's 1,530 flops is on a chain.

================================  =====================  ===========
Segment                           Chains 0 to 7 (each)   Chain 8
================================  =====================  ===========
Top                               177 or 178             112
Each lane                         554 or 555             91
Tile chain                        2,393 to 2,398         476
================================  =====================  ===========

At 25 MHz one load of the longest chain (2,398 flops) takes 95.9 us. The
late change puts its 16 threshold flops on each lane's chain 3, which then
holds 570 flops, and the lane mask adds one more. In the tile of releases
1.2 and 1.3 the top's segments hold 176 to 179 flops (112 on chain 8), tile
chains 0 to 7 hold 2,392 to 2,399 flops except chain 3, which holds 2,461,
one load of 98.4 us (``make check-final`` on the final databases, record
"Release 1.3").

Floorplan
---------

Lane floorplan
~~~~~~~~~~~~~~

The synthesized lane (see the table below) is well above the plan's
estimate of 18,000 cells and inside the specification's ceiling of 36,000.
Swapping every flop for its scan twin brings its area to 226,920 um2.

Partition utilization counts the final cells: taps, clock tree, repair
buffers and spares as well. The outline is therefore sized for the
scan-inserted netlist at about 43%, which leaves about nine points for taps
(about 2%), the clock tree and gates (about 1%), timing and hold repair
(about 4 to 5%) and spares (about 1%). The planned first outline was 1,480 x
348.16 um (128 rows), sized for an estimate of 220,000 um2. The outline in use
is one row higher and, to keep the tile at 2:1, eight times that wider: 129
rows of 2.72 um (350.88 um) by 1,501.9 um (3,265 sites), or 526,990 um2,
which the scan-inserted netlist fills to 43.1%. With one row of margin at the
north and south edges and twelve sites at the west and east edges, the lane
die is 1,512.94 x 356.32 um.

The lane has been taken through global placement, spares and detailed
placement in this outline. The figures below were measured at commit
985ffc7. The timing figures rest on ideal clocks and are estimates.

====================================  ============  ==============================
Figure                                Value         Run
====================================  ============  ==============================
Cells after synthesis                 26,361        lane_columns_48_synth
Cell area after synthesis             198,599 um2   lane_columns_48_synth
Cells placed, taps aside              26,722        lane_columns_48
Utilization after placement           45.8%         lane_columns_48
Setup WNS at ss, placement wires      +3.755 ns     lane_columns_48
Setup WNS at ss, global-route wires   -0.015 ns     lane_columns_48_grt_estimate
Hold WNS at ff                        +0.015 ns     lane_columns_48
Global-route overflow                 0             lane_columns_48_grt_estimate
====================================  ============  ==============================

The placed lane leaves about six points below 52% for the clock tree and
repair. With global-route wires the worst path is the register read across
the ring node's handshake, from the held address through the lane's
register select to the read sample, 15 ps short of its 12.0 ns bound before
any repair.

The outline is frozen with the RTL (see RTL freeze below). The routed lane of
commit c3eaa3e fills its core to 51.6% with every cell counted, taps, clock
tree, repair buffers, diodes and spares included (271,925 um2 of the
526,987 um2 core, run Lane sign-off). At 52% these cells need a core of at
least 522,933 um2. One row less (348.16 um) takes 2.72 um off each lane and
10.88 um off the tile's height, so the 2:1 rule takes 21.76 um off the lane's
width as well. That core, 1,480.14 x 348.16 um or 515,326 um2, would be
filled to 52.8%, over the limit. A core 11.5 um narrower (3,240 sites,
522,952 um2) would hold the routed lane at exactly 52.0%, with the tile kept
at 2:1 by a wider gap between the lanes and the banks. It would leave no
room for the late change. Its trial on the routed lane (record Class-three
trial on the routed lane) adds 1,119 um2, which fills the outline in use to
51.8% but would fill the narrower one to 52.2%. The outline in use is
therefore kept, and it is the frozen outline:

=====================  ======================  ===============
Outline                Size (um)               Area (um2)
=====================  ======================  ===============
Lane core              1,501.90 x 350.88       526,987
Lane die               1,512.94 x 356.32       539,091
Tile die               3,166.08 x 1,583.04     5,012,031
=====================  ======================  ===============

The tile's die follows from it as in the tile floorplan below. Its height is
four lanes, three channels and two strips of 27.2 um, and 10.88 um of margin
at each edge (1,583.04 um). Its width is twice that, and it holds the west
strip, the lanes, the banks, the gaps their pins need and the top's logic.
Both outlines are held by goals in the sign-off configurations of the lane
and the tile (figures die_width_um and die_height_um).

The lane routes li1 to met4. Its pins are:

=====  ================================================================================  =====
Edge   Pins                                                                              Layer
=====  ================================================================================  =====
West   ``pix_*`` at mid-height, with ``clk``, ``rst_n``, ``scan_en`` and ``test_mode``   met3
       just above them and ``ring_clk``, ``ring_rst_n``, ``ring_core_rst_n`` and
       ``lane_index`` just below
East   ``cand_*`` and ``cand_credit`` at mid-height                                      met3
North  ``ring_in_*`` and ``scan_in[8]`` at mid-width, and ``scan_in[k]`` (k = 0 to 7)    met2
       at the middle of the k-th eighth of the width
South  ``ring_out_*`` and ``scan_out[8:0]``, each at the x of its north pin              met2
=====  ================================================================================  =====

All four lanes are placed unflipped (R0), so the south pins of one lane face
the north pins of the next across the channel.

Tile floorplan
~~~~~~~~~~~~~~

The die is built from the lanes, the channels, the banks and the strips that
hold the top's logic, and is 3,166.08 x 1,583.04 um, a 2:1 rectangle long
east-west. Its height is set by the lane stack, 4 x 356.32 + 3 x 27.2 =
1,506.88 um, with a strip of 27.2 um of rows above and below it and 10.88 um
of die margin, which makes 1,583.04 um. The width is twice that, and it is
shared from west to east as follows. The west strip was first 70 um wide,
and its vertical tracks could not carry the pixel broadcast to the four
lanes (run Tile routing), so it takes 46 um from the space between the lanes
and the banks. The 69.92 um left there is still wider than the 60 um gap
between the bank columns, which carries the same side pins.

=====================  ===========  ==================================================================
Region                 Width (um)   Contents
=====================  ===========  ==================================================================
Die margin, west       10.12
West strip             116.38       Input register, broadcast drivers, frame tracker, reset
                                    synchronisers and distribution, clock tree roots
Lanes                  1,512.94     ``u_lane0`` at the top to ``u_lane3`` at the bottom, R0, centred
                                    on the core height, 27.2 um channels kept free of logic
Lanes to banks         69.92        Port-0 side pins of the west banks, candidate wires
West bank column       683.10       ``u_bank0`` north (MX), ``u_bank2`` south (R0)
Gap between columns    60.26        Port-1 side pins of the west banks, port-0 side pins of the
                                    east banks
East bank column       683.10       ``u_bank1`` north (MX), ``u_bank3`` south (R0), flush with the
                                    east core edge
Die margin, east       30.26        Port-1 side pins of the east banks
=====================  ===========  ==================================================================

The macros are placed as below, by the lower-left corner of each outline:

==================  ===========  ===========  ===========
Instance            x (um)       y (um)       Orientation
==================  ===========  ===========  ===========
``u_lane0``         126.50       1,188.64     R0
``u_lane1``         126.50       805.12       R0
``u_lane2``         126.50       421.60       R0
``u_lane3``         126.50       38.08        R0
``u_bank0.u_sram``  1,709.36     1,102.26     MX
``u_bank1.u_sram``  2,452.72     1,102.26     MX
``u_bank2.u_sram``  1,709.36     67.26        R0
``u_bank3.u_sram``  2,452.72     67.26        R0
==================  ===========  ===========  ===========

From north to south the bank side holds a write strip of 53.36 um (the
write registers of the north banks), the north bank row, the merger channel
from y = 483.80 to 1,102.26 um (618.46 um), the south bank row and a second
write strip of 56.38 um. The channel holds the skid buffers at its west mouth, then the merger, the repeat match,
the prefetch sets and the history writer, and the east output register at
its east end. The gaps beside the bank columns are kept free of logic.

The top's logic, 8,197 cells at 48 columns (run tile_columns_48, commit
985ffc7) against the plan's estimate of 11,000, fills only a small part of
the west strip, the channel and the strips. The die is therefore set by the
lanes and the banks, and the top's area serves routing.

The banks are 683.10 x 416.54 um. In R0 a bank has ``dout1``, ``clk1`` and two
``addr1`` bits on its north edge, ``din0``, ``wmask0`` and the low ``addr0``
bits on its south edge, the rest of port 0 (``addr0``, ``csb0``, ``web0``,
``clk0``) as met3 pins on its west side and most of ``addr1`` with ``csb1`` on
its east side. The north row is flipped about the horizontal axis (MX) and the
south row is not, so each ``dout1`` edge faces the merger channel and each
``din0`` edge faces a write strip. The side pins are reached through the gaps
beside each column, which is why the columns stand 60 um apart and a gap is
kept east of the east column. The ``dout1`` registers sit along the channel
edges, over the middle of each bank.

Lanes 1 and 2 face the channel's west mouth, and the ``cand_`` pins of lanes
0 and 3 are about 265 um above and below it, so each lane reaches its skid
buffer within about 380 um. The broadcast runs from the input register at
mid-height about 575 um to lanes 0 and 3 and 190 um to lanes 1 and 2. Both
are full-cycle paths, and no repeater register is planned on either.

The tile has been routed to GDS at this size with the abstract of the lane
after the lane mask ECO, with 27.2 um channels between the lanes (record
"Release 1.3"). Its whole sign-off run gives setup +0.135 ns at ss and
hold +0.122 ns over both modes and all corners, with the lanes timed by
their views; its tightest setup path runs from the pixel input's row
start to the framing error counter. Flat timing of both levels gives
setup +0.135 ns and hold +0.080 ns at ff, with the lanes' port budgets
met in all four instances (``runs/flat_timing.txt``). Paths through the SRAMs are estimates, because
the SRAMs have only a typical timing model.

The tile pins are:

=====  ============================================================  ================================================================
Edge   Pins                                                          Position
=====  ============================================================  ================================================================
West   ``pix_*``                                                     mid-height, in front of the input register
West   ``clk``, ``rst_n``, ``scan_en``, ``test_mode``                just above the pixels
West   ``ring_clk``, ``ring_rst_n``                                  just below the pixels
East   ``evt_*``                                                     at the merger channel's height
North  ``ring_in_*``, then ``scan_in[8:0]``                          over lane 0's ring pins, with the chains just east of them
South  ``ring_out_*``, then ``scan_out[8:0]``                        under lane 3's ring pins, with the chains just east of them
=====  ============================================================  ================================================================

The entry node and the exit register are placed between the ring pins and
lanes 0 and 3, so each ring hop is short and straight.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

A lane has met1 rails and met4 straps, and the met4 straps are its power pins.
The top routes li1 to met5. Its grid has met4 straps in the top's regions and
met5 straps across the whole die, and the met5 straps join the lanes' met4
straps and the banks' met4 power pins by vias where they cross. The top puts
no met4 over a lane or a bank. The supply nets are ``vccd1`` and ``vssd1``
at both levels, which the cells' ``VPWR`` and ``VGND`` pins and the banks'
own pins join, and the tile's power pins are its met5 straps.

The drops of the two levels add, so the specification's 3% static drop per
rail is shared as 1.0% inside the lane, measured from its met4 pins, and 2.0%
in the top, measured from the tile's pins to each cell and lane pin. IR
analysis takes 5 mW for each SRAM, an estimate from typical-only models, and
the logic's power from the activity of the testbench's sustained workload.
With the tile's pins taken as ideal supplies, the sign-off runs give a drop
of 0.099% on ``vccd1`` and 0.045% on ``vssd1`` in the tile and 0.008% and
0.010% in the lane after the lane mask ECO, 0.107% and 0.055% summed
(``make check-ir-sum``, record "Release 1.3"). The tile's power in the
workload is 101.9 mW. The macros take 89.1 mW of it, the four lanes 50.6 mW
by that lane's own run and the four SRAMs the rest, from their typical
Liberty and the 5 mW each above.

Antennas
~~~~~~~~

The technology LEF limits, for each metal, the side area of the wire that
is joined to a gate when that metal is etched, over the gate's area: 400
with no diffusion on the wire, and 2,609 plus 400 per um2 of diffusion
above 0.0225 um2 when a driver or diode is joined. Every piece of the
metal that the layers below join to the gate counts, and a driver or diode
counts only when the metal below or at that layer reaches it. At the tile
the lanes' and the SRAMs' own metal and gates count as well.

OpenROAD's ``check_antennas`` takes each piece of a layer on its own, so a
met3 run that the router breaks with met2 hops reads as several short
wires. In release 1.2's lane it read 1,912 for the met3 into
``ring_lane[0]_reg/D``, where the whole run reads 7,140 against 3,130. It
sees a macro only through its LEF, which has no wire behind a pin. Both
levels therefore measure the GDS itself after their last routed repair
(``scripts/check_gds_antenna.py``), with the cells', lanes' and SRAMs'
layouts, and fail a net above 90% of its limit. A net on the level's own
pins is left to the level above. Each gate behind a failing net gets a
buffer beside it, whose larger input takes the wire's charge: the
smallest of ``buf_2`` to ``buf_16`` that keeps the wire under 70% of the
limit. The changed nets are rerouted and measured again, for up to three
rounds. Diodes alone cannot close these nets, since each adds only 174 to
the limit. The lane mask ECO may add no cell, so it routes such a net
again with its met3 and met4 guides moved down to met1 and met2, and its
driver then joins every wire from met1 up. ``make check-gds-antenna``
measures every final GDS the same way (record "Release 1.3").

Late change readiness
---------------------

The late change adds a third class, for 3x3 sums above a new ring-programmed
threshold, as an ECO on the signed-off lane. The plan leaves room for it:

* the class compare sits at the FIFO output, so the change adds one
  comparator and one threshold register there, about 100 cells against the
  2% limit, estimated here on the synthesized lane and superseded by the
  budget on the signed-off lane in Late change below;
* lane register address 0x102 was kept free for the threshold, which now
  holds ``CLASS3_THRESHOLD`` (Late change below);
* stage 10 keeps slack for a second comparator beside the first;
* the lane carries spare cells, about 1% of its cells (flops, gates and
  buffers spread over the area), with about 16 flops and 40 gates within
  50 um of the FIFO output and of the ring decode.

A trial of the change on the first routed lane database counts its cells
against the 2% limit.

RTL freeze
----------

The RTL is frozen at its state of commit 985ffc7, with ``LANE_COLUMNS`` =
48, after the first full pass took both levels to GDS and through their
whole sign-off runs. The lane passes. The tile's run is open on the items
of ``signoff/pending``, none of which asks for an RTL change.
The outlines that the frozen RTL needs are derived in Lane floorplan above.
From the freeze on, an RTL change needs a reason from a report, a review
finding or a failing test, and its commit names that reason. The late
change is made as an ECO on the frozen lane and leaves the RTL as it is.
The changes made since the freeze are listed below.

====================  ==========================================================
Module                Change and its reason
====================  ==========================================================
``skid_buffer``       The four 32-bit entries are one packed register
                      (``entry_data[3:0][31:0]``) instead of an unpacked array.
                      Synthesis inferred the array as a memory and merged its
                      entries into two 64-bit words, so the tile's sign-off run
                      found 256 of its 1,539 registers under other names (RTL
                      comparison, registers). The function is unchanged. The
                      bench, coverage and mutants were run again on the changed
                      RTL (record Tile closure).
``merger``,           A frame start clears the keep flag of every word of its
``repeat_match``,     parity, in the merge register, the match register and
``history_writer``    the writer too (History writes). An end-of-row word of the
                      frame two back could mark the new frame's parity as
                      written, so a frame after one without end-of-row words
                      was matched against the frame two back (the repeat
                      case's late end-of-row sequences failed). The tile was
                      laid out again with it (release 1.2, record Release 1.2).
====================  ==========================================================

Late change
-----------

The late change adds a third charge class. A 3x3 sum above the new lane
register ``CLASS3_THRESHOLD`` (address 0x102) is class 3, whatever
``CLASS2_THRESHOLD`` holds. The register is 16 bits wide and resets to
0xFFFF, above the largest sum, so class 3 is off until the host programs it.
Mondego-EDT interface gives the class rule (Events), the reset value (Lane
registers) and what a write does to a candidate classed in the same cycle
(Register ring, Resets).

The change is made as an ECO on the signed-off lane database. The frozen
RTL, model, testbench and flow scripts stay as they are, so that make still
rebuilds the signed-off databases from them.

What changes
~~~~~~~~~~~~

Only the lane changes. The top already carries the two class bits through
the merger, the repeat match, the history and the east output, and a history
slot of class 3 counts as occupied, as every class other than 0 does.

=========================  ================================================================
Module                     Change
=========================  ================================================================
``edt_pkg``                ``LANE_CLASS3_THRESHOLD`` = 0x102
``lane_register_decoder``  0x102 is a used address, served through the core handshake
``lane_registers``         a 16-bit register behind its own write clock gate, loaded with
                           0xFFFF in reset like ``CLASS2_THRESHOLD``, and its read-back
``lane_output``            a second 16-bit compare of the FIFO head's sum, beside the
                           first, that sets class 3 ahead of class 2
``edt_lane``               the register's connection from ``lane_registers`` to
                           ``lane_output``
=========================  ================================================================

Cells, latency and outline
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO may add, remove or move at most 2% of the lane's cells. The
signed-off lane of release 1.3 has 29,034 cells with taps and fill left
out, so the budget is 580 cells. On it the sign-off's frozen check counts
139 cells added, the change's 137 and 2 buffers of the antenna round, and
none removed, resized or moved, which is 0.48% of the lane. With the 46
diodes of antenna repair, which that check leaves out, the change is 185
cells, or 0.64% (record "Release 1.3"; on release 1.0's lane the change
was 137 cells and 48 diodes, record "Class-three ECO on the signed-off
lane"). Resynthesis of the patched RTL adds 287 cells against
the frozen synthesis, but it rearranges logic all over the lane, so the ECO
does not take its netlist as a whole.

The second compare sits in stage 10 beside the first, on the same FIFO head
and into the same output register, so no pipeline register is added. The
latency stays at 14 cycles (15 in the worst uncontended case), and eight
pixels a cycle are still sustained. The trial timed the compare stage with
1.59 ns of setup slack at ss. The lane keeps its outline, pins and pin order,
and the tile needs no change.

Applying the change
~~~~~~~~~~~~~~~~~~~

#. Three patches in ``eco/`` hold the change: ``class_three.patch`` for the
   lane RTL, ``class_three_model.patch`` for the reference model and its case
   generator, and ``class_three_bench.patch`` for the testbench. make applies
   them to copies in ``build/eco``. The cases that the patched generator
   writes differently, and the change's own case, are committed in
   ``tests/cases/class_three``. The other cases are shared with the frozen
   design.
#. The patched RTL is synthesized with the frozen lane's script and settings.
   Its registers are compared with the frozen synthesis by name to find the
   registers whose next state changes: the new threshold register, the two
   class bits of the output register, the read sample and the ring node's
   reply word.
#. No tool computes the functional patch. The fan-in cones of those
   registers are rebuilt in the routed database, with the frozen nets found
   by register name and by simulation of the frozen netlist, since gate and
   net names differ between the syntheses. Dead gates are swept. The netlist
   written from the changed database is then the change's netlist.
#. The threshold register takes 16 of the spare flops that sit near the ring
   decode and joins the scan chain ahead of ``class2_threshold[0]``. The RTL
   has one clock gate for it, and the ECO has two on the same enable, one
   for bits 0 to 7 and one for bits 8 to 15, beside the two columns of spare
   flops, because one ``sdlclkp_2`` for all 16 left 273 ps of clock slew at
   tt against 150 ps. The compare and decode gates are placed next to
   their loads. Only new cells are legalized, with every frozen cell locked,
   and only the touched nets are rerouted.
#. The changed lane has its own sign-off configuration with the lane's
   limits and a ``[frozen]`` table against the signed-off database, which
   counts the cells against the budget and holds the outline and pins. The
   testbench, coverage and mutants run on the patched RTL, and every bench
   run also on the change's synthesized netlist and on the changed routed
   lane, placed as all four lanes of the tile. ``make lane-eco-bench`` runs
   these from the committed files.

Tests
~~~~~

The change's case (``+test=class_three``) programs a different pair of
thresholds in each lane and covers:

* sums one below, at and one above ``CLASS3_THRESHOLD``, and around
  ``CLASS2_THRESHOLD``, in every lane;
* the threshold at reset, at the largest sum and at 0xFFFF, with sums up to
  the largest (36,851 for a local maximum);
* the threshold at and below ``CLASS2_THRESHOLD``, and at 0;
* class-3 events at the halo columns on both sides of every lane boundary
  and next to the quadrant's edges, each classed by the owning lane;
* a threshold written in mid-frame in each lane in turn, raising and lowering
  classes, where every event near the write may take the old or the new
  class but a lane never returns to the old one;
* a core reset, after which the threshold reads 0xFFFF again;
* repeat rejection against history slots that hold class-3 records, and
  class-3 events rejected by class-1 and class-2 records;
* a mid-frame write from 0x0A00 to 0x06FF, whose sums would be classed
  differently by a threshold with one byte old and one byte new;
* isolated class-3 events in every lane held to the latency bound.

The latency and workload runs are the frozen cases and must give the same
figures as before the change. The ring, resets and reset-sweep cases are
regenerated, because 0x102 is now a used register.

Lane mask
---------

Release 1.1 adds a lane mask, so that you can switch off the candidates of
one lane (a damaged or noisy region of the sensor) while the other lanes run
on. The mask is ``LANE_MASK``, bit 15 of the lane register
``PIXEL_THRESHOLD`` (0x100). Mondego-EDT interface gives what it does and
what it leaves alone (Lane registers), and the edge at which a write takes
effect (Register ring, Resets). A lane that is not masked finds, queues and
sends its candidates as in release 1.0. The tile's events from such a lane
can still differ from release 1.0 while another lane is masked, through
repeat rejection and the list deadline, as the interface states.

The mask is made as a metal-only ECO on the lane of release 1.0, the lane
after the class-three change, with spare cells only. Its place in the
register map therefore follows what the released netlist already decodes.
Bit 15 of 0x100 was free, since the threshold is 12 bits wide, and that
register already has its address decode and write clock gate, so the mask
needs neither a new address nor a new gate. As for the late change, the
frozen RTL, model, testbench and flow scripts stay as they are.

What changes
~~~~~~~~~~~~

Only the lane changes. The top and the lane register decoder are as they
were, since 0x100 is already a used address.

=========================  ================================================================
Module                     Change
=========================  ================================================================
``edt_pkg``                ``LANE_MASK_BIT`` = 15
``lane_registers``         one flop behind the pixel threshold's write clock gate, loaded
                           with 0 in reset, and bit 15 of the read-back of 0x100
``window_maximum``         the stage-8 pair flags load 0 while the mask is set
``edt_lane``               the mask's connection from ``lane_registers`` to
                           ``window_maximum``
=========================  ================================================================

The mask acts at stage 8, ahead of the compaction into the lane FIFO, so a
masked candidate never reaches the FIFO or the counters that the FIFO
drives. A candidate's fate is set once, by the mask at the edge that loads
its pair flags. The FIFO, the row framing and the row-done markers run as
before, and candidates already in the FIFO leave as usual.

A masked candidate therefore never reaches the merger or the history
either, and the other lanes' events can differ at the east edge. Keeping
masked candidates in the history would need a new lane output and a change
of the top, which a metal-only change of the lane cannot make, so the
difference is part of the design and is specified as such.

Cells, latency and outline
~~~~~~~~~~~~~~~~~~~~~~~~~~

In RTL terms the change is one flop, the gate that loads it with 0 in
reset, a gate on each of the four pair flags and one more input to bit 15
of the read-back multiplexer. Resynthesis of the patched RTL gives 26,382
cells against 26,648 for the class-three RTL, because it rearranges logic
all over the lane, so the ECO does not take that netlist as a whole. It is
the reference of the ECO's equivalence check. The ECO adds, removes,
resizes and moves no cell: it rewires 11 of the lane's spare cells from
their tie cells (Metal-only ECO below).

The mask gates the inputs of the existing stage-8 register, so no pipeline
register is added. The latency stays at 14 cycles (15 in the worst
uncontended case), and eight pixels a cycle are still sustained with every
lane unmasked (run record "Lane mask bench on the patched lane and its
netlists"). The lane keeps its outline, pins and pin order, and the tile
needs no change.

Metal-only ECO
~~~~~~~~~~~~~~

The ECO (``flow/edt_lane/eco_lane_mask.tcl``) works on the released lane's
database and keeps every cell, tap, fill cell and diode where it stands. It
maps the RTL change onto the netlist by hand, from the spare kits nearest
each place, and reroutes only the nets whose pins change.

======================  ============================================================
Function                Spare cells and connections
======================  ============================================================
mask flop               ``spare_flop_229``, clocked from the leaf of the pixel
                        threshold's gated clock, so that it loads exactly when the
                        threshold does; it joins scan chain 3 ahead of
                        ``pixel_threshold[3]`` on the same leaf
load value              a ``mux2`` that takes write data bit 15, or the kit's tie
                        while the inverted core reset is high
pair flags              a ``nor2`` and an inverter that OR the mask into the
                        inverted core reset at the four pair flags' ``nor2`` cells,
                        through a ``buf_4`` beside the mask flop
read-back               two ``nand2``, two ``nor2``, an ``a21oi`` and an inverter
                        beside the ring decode, which decode 0x100 from the
                        class-three ECO's partial decodes and the read sample's
                        load select, and OR the mask into read sample bit 15
======================  ============================================================

The lane's signed-off figures hardly move (record "Lane mask as a metal-only
ECO"): setup +0.462 ns at ss in ``func`` (+0.452 ns before) and hold
+0.047 ns at ff. In the ECO's own report on the global routes, the mask's
path to the pair flags has 8.5 ns of setup slack at ss, and the scan hops
into and out of the mask flop have 0.26 and 0.25 ns of hold slack at ff. The pixel
threshold's clock leaf takes one more flop 25 um from its nearest one, and
the lane's worst clock slew at tt stays at 113.9 ps against 150 ps. No
spare buffer was needed for slew or hold, and routing left no antenna
violation, so no net had to be moved to a higher layer. The layers that
changed are li1 (12 via enclosures, 0.062 um2), mcon and met1 to met4 with
their vias. After the ECO, 33 spare flops and 214 spare gates are left in
each lane.

Applying the change
~~~~~~~~~~~~~~~~~~~

#. Three patches in ``eco/`` hold the change: ``lane_mask.patch`` for the
   lane RTL, ``lane_mask_model.patch`` for the reference model and its case
   generator, and ``lane_mask_bench.patch`` for the testbench. make applies
   each after its class-three patch to copies in ``build/mask``
   (``make lane-mask-copies``).
#. The patched RTL is synthesized with the frozen lane's script and settings
   (``make lane-mask-netlist``), which gives the reference netlist
   ``build/mask/1_synth.v``.
#. The ECO changes a copy of the routed lane of release 1.0 with spare cells
   and metal only, and it has its own sign-off configuration with the lane's
   limits and a ``[frozen]`` table against that lane.
#. The patched generator writes into ``tests/cases/lane_mask`` each case
   that differs from the one that release 1.0 runs, and the mask's own case.
   The patched bench takes a case from ``tests/cases/lane_mask`` first, then
   from ``tests/cases/class_three``, then from the frozen folder. Only the
   ring case changes, because it reads back every register after random
   writes.
#. The mask's own case (``+test=lane_mask``) begins with the whole
   class-three case, so the bench keeps the twelve runs that the sign-off
   allows and the class-three checks run on the masked lane's RTL.
   ``signoff/edt_lane_mask_function.toml`` takes the bench, coverage and
   mutants on the patched RTL, and every bench run on the reference netlist
   and on the changed routed lane. ``make lane-mask-bench`` runs these, the
   checks of the cases and the self-tests from the committed files.

Tests
~~~~~

The mask's part of ``+test=lane_mask`` covers:

* every lane register after a core reset, with every lane unmasked, and a
  core reset with every lane masked;
* read-back of 0x100 with the mask and the threshold, bits 14:12 ignored,
  and thresholds applied in the unmasked lanes;
* each lane masked in turn, with events on both sides of every lane
  boundary, maxima decided by pixels of the masked lane, and events next to
  the quadrant's edges;
* a dense row of 24 candidates in a masked lane, with ``CANDIDATES_FOUND``
  and ``CANDIDATES_DROPPED`` unchanged;
* lanes 1 and 3 masked, with the other lanes' events held to the latency
  bound, and all four lanes masked;
* in every section that masks a lane, each end-of-row word of a row without
  contention held to 16 cycles after the end of the next row (Mondego-EDT
  interface, Latency), which a row closed by its deadline misses by about
  ten cycles, whichever lanes are masked;
* in each lane, a write that meets the pair flags of a candidate at its own
  edge and the next candidate at the edge after, both to set and to clear
  the mask;
* in each lane, the mask set and cleared in mid-row and between rows of one
  frame;
* a burst of sixteen candidates queued before the mask, all of which leave
  and are counted;
* repeat rejection across a masked lane, each pair of frames unmasked and
  then masked: an event at column 96 that the kept candidate at column 95
  rejects until lane 1 is masked, and an event at column 151 that is sent
  until lane 0 is masked, when the candidate at column 150 takes a history
  slot and rejects it;
* lane 3's candidates behind a dense row of lane 2 and, in another row, of
  lane 1, unmasked and with either lane masked, so that the deadline drops
  lane 3's last candidates only while the lane ahead of them is unmasked;
* ``ring_rst_n`` alone in mid-frame with lane 2 masked, after which the
  mask still reads 1 and still discards;
* a masked lane that counts framing errors and overrun beats.

The model gives the events of every section, including the repeat and
deadline differences. Where a row meets its deadline the model leaves it
loose, and the case settles it by the merge timing of this plan, as the
drops case does.

The edges are exact because each timed write starts from the bench's
``sync`` command. It waits for an empty ring and then stretches one
``ring_clk`` period, so that the next ring edge falls 10 ns after a ``clk``
edge. A ring period is 4 ns longer than three ``clk`` periods, so every
later ring edge falls 2, 6 or 10 ns after a ``clk`` edge, and each lane's
handshake edge is at least 2 ns from the nearest ``clk`` edge. From there
the generator knows the edge at which the lane loads the write. The word is
sampled at the ring edge after the next falling edge, lane L's node opens
the handshake L + 1 ring edges later, and the register loads at the third
``clk`` edge after the node's edge, after the two synchroniser flops.

The 2 ns margin holds for the bench's runs, which have no cell delays. It
does not cover the routed lane at ss, where ``clk`` reaches the registers
2.768 to 3.759 ns after the lane's pin and ``ring_clk`` 0.705 to 0.729 ns
(the lane's timing view), 2.04 to 3.05 ns apart. At tt (1.13 to 1.67 ns)
and ff (0.75 to 1.09 ns) the difference lies within the margin. A
simulation with delays at ss can therefore load a timed write one edge
away, and the edge belongs to the implementation and is not specified.

Every timed write therefore also raises the threshold from 0 to 60, and the
case places beats thresholded at the write's edge and at the next, so that
the edge shows at the ports in the events' sums. A setting write discards
the candidates of its own row, so a second write clears the mask within the
next two rows, and the hits of row 4, whose windows hold the row-3 pixels
thresholded at the first write's edge, show that edge.

The latency and workload runs are the frozen cases, run on the patched RTL
with every lane unmasked, and must give the same figures as before the
change.

Release 2.0
-----------

Release 2.0 lays out both levels again to lower power, with release 1.1's
function, ports, pins, pin order, outlines and latency. No RTL line changes:
the netlist is the lane mask's reference synthesis, the frozen RTL with the
class-three and lane mask patches. Release 1.1 stays buildable from its own
scripts and configurations (``make signoff-1.1``), and release 2.0
has its own build folders (``build/edt_lane_2``, ``build/edt_tile_2``),
scripts (``flow/edt_lane_2``, ``flow/edt_tile_2``), constraints and sign-off
configurations.

The targets are 10% below release 1.1's power on the sustained workload at
tt, with setup at ss at least +0.25 ns in both modes and hold at least
+0.03 ns at every corner:

=====================  ================  ================
Figure                 Release 1.1       Release 2.0 goal
=====================  ================  ================
Lane power             12.65 mW          11.38 mW
Tile power             102.05 mW         91.84 mW
Lane ``clk`` spread    1.02 ns           0.40 ns
Top ``clk`` spread     (not measured)    0.50 ns
=====================  ================  ================

The tile's figure counts each lane at its own run's power. In release
1.1's tile sign-off the macros take 89.1 mW of the 102.05 mW (Power grid
and IR drop above): the four lanes 50.6 mW and the four SRAMs 38.5 mW,
their typical Liberty power on the workload plus the 5 mW each that the
specification adds. The top's own logic therefore draws about 13.0 mW, not
the 31.4 mW that a 20 mW SRAM share would leave. The tile must give up
10.21 mW. Four lanes at their goal give 5.08 mW, so the top would have to
fall from 13.0 mW to 7.9 mW, and the SRAMs' share is set by the function
and the specification. The tile's goal is therefore met only if the lanes
go well below their own goal, to about 10.1 mW each with the top as in
release 1.1, or to about 10.35 mW each if the top's own logic gives up
1.0 mW as well. The lane's trees are built to reach that.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The run record "Power of release 1.1" breaks release 1.1's sign-off power
down by group, by clock structure and by unit. The levers below are sized
from it and from trial trees on the placed lane.

The lane's clock network carries the largest share that layout can reach.
Release 1.1 built the lane's trees from ``clkbuf_16`` alone: the tree
builder takes the largest buffer of its list as the sink buffer unless
told otherwise, and 740 of its 745 buffers were ``clkbuf_16``, each driving
a cluster of at most 20 registers within 60 um. On the same placement, with
the report's default activity, the clock group fell from 12.9 mW to
10.8 mW with ``clkbuf_8`` named as the sink buffer and clusters of 24
registers within 100 um. That basis toggles every clock net on every
cycle, including the gated branches that the workload seldom opens (the
1,100 calibration registers and the line buffer's slot gates), so it
overstates both figures. Only the sign-off's power on the workload decides,
and the levers are judged on it.

Hold repair is the second lever. Release 1.1 inserted 529 hold buffers at
the tree stage alone, most of them on shift hops between early and late
branches. A tree whose branches are balanced to 0.40 ns needs far fewer:
the first trial tree needed 79.

Sizing down is no lever here. ``repair_timing -recover_power`` on the
release 1.1 tree resized 62 cells (0.1% of the area), because synthesis and
repair already chose small cells, and with both corners loaded it stopped
with a segmentation fault after the hold repair.

Lane clock plan
~~~~~~~~~~~~~~~

==================================  =====  =========================================
Sinks of ``clk``                    Count  Registers behind them
==================================  =====  =========================================
Ungated registers                   250    (and the 44 spare flops)
Beat pipeline gate                  1      913
Window gate                         1      360
Line buffer slot gates              8      6 x 192, 2 x 24
FIFO entry gates                    16     31 each
Marker gates                        4      14 each
Output word gate                    1      33
Column offset and gain gates        100    12 and 10 each (48 columns and 2 halo)
Threshold gates                     4      13, 16, 16, 16
==================================  =====  =========================================

``ring_clk`` has 91 registers and no gate. Each clock has its own tree from
its west-edge pin, built by the tree builder with a ``clkbuf_16`` root and
``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16`` inside the tree, leaf clusters
of up to 16 registers within 80 um, each on a ``clkbuf_8``, a buffer at
least every 300 um and no dummy loads. The gates' outputs get trees of
their own. The spare flops stay on ``clk`` so that they are timed like the
rest, as in release 1.1. In the trial trees on the placed lane, clusters of
24 within 100 um left 76 leaves over 0.15 ns at ss and the smaller clusters
5, and without a buffer distance the register tree's root drove its leaves
over up to 1 mm. ``clkbuf_8`` levels inside the tree were tried in run 4
and dropped, since their long wires made the gated subtrees 0.9 to 1.3 ns
slower routed than placed.

Right after the tree, each clock gets a ``clkbuf_16`` beside its pin,
because the tree builder puts its root at the middle of the sinks and the
wire from the pin to it, driven by the tile's ``buf_4``, had 1.1 ns of
slew at ss. A flop that the tree builder left on a trunk net gets a
``clkbuf_4`` of its own. Every leaf whose registers see more than 0.15 ns
at ss on placement wires, and every other tree buffer whose loads see more
than 0.30 ns, is sized up. Both limits come from the first routed lane,
whose leaves read a median 1.3 times their placement slew routed: every
leaf over 0.18 ns placed was over 0.235 ns routed, the slew at which its
registers went over sign-off's 150 ps at tt.

The tree builder balances each gate's own tree, but not the gates against
each other or against the ungated registers, and placement wires do not
predict the routed balance (run 4: 0.23 ns placed, 0.82 ns routed). The
branches are therefore balanced in the global-route stage on the router's
wires at ss. The target is the latest mean arrival among the branches of
100 registers or more (the pipeline gate, the window gate, the six slot
gates of 192 registers and the ungated registers), so that a small late gate does not delay the whole
lane. Each branch whose mean lies more than 0.08 ns before it gets one or
two ``clkbuf_2`` a pass, in up to three passes with a global route after
each: behind its gate, where the buffer toggles only while the gate is
open, or in front of the register tree's root for the ungated registers. The
tree builder puts the ungated registers on a tree of their own behind its
delay chain, apart from the gates, so a buffer there delays only them. A
buffer behind a gate lengthens the path from the gate's clock pin to its
registers, which comes out of the gate enable's setup time, so a gate
whose enable has less than 1.0 ns of setup slack gets its buffers in front
of its clock pin instead. A clock buffer scales with the tree across
corners, unlike a delay cell.

The routed repair takes the tree up again on the extracted wires at ss,
with looser limits: a leaf is sized up over 0.22 ns and another tree
buffer over 0.45 ns, and a branch more than 0.16 ns early is balanced
again. A fix step after the repair's reroute mends what the reroute moved,
on wires extracted again, without clock edits.

The targets, measured by ``make clock-spread`` on the final layout with
sign-off's parasitics, are a spread of at most 0.40 ns for ``clk`` and for
``ring_clk`` at ss, tt and ff, where the spread is the latest register
clock arrival less the earliest. Clock gates are not registers here.

The clock-path slew limit is ``set_max_transition 0.50 -clock_path`` in the
lane's release 2.0 constraints. Sign-off already holds every register clock
pin to 150 ps at tt, about 0.27 ns at ss, since the lane's clock paths are
1.8 times slower at ss than at tt (its timing view, 3.05 against 1.67 ns).
The limit bounds the other pins of the tree: the nets inside it, which
drive buffer inputs over longer wires, and the root, which the port's
``buf_4`` driver fed at 0.41 ns on the trial tree. At 0.50 ns, about
0.28 ns at tt, a tree pin stays within twice a leaf's bound, so that a
buffer's delay does not grow with its input ramp, and the tree builder
meets it at ss. ``make clock-slew`` reads every pin of each tree at each
corner and mode, and fails over it.

Tile clock plan
~~~~~~~~~~~~~~~

The tile keeps release 1.1's scheme of a root buffer beside each clock pin,
a branch to the four lanes and one branch for each region (Clock trees
above), since the lanes block met1 to met4 and met5 runs east-west only.
The tile's sinks are its own registers and clock gates, the four SRAMs'
``clk0`` and ``clk1`` pins, and the four lanes' ``clk`` and ``ring_clk``
pins. A lane's registers are clocked later than its pin by the lane's own
insertion, the mean of its registers' arrival, which the lane's release 2.0
timing views give at each corner. The regions' chains are sized at ss so
that the top's registers meet the lanes' registers, and the chains use the
tree's own ``clkbuf_16`` so that they scale with the lanes' trees.

Release 1.1's region chains are the top's largest clock cost after its
leaves, because the top's registers must wait for the lanes' 3.2 ns of
insertion at ss. A lane tree with less insertion shortens every chain.

The tile's release 2.0 constraints carry the same clock-path slew limit,
and ``make clock-slew`` reads the tile's trees with the lanes' and SRAMs'
clock pins at every corner and mode. The targets are a spread of at most
0.50 ns for the top's own ``clk`` registers at every corner, and each
lane's registers (its pin's arrival plus the lane's mean insertion) within
0.30 ns of the top's mean at every corner, so that the lane budgets hold in
all four instances. ``make clock-spread`` measures both on the tile, from
the lane's own spread run, and reports the SRAM clock pins and ``ring_clk``
against the same means. ``make flat-timing`` checks the budgets. The tile's
last repair raises the lane views' input hold constraints by the lanes'
mean insertion, as the lane budget defines it, where release 1.1 took the
middle of the earliest and latest clock paths.

Spare kits
~~~~~~~~~~

The lane keeps release 1.1's kits of about 1% of its cells: kits of four
flops and ten gates on a ring around the FIFO output and around the ring
decode, and kits of one flop and eight gates spread over the core. Each kit
of release 2.0 also holds a clock gate (``sdlclkp_2``), a delay cell
(``dlygate4sd3_1``) and a clock buffer (``clkbuf_4``), so that a later
change can gate a new register or mend a hold path. The spare clock gate's
inputs are tied low like the gates', so it sits off the tree and draws no
clock power.

The top carries kits of its own, about 1% of its cells, each on its own tie
cell: beside the merger, beside the history writer and beside the tile's
register node, as Mondego-EDT integration notes ask of a next top spin.
