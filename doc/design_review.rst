Mondego-EDT design review
=========================

The plan was reviewed three times by reading it against the requirements and
working concrete cases through it. The first review (R1 to R10) read the
architecture as first written. The second (A1 to A3) read the plan again for
hazards around cut-short rows and ring resets. The third (V1 to V18) read the
changes made after the first review, together with the interface
specification. The fourth (W1 to W6) read the clock trees by region, the
wider west strip, the frozen outlines and RTL freeze, after the tile's
first routing runs. The fifth (S1 to S5) read the changed scan chain order,
in which each tile chain runs through the lanes before the top's segment.
The sixth (L1 to L7) read the late change's specification against the
requirements, the plan and the RTL patch. The seventh (M1 to M9) read the
lane mask's specification against the requirements and the changed plan.
The last (K1 to K4) read the history writes' keep-flag rule of release 1.2.
Each row gives the failing case in short, its severity, what
was done and the testbench run or layout run that would fail on the fault.
The runs are the plusargs of the tile testbench (``+test=NAME``) unless a
layout run is named.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The last row of a frame is never written but was matched against, so
       frames of 256, 256, 201 and 256 rows rejected a real event at row 199
       in the fourth frame against power-up contents.
     - high
     - The top keeps the last previous-frame row that received an end of
       row; rows above it count as empty.
     - ``repeat`` (the four-frame sequence, stale rows of the same parity,
       one-row and two-row frames), ``workload`` (events in row 254)
   * - R2
     - Calibration flops behind the write clock gate missed the synchronous
       core reset, so programmed offsets survived ``rst_n``.
     - high
     - Every clock gate is enabled while its domain's reset is asserted.
       No asynchronous reset pin is driven by a flop that scan shift can
       toggle (the synchronisers are bypassed in ``test_mode``).
     - ``resets`` (every calibration register programmed, ``rst_n`` alone in
       mid-row, the next frame checked against reset values, every register
       read back)
   * - R3
     - Ring access during a core reset had no single outcome, and a short
       core reset could fall between two ``ring_clk`` edges.
     - high
     - Each node sees a ring-domain copy of the core reset and leaves
       core-register words unserved until the core side is idle. A core
       reset aborts the handshake. Each reset lasts at least three
       ``ring_clk`` periods and ten ``clk`` cycles (120 ns at the rated
       clocks).
     - ``resets`` (words while ``rst_n`` is low come back unserved),
       ``reset_sweep`` (each reset stepped across every core cycle of a
       write and a read handshake, at two ring phases)
   * - R4
     - A row start after 20 beats left lanes 2 and 3 without a marker, so
       the merger stalled until a reset.
     - high
     - A lane ends its row at its own last beat or at the next start and
       then sends its marker. Markers carry the row number. The deadline
       counts from the first start after the row's input row started.
     - ``framing`` (rows of 20 and 40 beats, a missing row start, frame
       starts in mid-row, every end-of-row word checked in order)
   * - R5
     - Reads of core registers never completed, and a stream of reads to
       one node livelocked.
     - high
     - Two-pass reads: the node keeps the sample with its address until the
       same read collects it or 256 ring cycles pass.
     - ``ring`` (every register read back, streams of reads with a bound on
       ring cycles), ``workload`` (counters read during traffic)
   * - R6
     - The first lane outline (52% of synthesized area) left no room for
       taps, clock tree and repair.
     - high
     - The first outline holds the scan-inserted netlist at about 43%, and
       the frozen outline is derived from the routed lane at 52%.
     - Layout runs: the placed lane's utilization read by
       ``scripts/check_floorplan.tcl`` (45.8%), then 50.9% after the clock
       tree and repair and 51.6% on the final routed lane, below 52% (runs
       lane_clock_tree and lane_routed_repair). ``make check-final`` holds
       the final lane to 52%, and fails on a copy with 2% more cells.
   * - R7
     - A two-entry skid buffer lost or delayed candidates of a 20-candidate
       burst from one lane.
     - medium
     - Credit-based transfer with as many skid entries as the credit loop
       has cycles (four, see V2).
     - ``drops`` (bursts of sixteen candidates in one lane of one row give
       one ``evt_valid`` a cycle with no drop, counters read back)
   * - R8
     - A class-three compare in the sum stage would need eight comparators
       and exceed 2% of the lane's cells.
     - medium
     - The class compare is made once per candidate at the lane queue's
       head on the 16-bit sum, with slack for a second comparator. Spare
       cells sit near the queue output and the ring decode, and address
       0x102 is kept free.
     - ``classes`` (sums at, above and below the threshold, saturated
       sums). The spare cells are placed and checked near the queue output
       and the register decode. The trial of the change on the first
       routed lane (record Class-three trial on the routed lane) adds 136 cells and reuses
       16 spare flops, and removes, resizes or moves none, which is 0.47% of
       the lane's 29,027 cells against 2%. Setup at ss is +0.439 ns (the
       class-compare stage +1.59 ns) and hold at ff +0.050 ns. The bench
       cases for class three and equivalence on the changed netlist are
       not run yet.
   * - R9
     - Words for units 5 to 7 or for unused addresses came back unserved
       and were resent for ever.
     - medium
     - Unused addresses are served (reads return 0), and the exit register
       answers units 5 to 7 with done and 0xFFFF.
     - ``ring`` (units 5 to 7, unused addresses of every unit, two
       back-to-back words to one lane)
   * - R10
     - Registering every lane input made each lane node two ring stages.
     - low
     - The ring inputs go straight into the lane's node.
     - Every run: each ring word must leave the tile exactly six
       ``ring_clk`` cycles after it entered.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - A1
     - Row 12 starts at cycle 64 and row 13 at 66. Row 13's prefetch
       refills the set that row 10 is still being matched against, so row
       10 is compared with the wrong rows.
     - high
     - Already handled. A row start less than ``B`` cycles after the last
       accepted start is a framing error, and beats are ignored until the
       next frame start, so rows are always ``B`` cycles apart and the list
       deadline (``B-2``) expires before a set is reused.
     - ``framing`` (an early start two beats into row 12)
   * - A2
     - Row 11 is cut after column 159 and row 12 is complete. Lane 2's line
       buffers still hold rows 9 and 10 at column 180, so a hit at row 10
       column 180 appears as an event in row 11.
     - high
     - Already handled. Each lane keeps which beats of each buffered row
       were received, and a centre is a candidate only when all nine pixels
       were received in three consecutive rows of the frame.
     - ``framing`` (stale columns after a cut-short row), ``halo``
   * - A3
     - A ring reset one ring edge after a node raised a write request clears
       the address and data while the core side is still taking them, so
       the core writes another register.
     - high
     - Already handled. The handshake's command, address and data flops
       have no reset and hold their value during a ring reset; only the
       request is cleared.
     - ``reset_sweep`` (the ring reset stepped across every core cycle after
       a write's pass; the register must hold the old or the new value and
       the whole unit is read back)

