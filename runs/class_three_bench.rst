Class-three bench on the patched lane and the changed netlist
==============================================================

The late change adds class 3 and the lane register ``CLASS3_THRESHOLD``
(0x102) as specified in Mondego-EDT interface, Events and Lane registers.
This run takes the change through the testbench, coverage and mutants on the
patched RTL, then through every bench run on the change's synthesized
netlist and on the changed routed lane of the class-three trial. You repeat
it with ``make lane-eco-bench`` (about 7 minutes with four threads).
It writes into ``build/eco`` only, and reads the changed database
``build/eco_trial/9_class_three.odb``, which ``make lane-eco-route`` builds.
The frozen RTL, model, testbench and cases are left as they are.

What was run
------------

===================================  ==========================================================
Step                                 What it does
===================================  ==========================================================
``lane-eco-copies``                  applies ``eco/class_three.patch``,
                                     ``eco/class_three_model.patch`` and
                                     ``eco/class_three_bench.patch`` to copies in ``build/eco``
``lane-eco-model``                   the patched model's self-test, and its case generator
                                     compared with ``tests/cases/class_three``
``frozen-cases-check``               the frozen generator compared with the frozen cases,
                                     the change's folder left out
``lane-eco-function``                ``signoff run`` of
                                     ``signoff/edt_lane_class_three_function.toml``
                                     ``--only design,bench,coverage,mutants``
``lane-eco-gates``                   the same configuration ``--only design,gatesim``: every
                                     bench run on ``build/eco/1_synth.v`` and on the netlist of
                                     the changed routed lane
``lane-eco-selftest``                the change's case on a copy of the patched lane without
                                     the class-three compare, and the case check on a changed
                                     copy of the case, both of which must fail
``lane-eco-hand-mutants``            nine hand mutants of the change's own lines
                                     (``eco/class_three_mutants.sh``)
``--seed 1`` to ``3``                three more draws of the sign-off's mutants, by hand
===================================  ==========================================================

The patched generator writes a case into ``tests/cases/class_three`` only
where it differs from the frozen case, and the patched bench reads a case
from there when it exists. Four cases are there: ``class_three``, the
change's own, and ``ring``, ``resets`` and ``reset_sweep``, which read or
write 0x102 as an unused address in the frozen design, or read every
register. The other eight runs, the latency and workload runs among them,
use the frozen cases unchanged.

In gate-level simulation the sign-off command flattens the lane netlist and
places it as all four lanes of the tile's RTL, then runs the bench from
three random starts and from all ones. The changed routed lane comes from
the trial's database, whose class compare follows the same rule as the
patched RTL. The patched lane synthesizes to 26,648 cells, byte for byte
the trial's netlist.

The change's case runs 44,913 ``clk`` cycles (539 us, 3 s of Verilator
time). It reads every lane register at reset, then runs frames with:

* sums up to the largest of a local maximum (36,851) with the threshold at
  reset;
* sums one below, at and one above a different threshold in each lane
  (3,000, 4,660, 10,000 and 32,767) and around each lane's
  ``CLASS2_THRESHOLD``;
* thresholds of 36,850, 36,851, 0xFFFF and 0x8000 against the largest sums;
* thresholds at and below ``CLASS2_THRESHOLD`` (1,000 under 2,000, equal at
  1,500, 700 under 0xFFFF, and 0);
* class-3 events with centres on both sides of every lane boundary and next
  to the quadrant's edges, each at and one above its own lane's threshold;
* ``CLASS3_THRESHOLD`` written in mid-frame in each lane in turn, raised
  from 0xFFFF to 1,500 and then lowered to 800 under ``CLASS2_THRESHOLD``;
* a mid-frame write from 0x0A00 to 0x06FF, which old and new values class
  alike and a mix of their bytes does not (see below);
* isolated class-3 events in every lane, marked for latency;
* repeat rejection against class-3 history (see below);
* a core reset, after which the thresholds read 0xFFFF and no event is
  class 3.

