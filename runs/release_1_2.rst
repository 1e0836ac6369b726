Release 1.2
===========

Release 1.2 mends the top's repeat match and lays the tile out anew on
release 1.1's lane. Every run below was made on this machine (15 cores,
48 GiB) in one build folder, which started empty.

The mend
--------

A frame start cleared the keep flag only of the rows still open in the
merger. An end-of-row word of frame O that was already at the merge step,
in the merge register or in the match register when frame Q of the same
parity began kept its flag, and the history writer's set of
``frame_written`` took priority over Q's clear in the same cycle. After a
frame Q without end-of-row words, frame R was then matched against O. The
frame start now clears the flag of every word of its parity, in the
merger (open rows and the word leaving the merge step), in
``repeat_match`` (as the match register loads) and in ``history_writer``
(one masked flag drives the candidate writes, the fill and the written
flag and last row). No flop was added; the top's synthesized cells went
from 8,320 to 8,480 (commit 8bbf2d5).

The repeat case of the tile bench runs the sequence of O, P (k beats), Q
and R: Q of one row for k = 8 to 12, Q cut to 2, 4 or 6 beats for k = 9 to
12, and O's row 4 dense in lane 3 and closed at its deadline for k = 20 to
27. Before the mend the repeat run failed::

   ERROR at 495612.000 ns, core cycle 41301, ring cycle 12390: expected event class 1 row 1 column 24 sum 2500, seen end of row 1 (word 00400000)
   BENCH FAIL

A sweep outside the bench failed at k = 9, 10 and 11 (whole-row Q and
every cut Q) and at k = 21, 22 and 23 (dense row) before the mend, and
passed at every k from 1 to 35 after it. With one of the three new clears
removed at a time, exactly one k fails (merger 9, repeat match 10, writer
11). The model had no such fault.

The review of the changed plan (K1 to K4 in the design review) asked
whether a frame start one to six cycles after a row start clears the
written flag before the row's prefetch reads it (K1), and whether the last
row follows each kept end-of-row word (K4). Neither is a fault of the RTL;
72 sequences of K1 and a 200-row frame followed by a 10-row frame of its
parity joined the repeat case (commit ae45659). Each fails on an RTL copy
broken the way its finding describes.

============================  ======  ==========  ============  ===================
Design (bench on the RTL)     Bench   Coverage    Mutants       Survivors
============================  ======  ==========  ============  ===================
``edt_tile``                  16/16   99.7/98.8%  30/30, 19/20  as in release 1.1
``edt_lane_mask``             16/16   99.7/99.4%  30/30, 18/20  as in release 1.1
``edt_lane``                  15/15   99.7/99.3%  30/30, 18/20  as in release 1.1
============================  ======  ==========  ============  ===================

The lanes
---------

``make lane-final lane-abstract`` rebuilt the frozen lane in 115 minutes
(global placement 310 s, tree 82 s, detailed route 4,085 s, routed repair
2,197 s), then the class-three ECO (1,290 s) and the lane mask ECO (273 s)
ran on it. Each came out byte for byte equal to release 1.1's:

=============================  ====================
File                           SHA-256, first bytes
=============================  ====================
``edt_lane/8_final.odb``       6740c56a1ef4c20a
``edt_lane/8_final.gds``       a9ef40e3ae89dfa7
``edt_lane_eco/8_final.odb``   a7de940e95fa4d47
``edt_lane_mask/8_final.odb``  4c63ea8319c88564
``edt_lane_mask/8_final.gds``  7102790b54b553cd
=============================  ====================

The lane's handshake reasons in its SDC were reworded, with no change to
any command. The content stamp of a constraints file leaves out comment
lines, so the frozen lane was not rebuilt for it.

The tile
--------

The tile is built on the released lane's views, the lane after both ECOs,
instead of release 1.0's tile on the class-three lane with the lane mask's
GDS merged in. Three changes to the tile's flow came with it (commit
b3e84f7):

* each detailed route and each antenna round runs in an OpenROAD session
  of its own. Release 1.1's repair routed and repaired antennas in the
  session that had made the repair, and took 7,701 s;
* a routed repair step that changes more than 100 nets routes every net
  again from its guides, with the antenna diodes placed on the guides
  first;