Review of the changed plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A 24-cycle deadline dropped 9 of 31 candidates of a row that had all
       its candidates in lane 3, with the east port idle.
     - high
     - The deadline is ``B-2`` cycles (30 at 64 columns, 22 at 48) from the
       first start after the row's input row started. A row with more
       candidates in one lane than the deadline leaves time for still loses
       the last ones, which is stated in the interface specification.
     - ``drops`` (rows too dense for the list deadline, checked by column
       order and counter sums)
   * - V2
     - The credit loop is four cycles, so three skid entries gave three
       candidates in four cycles.
     - medium
     - Four skid entries, and a lane may send in a cycle in which its
       registered credit input is high.
     - ``drops`` (failed on the RTL with four words in five cycles until the
       lane sent on a returning credit)
   * - V3
     - Spacing measured from rejected starts lost a whole legal frame after a
       frame start in mid-row.
     - medium
     - Frame starts are always accepted. Row-start spacing counts from the
       last accepted start.
     - ``framing`` (frame starts in mid-row, row starts closer than ``B``)
   * - V4
     - After a rejected frame, the next frame was matched against the frame
       before it.
     - medium
     - Frames are no longer rejected, and a frame with no end-of-row word
       turns matching off for the next.
     - ``repeat`` (one-row and two-row frames, short frame over stale
       history)
   * - V5
     - The deadline of the last row of a frame, or of a row ended by a
       framing error, was undefined.
     - medium
     - The deadline counts from the first start of either kind, accepted or
       not, after the row's input row started.
     - ``framing``, ``drops``
   * - V6
     - "Row r+1 ends at the lane" was undefined, and the only definition gave
       a latency of about 36 cycles.
     - medium
     - A lane ends a row at its own last captured beat or at the next start.
     - ``latency`` (worst 14 cycles)
   * - V7
     - With different pixel thresholds in two lanes, events next to a lane
       boundary depended on which threshold the halo column used.
     - medium
     - The whole neighbourhood uses the thresholds of the lane that owns the
       centre column. The host should program equal thresholds.
     - ``halo`` (thresholds that differ from the neighbour lane)
   * - V8
     - A 64-cycle read-hold time-out livelocked a read when the host took 50
       ring cycles to resend.
     - medium
     - 256 ring cycles, and the host must resend within 200.
     - ``ring`` (sample held until collected or timed out)
   * - V9
     - No reset latency was given at the ports, and a write could be served
       as done while the core was already in reset.
     - medium
     - Beats are taken from the eighth ``clk`` edge after ``rst_n`` is sampled
       high, ring words from the eighth ``ring_clk`` edge. A write served in
       the first two ring cycles of a core reset is not applied. The
       ``pix_valid`` input registers are reset.
     - ``resets`` (frame starts at the seventh and eighth cycle after
       release, accesses in the first cycle after each reset),
       ``reset_sweep`` (writes across the release of ``rst_n``)
   * - V10
     - The queue depth, skid depth and which candidates of a beat are
       dropped were not stated.
     - medium
     - Stated: 16 queue entries, 4 skid entries, a partly fitting beat keeps
       its lowest columns.
     - ``drops`` (dense frames, counter sums)
   * - V11
     - A read sample taken before a core reset could be returned after it.
     - low
     - A core reset discards the held sample.
     - ``reset_sweep`` (core reset across a read handshake, unit read back)
   * - V12
     - The changes and the interface disagreed on which marker a framing
       error sends.
     - low
     - The error ending row ``k`` sends the marker of row ``k-1`` only.
     - ``framing``
   * - V13
     - Whether starts outside an accepted frame count as framing errors was
       unclear.
     - low
     - They are ignored and not counted.
     - ``framing`` (long runs of overrun beats and errors)
   * - V14
     - Unused addresses and counter writes during a busy node or a core reset
       had two readings.
     - low
     - Both are served and open no handshake.
     - ``ring`` (unused addresses and counter writes open no handshake)
   * - V15
     - ``ring_in_valid`` could be read as stalling the ring.
     - low
     - Every stage shifts every ring cycle; valid marks a word.
     - Every run (six ring cycles per word)
   * - V16
     - "At least ``B`` cycles have passed" was off by one at full rate.
     - low
     - A row start in cycle ``t`` is spaced when the last accepted start was
       in cycle ``t-B`` or earlier.
     - ``workload`` (full-rate rows), ``framing``
   * - V17
     - The "two passes" bound for reads failed on a one-tile ring.
     - low
     - The bound is dropped; the node takes the next read once the previous
       sample has been collected.
     - ``ring`` (streams of reads, bounded in ring cycles)
   * - V18
     - A register write and the pixels in flight were not ordered.
     - low
     - Stated as free within ten ``clk`` cycles of the write's pass;
       calibration and thresholds are changed between frames.
     - ``classes`` (thresholds changed between frames)

