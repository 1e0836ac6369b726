Tile closure
============

These runs took the tile from the open items of the first pass (run 6 of
the record "Tile clock trees and routing") to its sign-off. Each run is the
whole tile from its stage named below to GDS, with the routed lane's
abstract, and each was judged by a whole ``signoff run
signoff/edt_tile.toml`` and by ``make flat-timing``. The region arrivals
come from ``make tile-arrivals``, which reads the final database on its
extracted wires and gives each region's mean register arrival against the
lanes' registers.

Changes in run 9
----------------

Run 9 put in every fix of the first plan at once, from synthesis on:

* the skid buffer's entries as one packed register, so that synthesis keeps
  the RTL's register names (RTL freeze, in the Mondego-EDT plan);
* the scan chains through lanes 0 to 3 first and the top's segment last;
* a repeater on the clock trunk to the east hub, in the middle lane channel;
* after the tree builder, a ``clkbuf_8`` for each group of registers on a
  clock net longer than 300 um, each group at most 120 um wide;
* the last repair at tt as well as ss and ff, and 0.35 ns of extra hold
  uncertainty at the lanes' clock pins, to meet the lanes' input budget.

The east hub's slew, the register clock slew and the register names were
mended: the ``clocks``, ``rtl`` and ``equiv`` checks found nothing under
their pending rows. Three new faults appeared. A hold cell in front of the
four lanes' ``rst_n`` pins drove 107 fF over 1.1 mm (1.587 ns of slew at
ss). Flat timing found lane 0's ``scan_in[0]`` 1.535 ns over its setup
budget at ss, now that the port drives it with no register between (review
finding S1). And the uncertainty did not meet the budget: ``cand_credit``
of lane 2 was still 0.192 ns short at ff. The uncertainty is the same for
every pin, but the gap between the view's hold and the budget is not. At ff
the view asks 0.720 ns after the pin's clock for ``cand_credit``, and the
budget asks 1.373 ns (the lane's mean insertion of 1.173 ns plus 0.2 ns)::

   0.896    0.896   clock network delay (propagated)
   0.400    1.296   clock uncertainty
   0.720    1.998   library hold time
            0.069   slack (MET)

Changes in runs 10 to 12
------------------------

* The last repair reads a budget copy of each lane view, written by
  ``scripts/lane_budget_view.py``, in which every input hold constraint is
  raised to the lane's mean insertion delay plus 0.2 ns. The uncertainty was
  taken out.
* The repair stage is split in two. The first step balances the regions on
  the routed tile's extracted wires and reroutes the chains. The second
  repairs on the rerouted tile's extraction, so that the hold repair sees
  the chains' real delays. In run 9 the chains' new nets had no parasitics
  during the repair, and hold fell from the repair's +0.08 ns to +0.004 ns
  at ff once they were routed.
* A hold cell whose net spans more than 150 um gets a ``buf_4`` behind it.
  A second ``repair_design`` after the hold repair stopped on a net that
  the hold repair had split (run 10 and run 11)::

     [ERROR RSZ-0074] Failed to build tree from global routes for pin '_10144_/X' and net '_04072_'

* The tile's functional budget of the scan inputs fell from 5.4 ns to
  3.0 ns (review finding S1).
* The north strip's tree is driven from the east hub, up the gap between
  the lanes and the banks. From the west hub its hop ran about 2 mm, and
  after the balance step's reroute the north registers came out 0.574 ns
  late at ss (run 10).
* A hop of more than 1 mm from a hub to a region's root is relayed at its
  corner. In run 11 the ``ring_clk`` south region moved from -0.003 to
  +0.462 ns when its 1.5 mm hop was rerouted.

Run 12 met every flat budget except one and left two sign-off faults:

* lane 0's ``scan_in[6]`` 0.189 ns over its setup budget at ss, since the
  hold padding of the port's wire takes 3.19 ns at ss;
* port skew 0.529 ns at ss against 0.5 ns at
  ``u_history_writer.write_column[20]_reg``, in the south write strip,
  whose tree net reached from the gap between the banks round bank 2 (0.5 ns
  of wire delay at ss);
* three pins over 0.75 ns of slew at ss: an SRAM address pin behind a
  ``buf_2`` and five antenna diodes (0.802 ns), and bank 3's ``clk1`` on a
  1.4 mm macro net with 22 diodes (0.762 ns).

Changes in run 13
-----------------

* The write strips' regions hold only the strips beyond the bank rows. The
  registers in the gaps beside the banks join the merger channel's tree, so
  that no tree net reaches round a bank.
* The SRAM clock pins are grouped with the registers on long clock nets, so
  that each SRAM's clock pins get a buffer beside them.
* The last ``repair_design`` kept a slew margin of 40% and a capacitance
  margin of 30% for the antenna diodes that follow it.
* The functional budget of the scan inputs is 2.0 ns.

Port skew still failed, now from the other side. The merger channel's
ungated registers were clocked 0.85 ns before its gated ones
(``u_bank2.read_data[20]_reg`` at 4.858 ns against a mean of 5.399 ns),
since the tree builder does not balance the trees behind the six clock
gates against the region's own tree. The wider repair margins sized some
slew buffers on wire load models, and a ``clkbuf_2`` drove two lanes'
``pix_data`` pins 460 um apart with 1.342 ns of slew at ss (38 pins over).

Changes in runs 14 to 17
------------------------

* Each region's clock gates form a branch of their own, with a root buffer
  and chain like a region's. The balance counts every register in the
  branch whose root buffer clocks it, found by walking up its clock path.
* The repair margins are back at 15%, and a weak buffer (``buf_1``,
  ``buf_2``, ``clkbuf_1`` or ``clkbuf_2``) that drives a macro pin over
  more than 200 um is swapped for a ``buf_8`` before the last hold repair.
* From run 14 on, the tile is built with the lane after the class-three ECO
  (record "Class-three ECO on the signed-off lane").
* Run 15: a sink more than 800 um from its tree driver gets a relay buffer
  halfway. In run 14 the SRAM clock net drove group buffers at the far
  corners of the bank column, 1.15 mm away, and its antenna diodes saw
  0.810 ns of slew at ss.
* Runs 16 and 17: a last fix step works on the repaired tile's extracted
  wires and reroutes only what it changes. In run 15 a 1.1 mm scan net with
  eleven antenna diodes read 0.755 ns at ss after the repair step::

     fail slew/func/ss_100C_1v60: 12 pins over; worst ANTENNA_692/DIODE 0.7548 ns (at most 0.75)

  In run 16 the step ran ``repair_design`` alone, which resized two cells
  and left that net as it was. In run 17 it first relays every net over 90%
  of the slew limit with a ``buf_8`` halfway to its loads, five nets in all::

     eco: relayed net419, 12 loads 1161 um from its driver
     eco: 5 slow nets relayed

After the gate branches, the clock regions came out within 0.11 ns of the
lanes' registers at ss on the extracted wires of the repair step (run 14)::

   arrival repair clk ss_100C_1v60: lanes 5.268 (+0.000) east 5.359 (+0.091) east_gates 5.355 (+0.087) east_south 5.253 (-0.015) east_north 5.319 (+0.051) west 5.264 (-0.004) north 5.377 (+0.109)

Results
-------

Run 17 (flow of commit 7947f57) passed its whole sign-off run::

   SIGNOFF PASS edt_tile: 30 passed; not applicable: frozen, rebuilt, faults, record

The run was made with ``--record``, which renewed the tile's figures in
``runs/signoff.csv``, and ``make flat-timing`` passed in both modes at ss
and ff, with the lanes' budgets in all four instances. Its placement,
however, was still the one made with the frozen lane's views in run 13.
When the tile moved to the changed lane (run 14), only the floorplan's
stamp held the lane's views, and the floorplan came out the same, so make
kept the power grid and placement. Every tile stage's stamp now holds the
lane's and the SRAM's views (commit db191da).

Run 18 is that tile rebuilt from scratch with the changed lane's views, in
the whole ``make signoff`` from a clean checkout (record "Whole sign-off
from a clean checkout"), and is the tile of this pass. Its repair step
needed three routing rounds for antenna diodes and left two antenna nets,
which the fix step closed. It passed its whole sign-off run, with its
figures within the record of run 17::

   SIGNOFF PASS edt_tile: 30 passed; not applicable: lock, frozen, rebuilt, faults

=========================================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                                     Run 6       Run 9       Run 12      Run 14      Run 17      Run 18
=========================================  ==========  ==========  ==========  ==========  ==========  ==========
Setup WNS, sign-off (ns)                   +2.218      +1.721      +0.786      +1.325      +1.213      +1.146
Hold WNS, sign-off (ns)                    +0.013      +0.004      +0.105      +0.111      +0.122      +0.122
Pins over 0.75 ns slew at ss               6           17          3           17          0           0
Clock pins over 150 ps at tt               19          0           0           0           0           0
Port skew at ss (limit 0.5 ns)             passed      passed      0.529 ns    passed      passed      passed
Registers under other names                256         0           0           0           0           0
Lane 0 ``scan_in`` pins unlike the RTL     9           0           0           0           0           0
Flat budgets, worst hold side (ns)         -0.288      -0.192      +0.141                  +0.132      +0.184
Flat budgets, worst setup side (ns)        +0.085      -1.535      -0.189                  +1.528      +1.208
Flat setup at ss (ns)                      +0.580      +0.580      +0.580                  +0.555      +0.555
Flat hold at ff (ns)                       +0.013      +0.004      +0.086                  +0.077      +0.077
=========================================  ==========  ==========  ==========  ==========  ==========  ==========

Flat timing was not run on run 14. The worst hold paths at ff of run 18
are +0.122 ns in the tile's own sign-off and +0.077 ns in flat timing (the
tile's own registers), and the worst hold budget margin at a lane input is
+0.184 ns. The lane's own worst hold at ff is +0.047 ns after the change
(record Class-three ECO on the signed-off lane).

The mean register arrival of each clock branch against the lanes'
registers on run 18's extracted wires (``make tile-arrivals``), in ns:

==============  ========  ========
Branch          ss        ff
==============  ========  ========
``clk`` lanes   5.307     1.968
east            +0.059    +0.048
east_gates      +0.076    +0.035
east_south      +0.003    +0.045
east_north      +0.066    +0.053
west            -0.044    +0.018
north           +0.012    +0.038
``ring_clk``    2.893     1.086
lanes
west            +0.004    -0.013
south           -0.186    -0.075
north           -0.037    -0.005
==============  ========  ========

Not checked in these runs: the four-state check on the changed lane's
netlists (it runs on the frozen lane's).
