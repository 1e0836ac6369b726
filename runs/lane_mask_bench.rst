Lane mask bench on the patched lane and its netlists
====================================================

Release 1.1 adds ``LANE_MASK``, bit 15 of the lane register
``PIXEL_THRESHOLD`` (0x100), as specified in Mondego-EDT interface, Lane
registers, Latency and Resets, and in Mondego-EDT plan, Lane mask. This run
takes the mask through the testbench, coverage and mutants on the patched
RTL, the self-tests and hand mutants, and every bench run on the patched
synthesized netlist and on the lane after the lane-mask ECO. You repeat it
with ``make lane-mask-bench`` (563 s with four threads). It writes into
``build/mask`` only and reads the ECO's database
``build/edt_lane_mask/8_final.odb``, which ``make lane-mask-final`` builds.
The frozen RTL, model, testbench and cases, and the class-three change's
files, are left as they are.

The tile's own bench of release 1.1 runs the same cases on the whole tile
with the patched lane RTL in its four places. You repeat it with ``signoff
run signoff/edt_tile_lane_mask.toml --only lock,design,bench,coverage,mutants
-j 4 --out build/mask/tile_function``.

This record was rewritten after the seventh review (Mondego-EDT design
review, Review of the lane mask), and its figures come from the runs after
that review.

What was run
------------

===============================  ==============================================================
Step                             What it does
===============================  ==============================================================
``lane-mask-netlist``            synthesizes the RTL with ``eco/class_three.patch`` and
                                 ``eco/lane_mask.patch`` applied into ``build/mask/1_synth.v``
``lane-mask-copies``             applies the class-three patches, each followed by its
                                 lane-mask patch, to copies in ``build/mask``
``lane-mask-model``              the patched model's self-test, and its generator compared
                                 with ``tests/cases/lane_mask``
``lane-mask-frozen-cases``       the frozen generator on the cases without the two change
                                 folders, and the class-three generator on its own folder
``lane-mask-function``           ``signoff run signoff/edt_lane_mask_function.toml``
                                 ``--only design,bench,coverage,mutants``
``lane-mask-selftest``           the mask's case on a copy of the patched lane without the
                                 mask term, and the case check on a changed copy of the
                                 case, both of which must fail
``lane-mask-hand-mutants``       nineteen hand mutants of the mask's lines and of the
                                 row-done markers of masked lanes (``eco/lane_mask_mutants.sh``)
``lane-mask-gates``              the same configuration ``--only design,gatesim``
tile bench                       ``signoff/edt_tile_lane_mask.toml``
                                 ``--only lock,design,bench,coverage,mutants``
===============================  ==============================================================

The patched generator writes a case into ``tests/cases/lane_mask`` only
where it differs from the case that release 1.0 runs, which is the
class-three folder's copy where there is one. Two cases are there:
``lane_mask``, the mask's own, and ``ring``, which writes random values to
every register and reads them back, so bit 15 of 0x100 now reads back. The
resets case also writes random values, but none of its masked lanes meets a
hit before the next reset, so it comes out as released. The bench takes each
case from ``tests/cases/lane_mask``, then ``tests/cases/class_three``, then
the frozen folder. ``make lane-mask-cases`` writes the folder, and
``lane-mask-model`` and ``lane-mask-frozen-cases`` report that all three
generators match their folders::

   tests/cases/lane_mask matches model/make_cases.py with the lane-mask patch
   tests/cases matches model/make_cases.py
   tests/cases/class_three matches model/make_cases.py with the class-three patch

The sign-off allows twelve bench runs, and the class-three bench already had
twelve. The mask's case therefore starts with the whole class-three case,
and ``+test=lane_mask`` takes the place of ``+test=class_three``. It runs
110,655 ``clk`` cycles (1.33 ms, 6.2 s of Verilator time), of which the
first 45,114 are the class-three case.

Timed writes
------------