Review of the tile's clock trees and floorplan
----------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - A root buffer at the west pin driving the heads of every region
       carries 0.68 to 1.13 pF of wire, 1.0 to 1.7 ns of slew at ss against
       0.75 ns.
     - high
     - The root drives two hubs, each chain stands beside its hub, and the
       trunk to the east hub got a repeater in the middle lane channel in
       run 8, which removed the miss but was not kept for faults elsewhere
       (record Tile clock trees and routing). Still open on the tile of
       this pass: 1.072 ns at the east hub's input (``signoff/pending``).
     - Sign-off electrical check, slew at ss
   * - W2
     - One buffer driving all four lanes' clock pins carries 0.96 pF of pins
       alone, 1.41 ns of slew at ss (1.98 ns measured).
     - high
     - Each lane pin has a buffer of its own beside it (0.26 pF).
     - Sign-off electrical check; passes from run 5 of the record Tile clock
       trees and routing
   * - W3
     - One east tree reaches round banks 416.54 um tall to the write strips,
       352 ps of clock slew at tt against 150 ps.
     - medium
     - The write strips are regions of their own. A cap on leaf wire length
       was tried (run 7) and deepened the trees unevenly. Still open: 339 ps
       on 19 pins (``signoff/pending``).
     - Sign-off clocks check, slew at tt
   * - W4
     - Chains sized to meet the lanes in the mean leave the registers that
       drive lane inputs up to 0.23 ns early at ff, short of the lanes'
       0.2 ns hold budget.
     - high
     - Tried in run 8: the last repair holds the lanes' pins with 0.40 ns
       of extra hold margin, so that the budget is repaired as well as the
       view's hold. Not kept with that run; still open (``signoff/pending``,
       lane_port_budgets).
     - ``make flat-timing`` (budgets of all four instances at ss and ff)
   * - W5
     - A chain of 16 clkbuf_16 stages delays the falling edge about 0.6 ns
       more than the rising edge, which shortens the half-cycle SRAM read
       from about 4.26 to 3.8 ns.
     - low
     - No change: the read paths keep more than 2 ns of setup slack at ss
       in the tile's sign-off run.
     - Sign-off setup at ss into the ``dout1`` registers
   * - W6
     - The frozen lane outline is not the smallest at 52%: 3,240 sites wide
       it would hold the routed lane at 52.0%.
     - low
     - The outline is kept for the late change's room, as the plan now
       derives: the trial of the change fills the outline in use to 51.8%,
       and would fill the narrower one to 52.2%.
     - Utilization goal of the late change's sign-off