For a write in mid-frame the model marks each event of that lane that is
classed between eight cycles before the write is sent and the end of its
settle window as old or new. The window is four ring cycles plus one per
lane ahead in the ring, rounded up to ``clk`` cycles, plus the ten cycles
that the handshake may take: 24, 27, 30 and 34 cycles for lanes 0 to 3. The bench takes either, and fails if a lane shows the old class
after it has shown the new one. It cannot see the edge at which the
register changes, so the same-edge rule of the specification is checked
only as far as the ports show it. In six of the eight writes the lane
switched on an event inside this window, for example::

   [20432] lane 0 classes with the new threshold from event class 3 row 8 column 4 sum 1800

In the other two, every event of the window took the old class.

Figures
-------

The sign-off command's own lines::

   PASS  coverage     3 of 3 items passed, 40 s
   PASS  bench        16 of 16 items passed, 41 s
   PASS  mutants      2 of 2 items passed, 103 s
   figures: bench_pixels_per_cycle=8 bench_latency_cycles=14
   PASS  gatesim      24 of 24 items passed, 84 s

and of the self-test::

   ERROR at 133068.000 ns, core cycle 11089, ring cycle 3327: expected event class 3 row 2 column 32 sum 3001, seen event class 2 row 2 column 32 sum 3001
   build/eco/selftest/cases/class_three/class_three/expected.hex: differs
   lane-eco-selftest: PASS, the missing compare and the changed case were caught

=======================================  =====================  =====================
Figure                                   Frozen lane            Class-three change
=======================================  =====================  =====================
Bench runs passed, RTL                   11 of 11               12 of 12
Latency (``+test=latency``)              14 cycles              14 cycles
Sustained input (``+test=workload``)     8.000 pixels a cycle   8.000 pixels a cycle
Gate-level runs, synthesized netlist     11 of 11               12 of 12
Gate-level runs, routed netlist          11 of 11 (8_final)     12 of 12 (9_class_three)
Coverage, lines                          99.7% (368 of 369)     99.7% (373 of 374)
Coverage, branches                       99.3% (149 of 150)     99.4% (155 of 156)
Mutants, whole draw                      30 of 30               30 of 30
Mutants, control                         18 of 20               18 of 20
RTL simulation, all runs                 12.3 s                 12.6 s
=======================================  =====================  =====================

The latency and workload runs give the same figures on both netlists as on
the RTL. The line and branch that coverage misses are the read-back case
item that no address reaches, as in the frozen lane.

The default draw of mutants is the same as the frozen lane's, since the draw
follows each expression's own text. Eleven of its mutants lie in the changed
modules (``lane_output``, ``lane_registers``, ``lane_register_decoder``), and
all are caught except the one survivor that the frozen lane had there, the
output word gate's reset term, which no port shows (run record "Mutant
survivors"). No mutant of the default draw falls on the new compare or the
new register.

Three more draws (``--seed 1`` to ``3``) met both bars (29 of 30 and 17,
18 and 20 of 20) with survivors in unchanged modules only, and none of them
fell on the new lines either. The hand mutants cover those lines. Each edits
one line of a copy of the patched lane, and the runs ``class_three``,
``ring`` and ``resets`` must fail on it. All nine are caught:

=====================================================  ==========================================================
Mutant                                                 First failure
=====================================================  ==========================================================
compare at the threshold (``>=``)                      sum 3,000 at threshold 3,000 seen as class 3
class 3 only above ``CLASS2_THRESHOLD`` as well        sum 1,001 over 1,000, under 2,000, seen as class 1
threshold bit 7 read as 0                              sum 2,999 seen as class 3
threshold bit 15 read as 0                             saturated sum seen as class 3 with the threshold at reset
reset value 0                                          0x102 reads 0x0000 after reset
write clock gate not opened in reset                   0x102 reads 0x0000 after reset
write clock gate on the ``CLASS2_THRESHOLD`` address   class 3 with the threshold at reset
no read-back                                           0x102 reads 0x0000 after reset
0x102 left unused in the ring decode                   0x102 served on its first pass as unused
=====================================================  ==========================================================

Review gaps in the change's case
--------------------------------

Three sections were added to the change's case after a review found that it
never showed repeat rejection against a class-3 record, could not catch a
threshold loaded as a mix of old and new bytes, and never timed a
three-electron event.