A write through the ring reaches the lane at an edge that depends on the
phase of ``ring_clk``, so a case cannot aim an ordinary write at a given
candidate. The bench patch adds one command, ``sync``, which waits for an
empty ring and then stretches one ``ring_clk`` period, so that the next
ring edge falls 10 ns after a ``clk`` edge. Every later ring edge then falls
2, 6 or 10 ns after a ``clk`` edge. The beats, idle cycles and raw words that
follow keep their timing against both clocks, and the generator
(``BenchClock``) works out the edge at which the lane loads each write: the
third ``clk`` edge after the ring edge at which the lane's node opens the
handshake. The bench checks the phase at every sync and fails on anything
but 10 ns. The mask's case uses 29 such writes in 13 blocks:

* in each lane, the mask cleared by a write that loads at the edge of the
  pair flags of the lane's first candidate of a row, so that candidate keeps
  the old value and is dropped and the next one is sent. The same write
  raises the threshold from 0 to 60, and the row's candidates are placed so
  that the beat thresholded at the write's edge keeps the old threshold and
  the next beat meets the new one, which the ports show in the sums
  (1,553 and 1,404 in lane 0);
* in each lane, the mask set at the same edge, together with the same
  threshold of 60, so the first candidate is sent and the rest of the row is
  dropped. A second write clears the mask before row 4, whose hits lie
  under the same row-3 pixels, and their sums show the threshold's edge
  (1,603 and 1,454 in lane 0);
* in each lane, four writes in one frame: set in mid-row, cleared between
  rows, set between rows and cleared in mid-row;
* in lane 1, the mask set at the pair flags of the last beat of a burst of
  sixteen candidates, all of which leave after the mask has taken effect.

The other sections, written between frames, cover the registers after a
core reset, the read-back of 0x100, each lane masked in turn with hits at
every lane boundary, a dense row of 24 candidates in a masked lane, two
lanes and then four lanes masked, a core reset with every lane masked, and
the sections below.

Review fixes
------------

The review showed that masking a lane changes the other lanes' events
through repeat rejection and the list deadline, which the interface had
ruled out. The design is kept, and the specification now states the
difference. The case shows it against the model, each pair of frames first
unmasked and then masked:

* with lane 1 masked, the event at row 10, column 96 is sent, where the kept
  candidate at column 95 rejects it unmasked;
* with lane 0 masked, the candidate at row 16, column 150 takes a history
  slot and rejects column 151 in the next frame, where 5, 9 and 13 fill the
  three slots unmasked;
* lane 3's twelve candidates of row 6 follow sixteen of lane 2, and those of
  row 12 follow sixteen of lane 1 and four of lane 2. Unmasked, the deadline
  drops six of row 6 and five of row 12. With the lane ahead masked, all
  twelve are sent. The model leaves the unmasked rows loose, and the
  generator settles them by the plan's merge timing, as the drops case does.

The case also gained a ring reset alone in mid-frame with lane 2 masked,
after which 0x100 still reads 0x800A and lane 2 still gives no event, and a
frame with a cut-short row and five overrun beats while lane 3 is masked.

The case's only check that rows close on their markers was the latency of
one configuration, which holds for some pairs of masked lanes and not for
others. The interface now bounds the end-of-row word: without contention,
at most 16 cycles after the beat that ends the next row (Latency). The
generator marks every end-of-row word in the sections that mask a lane,
except in rows at or just after a deadline drop (711 of 721), and the bench
checks each against the bound. Five hand mutants lose the row-done markers
of masked lanes, in every lane and in each lane alone. With the bench and
case from before the change, the four single-lane mutants were caught by a
missing event (lanes 0 to 2) and, for lane 3, only by the stall at the end
of a frame. Now every one is caught at the first row::

   lane_mask_mutants: markers_lost_lane_3 caught: ERROR at 866508.000 ns, core cycle 72209, ring cycle 21663: end of row 0 (word 00000000) came 26 cycles after the beat that ended the next row, at most 16 allowed

======================================  ============================  ============================
Figure                                  Before the review             After
======================================  ============================  ============================
``lane_mask`` run                       97,427 cycles                 110,655 cycles
Sync edge after a ``clk`` edge          8 to 12 ns (9 ns here), 1 ns  10 ns, 2 ns from the nearest
                                        from the nearest edge         edge