Review of the scan chain order
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Lane 0's ``scan_in[7:0]`` pins are now driven from the tile's ports
       with no register between. With the ports' functional budget of
       5.4 ns, the wire across the north strip and the hold padding that
       the last repair adds, the arrival exceeds the lane's 6.0 ns budget
       (flat timing read -1.535 ns at ss on ``scan_in[0]``).
     - high
     - The tile's functional budget of the scan inputs is 2.0 ns for
       chains 0 to 7 and 15.0 ns for chain 8. Nothing is shifted in that
       mode. The shift mode keeps its 10.0 ns.
     - ``make flat-timing`` (lane 0 budgets, ``func`` at ss)
   * - S2
     - The tile's figures in the plan came from databases stitched in the
       old order, and no database with the new order had been timed.
     - medium
     - The tile was rebuilt from synthesis with the new order and signed
       off again. The figures name that run (record Tile closure).
     - Sign-off of the tile, ``make check-final``, ``make flat-timing``
   * - S3
     - The integration notes and the sign-off's ``[[inserted]]`` reason
       still described the top's segment ahead of lane 0, so a test
       program built from them would put every pattern bit on the wrong
       flop.
     - medium
     - Both now give the new order. The ``rtl:macros`` and
       ``equiv:macros`` rows are out of ``signoff/pending``, since both
       checks pass.
     - ``make check-scan-final`` (shift through every chain in order)
   * - S4
     - The shift mode does not say what the reset ports hold. With
       ``rst_n`` low, the reset synchronisers' ``sdfrtp`` stages unload as
       0 whatever was shifted in.
     - low
     - The plan (Clocks, shift mode) and the integration notes (Scan) say
       that both reset ports are held high while shifting, as the scan
       shift check does.
     - ``make check-scan-final``
   * - S5
     - The plan said that lane 0's ``scan_in`` pins keep the RTL's port
       nets, but the port buffers and hold padding sit between.
     - low
     - The plan now says that they are driven from the ports through
       buffers only, as the chain checks trace them.
     - Floorplan check, tile chains

Review of the late change
-------------------------

