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

Hand-off views
--------------

``make handoff`` and ``make handoff-check`` built and read back the views
of the lane after the lane mask ECO and of this release's tile at commit
b755e17, and again within ``make signoff`` at commit d8b34d9
(``build/handoff/readback.txt``, 25 of 25 checks, the same figures). The
figures below are from that file, unless they name another run.

Mean clock arrival at the top's registers, as the hand-off SDC copies name
it (the tile's ``clk`` has 1,418 registers, ``ring_clk`` 112; each
reference pin lies within 0.027 ns of the mean):

==============  ===============================  ===============================
Corner          ``clk``, mean (registers), ns    ``ring_clk``, mean (registers)
==============  ===============================  ===============================
ss_100C_1v60    5.441 (5.266 to 5.788)           2.785 (2.696 to 2.836)
tt_025C_1v80    3.042 (2.970 to 3.263)           1.570 (1.506 to 1.606)
ff_n40C_1v95    2.033 (1.993 to 2.181)           1.051 (1.010 to 1.075)
==============  ===============================  ===============================

``make flat-timing`` (same build) measured the lanes' own registers at a
mean of 5.406 to 5.421 ns at ss and 1.989 to 1.997 ns at ff for ``clk``
(``build/flat/*/session.log``), so lane and top registers are clocked
together within 0.035 ns.

Four tiles joined south to north by their views, with ideal clocks and no
wire, as ``handoff-check`` times them (worst slack in ns, ss / tt / ff; the
``shift`` and ``func`` hold figures are equal):

=============================  ======================  ======================
Hop                            Hold                    Setup
=============================  ======================  ======================
ring                           1.546 / 0.769 / 0.471   32.225 / 36.022 / 37.553
chains 0 to 7, ``shift``       1.535 / 0.736 / 1.890   32.061 / 35.879 / 38.635
chains 0 to 7, ``func``        as ``shift``            4.061 / 7.879 / 10.635
chain 8                        3.102 / 1.548 / 1.005   35.509 / 37.715 / 38.490
=============================  ======================  ======================

These sessions apply no clock uncertainty, although
``scripts/check_handoff_timing.tcl`` lists 0.36 ns for setup and 0.05 ns
for hold among its chip constraints: the list is built with
``[all_clocks]`` evaluated before its ``create_clock`` commands run, so the
uncertainty is set on no clock. A session with the uncertainty set after
the clocks read 0.686 ns of hold and 35.519 ns of setup for the chain hops
at tt in ``shift``, where the check read 0.736 and 35.879 ns. The script was
not changed in this release.

The clock tree path arcs
~~~~~~~~~~~~~~~~~~~~~~~~

``readback.txt`` sums up each view's insertion delay as the least and the
greatest value of its ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs (``clk`` 2.078 to 5.770 ns at ss, 1.187 to 3.263 at tt, 1.721 to
2.211 at ff). Read one by one, the tile's arcs are not ordered. The
``func`` and ``shift`` views carry the same values (ns, rise / fall):

==============  ========  ===============  ===============
View corner     Clock     min arc          max arc
==============  ========  ===============  ===============
ss_100C_1v60    clk       4.625 / 4.530    2.078 / 5.770
ss_100C_1v60    ring_clk  2.625 / 1.808    2.050 / 2.841
tt_025C_1v80    clk       2.589 / 2.549    1.187 / 3.263
tt_025C_1v80    ring_clk  1.468 / 1.017    1.157 / 1.592
ff_n40C_1v95    clk       1.721 / 1.724    2.156 / 2.211
ff_n40C_1v95    ring_clk  0.985 / 0.687    0.763 / 1.079
==============  ========  ===============  ===============

For the rising edge the min arc lies above the max arc at ss and tt, for
both clocks. The lane's views have ordered arcs (``clk`` at ss: min 2.768 /
2.826, max 3.759 / 3.702 ns), and in the tile its registers' mean lies
within them: 3.26 to 3.28 ns after the lanes' clock pins at ss (flat
timing's 5.406 to 5.421 ns against the pins' 2.136 to 2.151 ns below).
The lane's SDC copy, with its ``buf_4`` port driver on ``clk``, measures
its registers at 3.881 to 4.896 ns after the lane's own clock port; that
difference from the arcs was not traced.

A probe on the hand-off files measured the arrival at the macros' clock
pins, in OpenSTA with the tile's netlist, the SPEF and the ``func`` SDC copy
of each corner, one session a corner, with the derates set to 1 so that
the figures are comparable with the SDC's (the registers' ranges came out
equal to those above)::

   read_liberty $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$c.lib
   read_liberty $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
   read_liberty build/handoff/edt_lane_func_$c.lib
   read_verilog build/handoff/edt_tile.v
   link_design edt_tile
   read_spef build/handoff/edt_tile_$c.spef
   read_sdc build/handoff/edt_tile_func.sdc
   set_timing_derate -early 1.0; set_timing_derate -late 1.0
   # and the SRAM cells' derate to 1.0; then, for each pin set,
   # the least and greatest rising arrival of report_arrival -digits 3

==============  ===============  ===============  ===============  ===============
Corner          lanes' ``clk``   SRAMs' ``clk0``  SRAMs' ``clk1``  lanes'
                                                                   ``ring_clk``
==============  ===============  ===============  ===============  ===============
ss_100C_1v60    2.136 to 2.151   5.036 to 5.143   4.697 to 4.705   2.067 to 2.122
tt_025C_1v80    1.215 to 1.225   2.821 to 2.900   2.627 to 2.646   1.162 to 1.195
ff_n40C_1v95    0.798 to 0.806   1.875 to 1.925   1.745 to 1.755   0.765 to 0.788
==============  ===============  ===============  ===============  ===============

Run again with the SDC's derates (5% on cells and nets), the probe has the
lanes' pins arrive at 2.03, 1.15 and 0.76 ns at the earliest. Adding the
lane view's least arc under its 0.95 derate gives 4.66, 2.62 and 1.74 ns
for ``clk`` (2.63 at ss for ``ring_clk``), within 0.04 ns of the tile's
min arcs for the rising edge: these follow the lanes' earliest registers.
No sink was found that the rising max arcs follow; at ff the least arc,
1.721 ns, lies 0.9 ns after the lanes' clock pins. The arcs are written by
OpenSTA's ``write_timing_model`` in ``flow/edt_tile/abstract.tcl``, one
corner a session; the cause inside it was not traced.

OpenSTA applies the arcs when it times a path between two tiles with ideal
clocks: it takes the launching tile's min arc off its output delay and the
capturing tile's max arc off its hold time. The worst chain hop at tt, from
the session with the uncertainty set (above)::

   0.000    0.000 ^ u_tile0/clk (edt_tile)
   1.546    1.546 ^ u_tile0/scan_out[4] (edt_tile)
   ...
   1.187   -1.137   macro clock tree delay
   1.998    0.860   library hold time
            0.686   slack (MET)

A second probe removed the four clock tree path arcs from copies of the
six tile views (a Python filter that drops each ``timing()`` group whose
``timing_type`` is ``min_clock_tree_path`` or ``max_clock_tree_path``) and
ran ``scripts/check_handoff_timing.tcl`` unchanged on them, one session a
mode and corner (``CHECK_LEVEL=chip``, ``CHECK_VIEWS`` the copies), so
again without clock uncertainty. Both tiles then count from their clock
pins:

=============================  ======================  ======================
Hop, arcs removed              Hold                    Setup
=============================  ======================  ======================
ring                           2.120 / 1.079 / 0.694   32.800 / 36.333 / 37.775
chains 0 to 7, ``shift``       4.081 / 2.137 / 1.454   34.608 / 37.281 / 38.200
chains 0 to 7, ``func``        as ``shift``            6.608 / 9.281 / 10.200
chain 8                        3.677 / 1.858 / 1.227   36.084 / 38.026 / 38.713
=============================  ======================  ======================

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