Same-edge blocks that show the edge     4 of 8                        8 of 8
End-of-row words held to a bound        none                          711, worst 15 cycles (16)
Repeat and deadline cases with a mask   none                          2 repeat, 2 deadline
Marker mutants (lane 0 to 3)            missing event (3), stall (1)  row-close bound (4 of 4)
Hand mutants caught                     14 of 14                      19 of 19
======================================  ============================  ============================

The before column of the marker mutants comes from runs of the bench and
case built from the first patches (copies in ``build/mask/work/old``).

Figures
-------

The sign-off command's own lines::

   PASS  design       14 of 14 items passed, 2 s
   PASS  coverage     3 of 3 items passed, 46 s
   PASS  bench        16 of 16 items passed, 46 s
   PASS  mutants      2 of 2 items passed, 137 s
   figures: bench_pixels_per_cycle=8 bench_latency_cycles=14
   PASS  gatesim      24 of 24 items passed, 96 s

and of the case and the self-test::

   [110656] end-of-row words: worst 15 cycles after the beat that ended the next row, at most 16 allowed
   ERROR at 671832.000 ns, core cycle 55986, ring cycle 16796: expected end of row 2 (word 00800000), seen event class 1 row 2 column 10 sum 810
   build/mask/selftest/cases/lane_mask/lane_mask/expected.hex: differs
   lane-mask-selftest: PASS, the missing mask term and the changed case were caught

The self-test's lane passes the whole class-three part of the case and fails
in the first section that masks a lane.

=========================================  ======================  ======================
Figure                                     Class-three change      Lane mask
=========================================  ======================  ======================
Bench runs passed, RTL                     12 of 12                12 of 12
Latency (``+test=latency``)                14 cycles               14 cycles
Sustained input (``+test=workload``)       8.000 pixels a cycle    8.000 pixels a cycle
Gate-level runs, synthesized netlist       12 of 12                12 of 12
Gate-level runs, routed netlist            12 of 12                12 of 12 (ECO lane)
Coverage, lines                            99.7% (373 of 374)      99.7% (374 of 375)
Coverage, branches                         99.4% (155 of 156)      99.4% (155 of 156)
Mutants, whole draw                        30 of 30                30 of 30
Mutants, control                           18 of 20                18 of 20
Hand mutants caught                        11 of 11                19 of 19
RTL simulation, all runs                   12.6 s                  17.7 s
=========================================  ======================  ======================

Every lane is unmasked in the latency and workload runs, and both give the
same figures from all four starts on both netlists as on the RTL. The line
and branch that coverage misses are the read-back case item that no address
reaches, as before. The gate-level runs read the ECO database that ``make
lane-mask-final`` had written when ``lane-mask-gates`` started. A later ECO
database needs ``make lane-mask-gates`` again.

The tile's own bench passes with the same cases, in 3 min 25 s::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  bench        16 of 16 items passed, 32 s
   PASS  coverage     3 of 3 items passed, 34 s
   PASS  mutants      2 of 2 items passed, 204 s
   figures: bench_pixels_per_cycle=8 bench_latency_cycles=14

Its coverage is 99.7% of lines (691 of 693) and 98.8% of branches (251 of
254), and its mutants are 30 of 30 and 19 of 20 in control logic. The
control survivor, the load enable of lane 3's read sample stuck at 1, is the
one that the record "Mutant survivors" shows to be unobservable at the
ports.

One mutant of the default draw falls on the mask: the mask stuck at 1 at the
pair flags, which ``+test=latency`` catches. The two control survivors are
those of the frozen lane (run record "Mutant survivors"). The hand mutants
cover every line that the mask adds and the row-done markers of a masked
lane. Each edits one file of a copy of the patched lane, and the runs
``lane_mask``, ``ring`` and ``resets`` must fail on it:

=====================================================  ==========================================================
Mutant                                                 First failure
=====================================================  ==========================================================
mask in bit 14 (``LANE_MASK_BIT`` = 14)                0x100 reads 0x4014 for 0x8014
reset value 1                                          0x100 reads 0x8000 after reset
reset term lost, handshake data loaded in reset        0x100 reads 0x8000 after a reset with every lane masked
mask never loaded                                      0x100 reads 0x0014 for 0x8014
mask on the ``CLASS2_THRESHOLD`` write clock           lane 2's events missing after a class-two write with bit 15
no read-back of bit 15                                 0x100 reads 0x0014 for 0x8014
read-back in bit 12                                    0x100 reads 0x1014 for 0x8014
mask ignored at the pair flags                         an event of a masked lane
mask inverted                                          no events after reset
mask on pair 0 only                                    an event of a masked lane
mask input of ``window_maximum`` tied to 0             an event of a masked lane
mask registered once more, one edge late               lane 0's candidate one edge after the write dropped
mask taken at the stage-7 flags                        lane 0's candidate one edge after the write dropped
write data at the pair flags at the write's edge       lane 0's candidate at the write's edge sent
row-done markers lost in every masked lane             end of row 0 after 26 cycles, at most 16
the same in lane 0, 1, 2 or 3 alone                    end of row 0 after 26 cycles, at most 16
=====================================================  ==========================================================

The three that change only the edge at which the mask takes effect are
caught by the timed writes alone::

   ERROR at 936108.000 ns, core cycle 78009, ring cycle 23403: expected event class 1 row 2 column 11 sum 1551, seen event class 1 row 2 column 19 sum 1552
   ERROR at 936084.000 ns, core cycle 78007, ring cycle 23402: expected event class 1 row 2 column 11 sum 1551, seen event class 1 row 2 column 3 sum 1550

Checks seen to fail
-------------------

Each check added after the review was run once on a bad input, in copies
under ``build/mask/exp``:

* the sync check, on a bench that stretched the ring period by 4 ns too
  much: ``sync ended 2.000 ns after a core edge, not 10 ns``;
* the row-close bound, on the marker mutants above, and its count, on a case
  with no word marked: ``no end-of-row word was held to the row-close
  bound``;
* the generator's own checks of the new sections, with the model's repeat
  match switched off in them, with the deadline left out of the merge
  timing, and with pixels thresholded one edge late. Each stopped the
  generation at the assertion of its section.

What failed on the way
----------------------

The first generation wrote every case of the class-three folder into
``tests/cases/lane_mask``, since it compared them with a scratch copy that
carried the frozen header line. The scratch copy now carries the header of
the folder that it is compared with.

The burst section first had a seventeenth candidate in the same row, and
the model leaves a row with more candidates in one lane than the lane FIFO
holds loose, so the counters could not be read. The row now holds the
sixteen of the burst. Its write also had no send time that loaded it at the
burst's last pair flags, because the reachable edges lie three or four
apart. The generator now delays the block's first beat to meet the write.

The reset-term mutant first survived the mask's own case and was caught
only by the resets case. In reset the flop loads the handshake's data flops,
and the case had read every register back after setting the masks, which
left read words with data 0 in those flops. The masks are now written once
more after the read-back, and the mask's case catches the mutant.

After the review, the first generation of the repeat section stopped on the
generator's own guard (``write to unit 1 address 100 while pixels are in
flight``), because the mask was written between two frames without a drain.
The section now drains first.

Not checked
-----------

* The timed writes rest on the handshake timing of the bench's clocks, which
  the specification leaves open within ten cycles. The bench's runs have no
  cell delays, so the 2 ns margin holds in every one of them. It does not
  cover the routed lane at ss, where the ``clk`` and ``ring_clk`` insertion
  delays differ by 2.04 to 3.05 ns (the lane's timing view), so a simulation
  with delays could load a write one edge away. No such simulation was run.
* No write reaches the mask by the ordinary ring path while pixels run, so
  the specification's rule at the ports for such writes (old value eight or
  more cycles before the pass, new value more than two cycles after it) is
  checked only through the timed writes, which are stricter.
* ``CANDIDATES_DROPPED`` is shown unchanged for a masked dense row that would
  overflow the lane FIFO, but not against the same row unmasked, since the
  model leaves that row's counts loose.
* The deadline rows of the unmasked runs are settled by the plan's merge
  timing (a candidate at the merge register 12 cycles after its beat, the
  deadline's end-of-row word ``B-1`` cycles after its start), which is
  stricter than the specification's window of two cycles. A change of that
  timing within the window would fail the case.
* Equivalence of the ECO database with ``build/mask/1_synth.v``, scan, timing
  and the other sign-off checks of the changed lane. These belong to the
  physical ECO and its sign-off configuration.