The review found no fault in the change's function: reset value, priority,
same-edge write, read-back, halo columns, record saturation and the RTL
patch agree with the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - No case shows repeat rejection against a class-3 history record, so
       a fault that dropped class-3 slots from the valid set would pass.
     - medium
     - ``class_three`` has a history frame whose slots are all class 3,
       probed at every offset in the next frame with classes 1 to 3, and
       class-1 and class-2 entries that reject class-3 events. A hand
       mutant that takes a class-3 slot as empty is caught.
     - ``class_three``
   * - L2
     - The plan quoted the trial's 136 cells where the signed-off ECO adds
       137.
     - low
     - The plan quotes the production ECO's cells report (137, and 185
       with the diodes).
     - Sign-off of the changed lane, frozen
   * - L3
     - The plan spoke of one new clock gate, and the ECO netlist has two on
       one enable, split by byte.
     - low
     - The plan states the two gates and why (273 ps of clock slew with
       one).
     - Sign-off of the changed lane, clocks and equiv
   * - L4
     - Plan text outside the late change still described the frozen lane's
       one comparator and two thresholds, and the 2% budget was given on
       two different cell counts.
     - low
     - Both places name ``CLASS3_THRESHOLD``, and the budget is stated once,
       on the signed-off lane's 29,027 cells.
     - none (text)
   * - L5
     - The plan cited the wrong interface sections for the same-edge write
       rule.
     - low
     - The plan cites Register ring, Resets.
     - none (text)
   * - L6
     - The mid-frame write cannot catch a threshold loaded as a mix of old
       and new bytes (0xFFDC or 0x05FF for 0xFFFF to 0x05DC), nor a write
       applied well after the ten cycles the specification allows.
     - low
     - ``class_three`` writes 0x0A00 to 0x06FF in mid-frame in each lane,
       with sums whose class differs under either mix, and the model's
       settle window follows each lane's ring position plus ten cycles. A
       hand mutant that loads the upper byte 16 cycles late is caught.
     - ``class_three``
   * - L7
     - The latency bound was never shown on a three-electron event.
     - low
     - ``class_three`` marks three isolated class-3 events in every lane
       for the 17-cycle latency bound.
     - ``class_three``

Review of the lane mask
-----------------------