* the global route's repair reads the lane budget views, so that the hold
  buffers for the lanes' input budget go in before routing (90 buffers for
  470 endpoints), not after it.

Run 1 (commit b3e84f7, 10 threads) took 28 minutes from synthesis to the
final views:

===============  ======  ===============================================
Stage            Time    Result
===============  ======  ===============================================
global place     91 s
tree             36 s
global route     234 s   overflow 0; setup +0.430 ns at ss, hold +0.011
                         ns at ff with the budget views
detailed route   222 s   11,068 nets, 0 markers, 36 antenna nets
antenna rounds   140 s   36 nets, then 1, given diodes; 0 left
balance          16 s    clk regions 0 to 3 stages, 17 nets rerouted in
                         47 s
repair           24 s    22 hold buffers, 114 hold cells buffered, 12 macro
                         drivers upsized; 303 nets changed, so every net
                         rerouted: 11,214 nets, 0 markers, in 405 s
fix              19 s    8 slow nets relayed, 18 nets rerouted in 101 s
final, views     ~60 s
===============  ======  ===============================================

Its sign-off failed one check::

   FAIL  electrical   15 of 19 items passed, 44 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst _10715_/B 1.341 ns (at most 0.75), relay_6/X 0.7867 ns (at most 0.75)
   SIGNOFF FAIL edt_tile (not signed off): 29 passed; failed: electrical

The fix step had relayed ``net471``, which runs from a buffer in the west
strip (116, 1316 um) to a gate in the north strip (1038, 1555 um). The
relay went halfway along the L between them, which lies inside a lane;
legalized into the channel at y = 1181 um, it drove 1.9 mm of met1 and
met2 west along the channel, up the west strip and east along the north
strip (0.339 pF of wire). Run 2 (commit 62b2166) places each relay on the
net's own route, at the point that best halves its reach; for this net
that is in the north strip. The rest of the flow was unchanged, and its
stages up to the fix step gave the same counts as run 1.

Run 2 rebuilt the tile from the balance step in 19 minutes:

===============  ======  ===============================================
Stage            Time    Result
===============  ======  ===============================================
balance          23 s    17 nets rerouted in 62 s, 2 given diodes
repair           38 s    303 nets changed, every net rerouted: 11,214
                         nets, 0 markers, in 482 s; 12 given diodes
fix              22 s    8 slow nets relayed on their routes, 18 nets
                         rerouted in 121 s, 2 given diodes
final, views     ~80 s   0 router markers, 0 antenna nets
===============  ======  ===============================================

