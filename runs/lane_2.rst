Release 2.0 lane
================

These runs laid out the lane of release 2.0 from the lane mask's reference
netlist (``build/mask/1_synth.v``, 26,382 cells) with ``make lane2-final``
and signed it off with ``make lane2-signoff``. Floorplan, grid, placement,
finish and views are the released lane's scripts on ``build/edt_lane_2``;
spares, clock tree, global route, detailed route and routed repair are
``flow/edt_lane_2``. Every stage ran on this 15-core machine with release
1.1's lane, its class-three ECO and a tile build running beside it, so the
times below are of a loaded machine.

Trial trees
-----------

Trees were built on the placed lane with placement RC, without repair, and
timed at ss. The first figures show why release 1.1's tree is costly: with
release 1.1's settings the tree builder makes ``clkbuf_16`` the sink buffer
too, and 740 of the tree's cells were ``clkbuf_16``::

   [INFO CTS-0050] Root buffer is sky130_fd_sc_hd__clkbuf_16.
   [INFO CTS-0051] Sink buffer is sky130_fd_sc_hd__clkbuf_16.

=====================================================  =====  ==========  ========
Tree (root ``clkbuf_16``)                               Cells  ``clk`` ss  Clock mW
=====================================================  =====  ==========  ========
Release 1.1: list 4/8/16, clusters 20 within 60 um      740    0.771 ns    12.9
List 4/8/16, ``clkbuf_8`` sinks, 24 within 100 um       680    0.358 ns    10.8
List 4/8, ``clkbuf_8`` sinks, 24 within 100 um          685    0.459 ns    10.4
List 4/8/16, ``clkbuf_8`` sinks, 30 within 120 um       660    0.624 ns    10.7
=====================================================  =====  ==========  ========

The spread is the latest register arrival less the earliest. The clock
power is the report's default activity, on which every gated branch clocks
every cycle, so it only ranks the trees. ``-balance_levels`` changed
nothing. Per gate, the registers of one gate lay within 0.05 ns of each
other, and the spread came from whole branches: the line buffer's slot
gates 0.2 to 0.3 ns before the ungated registers. The tree stage therefore
puts a ``clkbuf_2`` behind each early gate, in up to four passes (51
buffers), which brought the branches within 0.19 ns at ss.

``repair_timing -recover_power`` on release 1.1's placed tree resized 62
cells (0.1% of the area) at 50% and stopped with a segmentation fault in
``RecoverPower::recoverPower`` at 100% with both corners loaded, so it is
not used.

Global route and detailed routing
---------------------------------

Release 1.1's detailed routing met 22,035 violations in its first pass,
11,557 of them met1 shorts, with 455 mm of wire on met1, because the lane
is wide and short and most wires run east-west on met1 and met3. Trial
global routes on the tree's database:

==============================  ==========  ===========  ========
Adjustment met1, met2, met3, 4  met1 demand  met3 demand  Overflow
==============================  ==========  ===========  ========
0.35, 0.35, 0.2, 0.15 (1.1)     58,232       44,784       0
0.5, 0.35, 0.1, 0.1             48,242       54,125       0
0.6, 0.35, 0.05, 0.1            37,112       62,556       183
==============================  ==========  ===========  ========

With the second setting the first pass met 18,714 violations (7,820 met1
shorts) and the detailed route took 3,055 s, against 3,888 s for release
1.1's lane on the same machine the same day. The routed repair took 1,826 s
against 3,317 s.

Run 1
-----

The first whole sign-off of the routed lane passed 27 checks and failed
three::

   FAIL  electrical   9 of 13 items passed
        fail slew/func/ss_100C_1v60: 5 pins over; worst _28044_/Y 1.527 ns (at most 1.496)
        fail capacitance/func/ss_100C_1v60: 2 pins over; worst _41881_/Y 140.4 fF (at most 137.3)
   FAIL  clocks       13 of 16 items passed
        fail port_skew/func/ss_100C_1v60/clk: 0.31225 ns (at most 0.3), u_correction.g_pixel[6].high_sum[4]_reg/CLK at 4.71, mean 4.398; 2 of 152 port registers over
        fail slew/func/tt_025C_1v80: 300.78 ps (at most 150), spare_flop_172/CLK; 717 of 4588 pins over