The review found no fault in the port window of a write, the read-back
layout of 0x100, the resets, the halo columns or the counters.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The text said that the other lanes see no difference. With lane 1
       masked, the candidate at column 95 no longer took a history slot, so
       the next frame's event at column 96 was sent instead of rejected.
       With lane 0 masked, column 150 took a slot and rejected column 151.
       A dense row in a masked lane no longer holds lane 3's candidates back
       past the list deadline.
     - high
     - The design is kept and the text corrected. The other lanes find
       exactly the same candidates, halo columns included, and their events
       can differ through repeat rejection and the deadline, which the
       interface now states as a property of the design. Keeping masked
       candidates in the history would need a change of the top.
     - ``lane_mask`` (both repeat cases and lane 3 behind dense rows of
       lanes 2 and 1, each unmasked and masked, every event and counter
       against the model)
   * - M2
     - A candidate whose pair flags load at the write's edge was queued by
       one rule and discarded by another, and "are sent" left out repeat
       rejection and deadline drops.
     - medium
     - The mask in force at the edge that loads a candidate's pair flags
       alone decides its fate. One that meets 0 is sent, rejected or
       dropped as usual, even after the mask is set.
     - ``lane_mask`` (writes at the pair-flag edge of a candidate in each
       lane, a queued burst of sixteen that leaves after the mask)
   * - M3
     - With five candidates of masked lane 3 at the end of a row, the
       end-of-row word comes up to five cycles earlier than without the
       mask, against "exactly as without the mask".
     - medium
     - Every row gets its end-of-row word, for the same rows and in the
       same order, and it can be shown earlier.
     - ``lane_mask`` (every end-of-row word checked in order)
   * - M4
     - With lanes 0 and 1 masked, a lost row-done marker left every latency
       under the bound, so the two-lane test need not show that markers
       close the rows.
     - medium
     - Every end-of-row word of a row without contention, in every section
       that masks a lane, is held to 16 cycles after the end of the next
       row (interface, Latency). Hand mutants that lose the markers of
       masked lanes, in every lane and in each lane alone, are caught by it.
     - ``lane_mask``, ``make lane-mask-bench`` (hand mutants)
   * - M5
     - A sync edge 8 to 12 ns after a ``clk`` edge put lane 1's or lane 2's
       handshake edge within 0.1 ns of a ``clk`` edge, and the setting
       writes showed no edge at the ports.
     - medium
     - Sync stretches one ring period so that its edge falls 10 ns after a
       ``clk`` edge, which keeps every handshake edge 2 ns or more from a
       ``clk`` edge. The margin is stated against the routed lane's clock
       insertion delays. Setting writes raise the threshold, and a second
       write clears the mask before row 4, whose sums show the edge.
     - ``lane_mask`` (timed writes), hand mutants that move the edge by one
   * - M6
     - The mask's flop came from the spare cells, and no scan chain or
       position was given for it, so the chain lengths for the scan shift
       check and for ATPG were unknown.
     - medium
     - The mask's flop joins the scan chain ahead of
       ``pixel_threshold[3]``, on that register's gated clock leaf
       (Mondego-EDT plan, Lane mask, Metal-only ECO).
     - ``make check-final`` (scan shift of every chain)
   * - M7
     - The plan gave no cells added, removed or moved, spare cells or slack
       for the ECO, so the 2% rule and the latency could not be checked.
     - low
     - ECO figures given in the plan.
     - ``make lane-mask-signoff``
   * - M8
     - No case covered a ring reset alone with a lane masked,
       ``FRAMING_ERRORS`` and ``OVERRUN_BEATS`` in a masked lane, or the
       repeat and deadline cases of M1.
     - low
     - All three added to the mask's case.
     - ``lane_mask`` (``ring_rst_n`` alone in mid-frame with lane 2 masked,
       cut-short and overrun rows with lane 3 masked, the cases of M1)
   * - M9
     - A release 1.0 host that writes 0xFFFF to 0x100 and checks the
       read-back reads 0x8FFF, so its register self-test fails and the lane
       stays masked.
     - low
     - The compatibility note gives the read-back, says that only bit 15
       changes behaviour and that such a host must keep bit 15 clear.
     - ``lane_mask`` (0xFFFF, 0x8FFF, 0x1000 and 0x4ABC read back),
       ``ring``

Review of release 2.0
---------------------