Repeat rejection runs with ``MATCH_ENABLE`` = 1 over two frames after an
empty one, with ``CLASS3_THRESHOLD`` = 3,000. Rows 4, 12 and 20 of the first
frame each hold three class-3 events (sum 5,000), so all three history slots
of those rows are class 3. Each of the nine is probed once in the second
frame, one row above, in or below it and one column left, on or right of it,
with classes 1, 2 and 3 spread over the nine places. A class-1 and a class-2
entry each reject a class-3 event, and three class-3 events two columns from
class-3 entries are sent. The model counts 11 rejections, and the bench
checks ``EVENTS_REJECTED`` and every sent event.

The routed lane splits the threshold register's clock gate at the byte
boundary. The new write goes from 0x0A00 to 0x06FF in mid-frame with
``CLASS2_THRESHOLD`` = 1,000 and sums of 1,600 and 2,700 around it. Both
values give class 2 and class 3 to those sums, while the mixes 0x0600 and
0x0AFF give class 3 and class 2, so every event of that frame has one exact
class. The model's settle window, flat 48 cycles before, is now derived per
lane from its ring position (24 to 34 cycles, see above), so a write applied
later than the specification allows can show in the earlier mid-frame writes.

The latency section places twelve isolated class-3 events, three in each
lane at its first, a middle and its last column, marks them for latency and
checks the 17-cycle bound. They take 14 cycles. The sign-off figure still
comes from ``+test=latency``, since the bench has its twelve runs.

Two more hand mutants are now in ``eco/class_three_mutants.sh``, which
copies a tile file into its scratch folder when a mutant edits one. One
takes class-3 history slots as empty in a copy of ``history_prefetch.sv``.
The other loads the upper byte of ``CLASS3_THRESHOLD`` 16 cycles after the
lower one in a copy of the patched ``lane_registers.sv``. ``make
lane-eco-hand-mutants`` then caught all eleven, the two new ones only in
the new sections::

   [36705] class three: repeat rejection against class-3 history
   ERROR at 456348.000 ns, core cycle 38029, ring cycle 11409: expected end of row 3 (word 00c00000), seen event class 1 row 3 column 19 sum 800
   ERROR at 349536.000 ns, core cycle 29128, ring cycle 8739: expected event class 3 row 8 column 16 sum 2700, seen event class 2 row 8 column 16 sum 2700

==========================================  =====================  =====================
Change's case                               Before                 After
==========================================  =====================  =====================
Length                                      34,573 cycles          44,913 cycles
Class-3 events in history, rejections       none                   9 slots, 11 rejected
Class-3 events marked for latency           none                   12, at 14 cycles
Settle window of a mid-frame write          48 cycles              24 to 34 cycles
Hand mutants caught                         9 of 9                 11 of 11
==========================================  =====================  =====================

The byte-mix mutant holds the mix for 16 cycles. A mix of one or two cycles
is caught only when a candidate of that lane is classed in those cycles,
which the case does not arrange, so a gate skew of a cycle or two is left
to equivalence of the changed database.

What failed on the way
----------------------

The first version of the change's case left repeat rejection on. Its frames
place hits at the same columns, so the first three hits of each row were
rejected as repeats of the frame before and never reached the class checks.
The self-test showed it: its first miss was in lane 1, not at lane 0's sum
of 3,001. The case now turns ``MATCH_ENABLE`` off at the start and after its
core reset.

The first self-test ran the change's case on the frozen lane. That lane
fails on its first read of 0x102, which it serves as unused, before any
class-3 event, so the self-test now removes only the class-three compare
from a copy of the patched lane.

``lane-eco-gates`` first named the changed database as a prerequisite, so
make took it through the trial's rules and remade the trial's frozen netlist
and net list in ``build/eco_trial``, with the same content, before it found
the database up to date. The target now only reads the database and fails
when it is missing.

Not checked
-----------

* The same-edge rule itself, which the ports do not show (see above).
* A write applied late. No mutant delays it, so the per-lane settle window
  has not been seen to fail, and a byte mix that lasts only a cycle or two.
* Equivalence of the changed database with the patched RTL, scan shift
  through the longer chain, the four-state check, timing and the other
  sign-off checks of the changed lane. These belong to the physical ECO and
  its sign-off configuration.
* The tile's own sign-off configuration with the changed lane, and the
  tile's sign-off after the change.
* The tile RTL around the lanes was the working tree's, which keeps the skid
  buffer's entries packed (``rtl/skid_buffer.sv``).