Power was 10.87 mW (clock 4.50, sequential 4.31, combinational 2.07),
setup +0.616 ns at ss and hold +0.076 ns at ff. Every one of the 717 clock
pins over 150 ps at tt hung on one of 37 ``clkbuf_8`` leaves of 22 to 24
registers, whose output slew at ss was 0.237 to 0.31 ns; no pin on a leaf
under 0.235 ns was over. The sign-off's register arrivals spread over
0.624 ns at ss (0.365 at tt, 0.229 at ff): the pipeline's registers, behind
those slow leaves, came last at 4.79 ns, and the rarely opened gates'
registers (calibration, thresholds, FIFO entries, output word) first at
4.17 ns.

The routed repair now sizes up each clock leaf whose registers see more
than 0.20 ns at ss on the extracted wires (``clkbuf_8`` to ``clkbuf_16``),
then puts one to three ``clkbuf_2`` behind each gate whose registers come
more than 0.05 ns before the ungated registers' mean, and repairs slew with
25% margin instead of 15%.

Run 2
-----

Run 2 repeated the routed repair with the leaf sizing and the second
balance. It sized up 69 leaves and added 98 balance buffers, and rerouted
1,634 nets, which took the detailed router four passes from 21,891
violations plus two antenna rounds (33 nets, 150 diodes, then 3 nets). The
repair script was edited for run 3 while run 2 was still reading it, and
OpenROAD reads a script as it runs it, so run 2 stopped after its last
route::

   Error: eco.tcl, 202 invalid command name "et"

Its database was not kept.

Run 3
-----

Run 3 is the routed repair of commit 24f18e4 on run 1's routed lane: each
clock driven from a ``clkbuf_16`` beside its pin, 69 clock buffers sized
up (``clkbuf_8`` to ``clkbuf_16``), 99 balance buffers behind early
gates, 42 hold buffers, and 1,577 nets rerouted. The repair took 7,097 s:
the detailed router needed eight passes from about 13,000 violations, and
each of the two antenna rounds that followed (33 nets, then 4) routed the
whole lane again. The whole sign-off, run with ``--record``, passed 25
checks and failed four::

   fail hold/func/ff_n40C_1v95: -0.048794 ns (at least 0), u_capture.u_frame_tracker.since_start[1]_reg/Q to u_capture.slot_stage[4][7]_reg/SCD; 7 of 9216 endpoints miss, by 0.1379 ns in all
   fail slew/func/tt_025C_1v80: 201.37 ps (at most 150), spare_flop_136/CLK; 22 of 4588 pins over
   fail slew/func/ss_100C_1v60: 3 pins over; worst _41852_/Y 1.604 ns (at most 1.488)
   fail hold_slack_ns: -0.048794 (at least 0.03)

``make clock-spread`` and ``make clock-slew`` on the same run::

   lane func ss_100C_1v60 clk registers 4497 least 3.748 mean 3.990 most 4.260 spread 0.513 limit 0.400 FAIL
   lane func tt_025C_1v80 clk registers 4497 least 2.092 mean 2.227 most 2.392 spread 0.300 limit 0.400 PASS
   lane func ff_n40C_1v95 clk registers 4497 least 1.375 mean 1.462 most 1.565 spread 0.190 limit 0.400 PASS
   lane func ss_100C_1v60 clk pins 6978 worst 0.557 at clkbuf_leaf_16_clk_regs/A (buffer) limit 0.500 over 80 FAIL

==========================  ===========  ===========  ===========
Figure (sign-off)           Release 1.1  Run 1        Run 3
==========================  ===========  ===========  ===========
Power (workload, tt)        12.648 mW    10.875 mW    11.374 mW
Clock group                 6.296 mW     4.498 mW     5.022 mW
Setup at ss                 +0.462 ns    +0.616 ns    +0.653 ns
Hold (worst corner)         +0.047 ns    +0.076 ns    -0.049 ns
Register clock pins >150ps  0            717          22
Port skew at ss             (passed)     0.312 ns     0.261 ns
clk spread at ss        0.992 ns     0.624 ns     0.513 ns
Worst clock-path slew, ss   1.108 ns     1.118 ns     0.557 ns
==========================  ===========  ===========  ===========

The pin buffers took the input wire off the limit (``ring_clk``'s worst is
now 0.289 ns), and 695 of the 717 slow register clock pins are gone. The
repair's changes cost 0.50 mW, so the lane is 10.1% below release 1.1,
just inside its goal, and far from the 10.1 mW that the tile's goal needs.
Four faults are left, each with a cause that the next lane build can
remove in the tree stage rather than in the repair:

* The leaves sized up to ``clkbuf_16`` load their parent nets more, and 80
  leaf inputs on the ``clk_regs`` tree now see 0.557 ns at ss.