One reviewer who had no part in the change read the requirements and the
plan's Release 2.0 section, and worked its power, clock and slew figures
through. The open questions that need figures the two documents do not
give (the lane budgets against a 0.30 ns offset, scan hops between lanes
at the early end of a spread, ``ring_clk`` at the tile, the lane index of
the lane's own power run) are answered by the runs named below as they
come.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The section let four lanes at 11.38 mW leave the top 40.3 mW. The
       tile must give up 10.21 mW, the lanes at their goal give 5.08 mW,
       and release 1.1's sign-off puts 89.1 mW in the macros, so the top's
       own logic (13.0 mW) would have to fall by 40%.
     - high
     - The arithmetic is corrected, with the SRAMs' share from the
       sign-off. The lanes are built toward about 10.1 mW each, which
       meets the tile's goal with the top unchanged.
     - ``make lane2-signoff`` (power), run record "Power of release 1.1"
   * - P2
     - The tree builder takes the largest buffer of its list as the sink
       buffer, and the list again held ``clkbuf_16``, so no step made the
       leaves ``clkbuf_8``.
     - medium
     - ``clkbuf_8`` is named as the sink buffer.
     - ``flow/edt_lane_2/cts.tcl``, run record "Release 2.0 lane"
   * - P3
     - The trial's clock figures (12.9 and 10.8 mW) came from the report's
       default activity, on which every gated branch clocks every cycle,
       while 2,345 of the lane's ``clk`` registers hardly clock in the
       workload.
     - medium
     - The levers are judged on the sign-off's workload power only.
     - ``make lane2-signoff`` (power)
   * - P4
     - A balancing buffer in front of a gate's ``CLK`` toggles every
       cycle, so 56 or more free-running buffers were added, most of them
       for gates that open only on ring writes.
     - medium
     - The buffer goes behind the gate's output, where it toggles only
       while the gate is open.
     - ``flow/edt_lane_2/cts.tcl``
   * - P5
     - The 44 spare flops sit on the ungated tree, draw clock power every
       cycle and move the ungated mean that gates are balanced to.
     - medium
     - Not changed: the spare flops stay clocked so that they are timed
       like the rest, as in release 1.1. They are 1% of the clock's
       registers.
     - ``make clock-spread`` (counts them)
   * - P6
     - A leaf at 0.45 ns at ss passes a 0.50 ns limit but is 0.28 ns at tt,
       against sign-off's 150 ps at register clock pins, and the ss to tt
       ratio is 1.8, not 1.6.
     - medium
     - The derivation uses 1.8. Register clock pins stay under sign-off's
       own 150 ps check at tt, and the 0.50 ns limit bounds the tree's
       other pins.
     - ``signoff run`` (clocks), ``make clock-slew``
   * - P7
     - The tile plan set no clock-path slew limit and no clock-slew run,
       although its tree drives the lanes' and SRAMs' clock pins over long
       wires.
     - medium
     - The tile's release 2.0 constraints carry the same limit, and
       ``make clock-slew`` runs on the tile.
     - ``make clock-slew`` on the tile
   * - P8
     - The region chains are sized at ss only, and a 10% difference in the
       ss to tt ratio of chain and lane tree moves a lane 0.16 ns against
       the top at tt.
     - low
     - ``make clock-spread`` measures the lanes against the top at every
       corner on the first tile trial, and the chains are sized again if
       it misses.
     - ``make clock-spread`` on the tile
   * - P9
     - The sink table summed to 4,408 registers against 4,453, with 96
       column gates instead of 100 and 12 registers on the pixel threshold
       gate instead of 13.
     - low
     - Corrected from the netlist.
     - ``make clock-spread`` (register count)
   * - P10
     - The tile's budget copy of the lane views took the middle of the
       earliest and latest clock paths, while the budget counts from the
       mean, up to 0.20 ns apart with a 0.40 ns spread.
     - low
     - The tile of release 2.0 raises the views by the mean insertion.
     - ``make flat-timing`` (budgets in all four instances)
   * - P11
     - The SRAM clock pins fall under no spread target, and hold at their
       inputs at ff rests on a typical-only model.
     - low
     - ``make clock-spread`` reports them against the top's mean. Hold at
       the SRAM pins stays an estimate, as in release 1.1.
     - ``make clock-spread`` on the tile

Review of the release 2.0 lane tree, runs 4 and 5
-------------------------------------------------

After runs 4 and 5 the lane's tree plan changed (smaller clusters, a buffer
distance, no dummy loads, the tree stage's pin buffers and leaf sizing, the
branch balance moved to global route). One reviewer who had no part in the
change read the requirements and the changed section. Findings T1 to T6
were ranked serious by the reviewer, T7 to T10 minor.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix or answer
     - Covered by
   * - T1
     - If the gates hang on the same tree as the ungated registers, a
       buffer in front of the register root delays the gates too, and the
       ungated branch never catches up.
     - serious
     - The tree builder gives the registers a tree of their own below its
       own delay chain (``clkbuf_regs_0_clk``), and the gates hang on the
       gate tree, so the buffer delays the ungated registers only. The
       section now says so. Run 5's global route took the spread from
       0.704 to 0.399 ns at ss.
     - run record "Release 2.0 lane", run 5
   * - T2
     - The list of tree buffers still holds ``clkbuf_8``, which made the
       subtrees slow in run 4.
     - serious
     - Run 4 forced ``clkbuf_8`` for every level. Run 5 leaves the choice
       to the tree builder, whose levels came out mostly ``clkbuf_16``;
       its routed branches lay within 0.21 ns of each other.
     - run record "Release 2.0 lane", run 5
   * - T3
     - Small branches that come late are never made earlier and still
       count in the spread.
     - serious
     - Open. Run 5's column gates came up to 0.14 ns after the target at
       global route; its routed spread was 0.360 ns. The spread is judged
       on the final layout.
     - ``make clock-spread``
   * - T4
     - The tolerances bound branch means, not single registers, such as a
       flop moved off a trunk net.
     - serious
     - Open, measured per register by the spread check, which names the
       earliest and latest register.
     - ``make clock-spread``
   * - T5
     - A gate with just over 1.0 ns of enable slack can be delayed below
       the 0.25 ns setup goal.
     - serious
     - A pass adds at most two buffers (about 0.34 ns at ss) and reads the
       slack again before the next, so such a gate keeps at least 0.66 ns
       on the estimate. The routed margin is the sign-off's to show.
     - sign-off setup at ss, both modes
   * - T6
     - No figure shows the adopted tree reaching the lanes' power need.
     - serious
     - Measured: run 5's routed lane draws 11.3 mW (clock 4.99 mW), about
       the same as run 3, against the lane goal of 11.38 mW and the
       10.1 mW that the tile's goal needs. The tile's goal is expected to
       be missed and stays open.
     - ``make lane2-signoff`` (power)
   * - T7
     - The ss to tt slew ratios disagree (1.57 against 1.8), and a leaf
       under 0.15 ns placed can still exceed 0.235 ns routed.
     - minor
     - The routed repair sizes leaves again at 0.22 ns on extracted wires;
       run 5 sized 8.
     - sign-off clock slew at tt
   * - T8
     - The target set named "the slot gates" without their size.
     - minor
     - The six slot gates of 192 registers are in it; the section's sink
       table gives the sizes.
     - ``flow/edt_lane_2/global_route.tcl`` report
   * - T9
     - The root's slew margin assumes the tile's ``buf_4`` at the pin.
     - minor
     - The sign-off drives every lane port from ``buf_4``; the tile's own
       tree is judged by ``make clock-slew`` on the tile.
     - ``make clock-slew``, both levels
   * - T10
     - The balance works at ss only, while the spread target covers tt
       and ff.
     - minor
     - Open; the spread check reads all three corners on the final layout
       (run 3: 0.513, 0.300 and 0.190 ns).
     - ``make clock-spread``