From synthesis to the final views the tile took about 30 minutes of
stage time, against release 1.1's 26 minutes to its balance step and
2 h 50 min for its repair and fix (record "Whole sign-off from a clean
checkout", Release 1.1). The final tile places 12,004 of the top's own
cells (11,548 in release 1.1) at 70.3% of the core, macros included.

Sign-off
--------

Each configuration was run whole, with the locked limits compared
(``lock`` passed in each):

======================================  =================  ======================================
Configuration                           Verdict            Figures
======================================  =================  ======================================
``signoff/edt_lane.toml``               SIGNOFF PASS, 29   setup +0.477 ns, hold +0.056 ns
``signoff/edt_lane_class_three.toml``   SIGNOFF PASS, 30   setup +0.452 ns, hold +0.047 ns,
                                                           137 cells changed
``signoff/edt_lane_mask.toml``          SIGNOFF PASS, 30   setup +0.462 ns, hold +0.047 ns,
                                                           0 cells changed, 12.648 mW
``signoff/edt_tile.toml``, run 1        SIGNOFF FAIL, 29   electrical: 2 slew pins (above)
``signoff/edt_tile.toml``, run 2        SIGNOFF PASS, 30   setup +0.476 ns at ss, hold +0.119 ns,
                                                           101.9 mW, 8,472 synthesized cells
======================================  =================  ======================================

The three lanes' figures equal release 1.1's in ``runs/signoff.csv``
(``record`` passed). The tile's run 2 was made with ``--record``, which
wrote its figures there: setup +0.476 ns against release 1.1's +1.146 ns,
on the path from ``u_pixel_input.beat_valid_reg`` to the framing error
counter (``u_tile_registers.framing_error_count[12]_reg``), and hold
+0.119 ns against +0.122 ns. The global route's repair, which closes
setup with a 0.05 ns margin on its estimates, was the last setup repair
on this path; why it left less than release 1.1's layout was not
analysed. Its timing rests on the lanes' views and the SRAM's typical-only
model, so its SRAM paths are estimates. The tile's sign-off::

   PASS  electrical   19 of 19 items passed, 46 s
   PASS  slack        45 of 45 items passed, 46 s
   PASS  lvs          11 of 11 items passed, 356 s
   PASS  drc          3 of 3 items passed, 566 s
   SIGNOFF PASS edt_tile: 30 passed; not applicable: frozen, rebuilt, faults, record

Every configuration was then run with ``--release``, which allows
nothing open, at commit b755e17, each into its own folder::

   signoff run signoff/edt_tile.toml --release -j 6 --out build/signoff_release/edt_tile
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS edt_tile: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS edt_lane_mask: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS edt_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS edt_lane_class_three: 30 passed; not applicable: macros, rebuilt, levels, faults

The tile's ``gatesim`` check ran every bench run, the repeat case with the
new sequences included, on the synthesized and the final netlists (24 of
24, each from three random initial states and from all ones).

The project's own checks on the final databases:

==================================================  =========================================
Step                                                Outcome
==================================================  =========================================
``make check-final``                                PASS: lane 51.8% (at most 52%), tile 70.3%
                                                    within 60 to 80%, channels at most 27.2 um,
                                                    chains through lanes 0 to 3 then the top's
                                                    176 to 179 flops (112 in chain 8), every
                                                    lane and tile chain shifted bit for bit;
                                                    its self-test caught 53.8%
``make check-ir-sum``                               PASS: vccd1 0.099% + 0.008% = 0.107%,
                                                    vssd1 0.045% + 0.010% = 0.055%; self-test
                                                    caught 3.003%
``make flat-timing``                                PASS: setup +0.477 ns at ss, hold +0.077 ns
                                                    at ff; lane budgets met in all four
                                                    instances, worst +0.949 ns on the setup
                                                    side (``pix_data[6]`` of lane 3 at ss) and
                                                    +0.204 ns on the hold side (``scan_in[1]``
                                                    of lane 0 at ff); ``runs/flat_timing.txt``
``make flat-timing-selftest``                       PASS, every check failed on its bad copy
``make handoff``, ``handoff-check``                 29 views from the lane mask lane and the
                                                    tile, commit b755e17; 25 of 25 read-back
                                                    checks passed (lane +0.462/+0.075 ns at
                                                    ss, tile +0.476 ns setup at ss and
                                                    +0.119 ns hold at ff); self-test PASS
``lane-eco-bench``, ``lane-mask-bench``             both PASS (bench 16 of 16, coverage,
                                                    mutants, gate-level 24 of 24); self-tests
                                                    caught their bad copies
``lane-eco-budget-selftest``, ``lane-mask-layers``  PASS; only the allowed layers changed;
and its self-test                                   the added cells were caught
``check-four-state``, its self-test,                PASS
``check-scan-selftest``
==================================================  =========================================

The whole target
----------------

With every stage built, ``make signoff`` was run at commit d8b34d9 in the
same folder. No stage was redone, since no input had changed; it ran the
four sign-offs, both benches, every check and the hand-off again::

   SIGNOFF PASS edt_lane_mask: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS edt_lane_class_three: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS edt_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS edt_tile: 31 passed; not applicable: frozen, rebuilt, faults
   signoff: 0 steps failed
   real    36m20.795s

Not run
-------

* ``make signoff`` was not run from a clean checkout. Its building steps
  were run one by one in this build folder, which started empty, in the
  order that the target runs them, with the class-three lane's sign-off
  beside the tile's build instead of in the same step, and with the
  tile's build repeated once from its balance step after the fix of run
  1; the whole target then ran in the built folder (above). From a clean
  checkout it would take about 3 h 30 min on this machine (the lane 115
  min, both ECOs 26 min, the tile 30 min, then the sign-offs, benches,
  checks and hand-off, 36 min).
* The class-three lane's GDS was not written in this run (``make
  lane-eco-signoff`` and ``lane-mask-layers`` write it on demand; no hash
  of it is compared above).
* Nothing was run at 80 columns; the dense-row sequence covers k = 21 to
  23 at 48 columns.
* The sign-off's DRC notes that density was not checked.