* The spread at ss is the rarely opened calibration and counter registers
  (earliest) against the pipeline's (latest). One balance pass with a
  fixed 0.16 ns a stage, on nets with no parasitics yet, did not close it.
* The hold misses are shift hops into the slot stages whose clocks the
  balance buffers moved after the hold repair had run on the old arrivals.
* Three data pins are over the slew limit after the reroute, as in run 1.

A fourth routed repair would take another two hours, so run 3 is the lane
of record for now (``signoff/pending``).

Tree stage choices for run 4
----------------------------

Run 3's faults all came from clock choices made in the routed repair, so
run 4 (commit 3f42426) makes them in the tree stage. Two measurements set
the stage's limits.

The first compares run 1's clock buffers on placement wires (its tree
database) with the same buffers on its extracted routed wires, at ss. The
leaves (``clkbuf_8``) read a median 1.30 times their placement slew, at
most 2.2 times. Every leaf over 0.18 ns on placement wires read over
0.235 ns extracted, the slew at which its registers went over 150 ps at tt,
and 38 of the 39 leaves over 0.235 ns read over 0.15 ns placed. The tree
stage therefore sizes a leaf up at 0.15 ns on placement wires and any other
tree pin at 0.30 ns. The register tree's root (``clkbuf_regs_0_clk``)
drove its 23 leaves over up to 1 mm: 0.25 ns at their inputs placed, 0.58 ns
extracted.

The second is a set of trial trees on the placed lane, timed at ss on
placement wires, with the workload's activity for power:

=====================================================  ======  ===========  ===========  ======  ==========
Tree (root ``clkbuf_16``, ``clkbuf_8`` leaves)         Leaves  Leaves over  Tree inputs  Spread  Clock mW
                                                               0.15 ns      over 0.30    at ss   (placed)
=====================================================  ======  ===========  ===========  ======  ==========
Runs 1 to 3: 24 within 100 um, dummy loads             122     76           82           0.340   3.52
16 within 80 um, no dummy loads                        159     5            82           0.658   3.65
As above, a buffer every 150 um                        159     5            2            0.607   3.90
As above, ``clkbuf_8`` levels (run 4)                  159     6            2            0.580   3.68
=====================================================  ======  ===========  ===========  ======  ==========

Smaller clusters took the slow leaves away, and a buffer distance the long
register-tree wires. Run 4 took the last row, drove each clock pin from a
``clkbuf_16`` and buffered the one flop left on a trunk net in the tree
stage, sized 5 leaves up, and balanced every gated branch and the ungated
registers toward the latest branch in four passes (409 ``clkbuf_2``),
which brought the registers within 0.222 ns at ss on placement wires.

Run 4
-----

Run 4 routed in 3,069 s and was stopped in its routed repair. On the
extracted wires its branches did not hold their balance::

   branch ungated 4.832 ns (294 registers)
   branch u_line_buffer.g_slot_gate[1] 4.812 ns (192)
   branch u_line_buffer.u_window_gate 5.023 ns (360)
   branch u_pipeline_gate.u_gate 5.189 ns (913)
   clk spread 0.820 ns at ss (0.230 ns on placement wires of the same database)

The ``clkbuf_8`` levels drove long wires, whose slew at ss was 0.47 to
0.58 ns routed against under 0.30 ns placed, so the pipeline gate's
subtree came 1.27 ns later routed than placed and the others 0.9 ns. The
same subtree length costs the gate's enable its setup time, since the
enable is launched by ungated registers as late as the gated ones and
captured at the gate's clock pin, far up the tree::

   u_capture.beat_frame_start_reg/CLK   5.166 ns
   u_pipeline_gate.u_gate/CLK          14.160 ns (2.160 ns after the edge)
   u_pipeline_gate.u_gate/GATE          -0.219 ns slack (VIOLATED)

The routed repair then found 7 setup misses it could not repair and
started to balance 123 branches again, with 1,733 nets to reroute, so the
run was stopped.

Run 5 (commit f92c28f) keeps the clusters and the tree stage's pin buffers,
trunk flops and leaf sizing, and changes three things. The tree's levels
are the tree builder's own choice of buffer again, with a buffer every
300 um. The branches are balanced in the global-route stage on the
router's wires instead of on placement wires, toward the latest branch of
100 registers or more, so that small late gates do not drag the lane. A
gate whose enable has under 1.0 ns of setup slack gets its balance
buffers ahead of its clock pin rather than behind it, where they would
come out of the enable's time. A trial of that stage on run 5's tree::

   route: pass 1, clk spread 0.704 ns at ss
   route: clk spread 0.322 ns at ss after balancing
   grt: setup_wns_ss_100C_1v60 0.275
   grt: hold_wns_ff_n40C_1v95 0.074