Review of the keep flag across a frame start
--------------------------------------------

Release 1.2 clears the keep flag of every word of a frame's parity when a
frame start of that parity arrives, wherever the word is between the
merger and the history writer. One reviewer who had no part in the change
read the requirements, the interface's Repeat rejection and the plan's
merger, prefetch, repeat match and history write sections, without the
RTL. The reviewer found no failing case of the keep-flag rule itself among
issued writes, frame starts of either parity, back-to-back starts, short
frames, ``MATCH_ENABLE`` changes and resets. K1 to K4 concern what the
plan left unsaid around it. Each was then checked against the RTL and
simulated, and none is a fault of the design.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix or answer
     - Covered by
   * - K1
     - A frame start one to six cycles after a row start clears the
       written flag of the parity that the row's prefetch is reading. If the
       prefetch read the flag after that, frame B's event at row 5 would be
       shown instead of rejected against frame A.
     - medium
     - Not a fault. The prefetch takes the parity in cycle 1 and the
       written flag and last row in cycle 2, and uses only those copies;
       the earliest start clears the flag from cycle 3. Prefetch now says
       so. An RTL copy that reads the flag at data time fails the new
       sequences and passes the old repeat case.
     - ``+test=repeat`` (72 sequences: starts 1 to 6 cycles after the row
       start, rows 1 to 6, every lane, back-to-back starts)
   * - K2
     - "The end-of-row word of row R-2 always is" still on its way at the
       next start is false when the next start comes late.
     - low
     - Now "can still be".
     - none (text)
   * - K3
     - The statements that the write and read ports never meet and that a
       bank's writes are 4B cycles apart do not hold across a frame
       boundary.
     - low
     - No failing case at the ports: the first prefetch whose set is used
       starts at row 2, after the older frame's last writes. History banks
       and addressing and History writes now give the cross-frame case.
     - ``+test=repeat``, ``+test=framing``
   * - K4
     - If the last row were kept as a running maximum, a short frame after
       a long one of the same parity would let the next frame match against
       the long frame's rows.
     - low
     - Not a fault. Each kept end-of-row word overwrites the last row; History
       writes now says so. An RTL copy with a running maximum fails the new
       sequence.
     - ``+test=repeat`` (a 200-row frame, then a 10-row frame of its
       parity)