Repeating the long clock wires after the tree (``repair_clock_nets
-max_wire_length 300``) instead of the buffer distance was tried and
dropped, since the 31 repeaters it put into 17 nets spread the registers
over 1.55 ns at ss on placement wires.

Run 5
-----

Run 5 (commit f92c28f) built the tree in 128 s, 15 leaves sized up and 191
hold buffers, with the registers within 0.394 ns at ss on placement wires
before any balance. The global-route stage (563 s) balanced the branches
in three passes with 438 ``clkbuf_2``, 54 of them ahead of a gate (all 16
FIFO entry gates, the pipeline gate and some column gates), and repaired::

   route: pass 1, clk spread 0.704 ns at ss
   route: clk spread 0.399 ns at ss after balancing
   grt: setup_wns_ss_100C_1v60 0.275
   grt: hold_wns_ff_n40C_1v95 0.074

Detailed routing took 4,634 s with the machine loaded (first pass 20,123
violations, one antenna round of 28 nets that routed the whole lane
again). On the extracted routed wires, before any repair:

=================================  =========  =========  =========
Figure (extracted, at ss)          Run 3      Run 4      Run 5
                                   (final)    (routed)   (routed)
=================================  =========  =========  =========
``clk`` register spread            0.513 ns   0.820 ns   0.360 ns
Branch means, big branches         n/a        4.81-5.19  4.34-4.55
Pipeline gate enable setup         +0.653 ns  -0.219 ns  -0.070 ns
Worst leaf output slew             n/a        0.314 ns   0.319 ns
Worst other tree slew              0.557 ns   0.577 ns   0.519 ns
Workload power at tt               11.374 mW  n/a        11.3 mW
Clock network at tt                5.02 mW    n/a        4.99 mW
=================================  =========  =========  =========

The power of run 5 comes from ``report_power`` on the routed database with
tt wires extracted and the workload activity of run 3's sign-off
(annotated by net name, with the clock tree's own nets left to
propagation); the same session on run 3's final database gave 11.4 mW and
5.02 mW for its clock, equal to that sign-off. By class, run 5's leaves
draw 2.30 mW (run 3: 2.64), its tree levels 1.21 mW (1.00), the tree
builder's delay chains ahead of the register tree 0.59 mW in 25
``clkbuf_16`` (0.53 in 18), and the balance buffers 0.25 mW. The slowest
tree pins (0.52 ns) are the roots of two slot gates' subtrees, already
``clkbuf_16``.

The routed repair started and was stopped: it sized 8 leaves up, balanced
52 branches (54 buffers), and its ``repair_design`` with a 25% margin
resized 448 cells, so 1,418 nets went to the router, whose first pass met
25,262 violations, more than a whole route's. It could not have ended
before this sitting did. A session on the same routed database with the
extracted wires showed what the repair changes:

=========================  =======  ==============================
``repair_design`` margin   Resized  Pipeline gate enable after
                                    ``repair_timing -setup``
=========================  =======  ==============================
25% (the flow's)           448      +0.336 ns (one driver sized up)
10%                        168      not read: repair_timing crashed
0%                         69       not read: repair_timing crashed
=========================  =======  ==============================

``repair_timing -setup`` stopped with a segmentation fault in two of the
three sessions, after its first pass on the one endpoint.

Run 5's database is kept at its route stage. What the next lane build
changes, each from a figure above: a 10% slew margin in the routed repair
with the fix stage behind it (a third of the resized cells and rerouted
nets), a shorter buffer distance for the gated subtrees' roots, and a
smaller buffer for the delay chains.


Run 6
-----

Run 6 (commit 3ea83e8) is the routed repair of run 5's routed lane with the
15% margin. It sized 8 leaves up, added 54 balance buffers and 19 hold
buffers, resized 232 cells and sent 834 nets to the router (1,418 with
25%). The router's first pass met 16,047 violations (25,262 with 25%); it
was down to 42 after 18 passes, about 80 minutes on the loaded machine,
when the sitting ended and the run was stopped, so run 6 has no repaired
database. The tile's flow found that a detailed route started from a
freshly read database begins with far fewer violations than one that
follows another in the same session (record "Tile of release 2.0, routing
and routed repair"); the lane's route and repair stages still route twice
in one session when antennas are repaired, and should be split the same
way.
