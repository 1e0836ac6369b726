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
* The last ``repair_design`` keeps a slew margin of 40% and a capacitance
  margin of 30% for the antenna diodes that follow it.
* The functional budget of the scan inputs is 2.0 ns.

Results
-------

=========================================  ==========  ==========  ==========  ==========
Figure                                     Run 6       Run 9       Run 12      Run 13
=========================================  ==========  ==========  ==========  ==========
Setup WNS, sign-off (ns)                   +2.218      +1.721      see below   see below
Hold WNS, sign-off (ns)                    +0.013      +0.004
Pins over 0.75 ns slew at ss               6           17          3
Clock pins over 150 ps at tt               19          0           0
Port skew at ss (limit 0.5 ns)             passed      passed      0.529 ns
Registers under other names                256         0           0
Flat budgets, worst hold side (ns)         -0.288      -0.192      +0.141
Flat budgets, worst setup side (ns)        +0.085      -1.535      -0.189
Flat hold at ff (ns)                       +0.013      +0.004      +0.086
=========================================  ==========  ==========  ==========  ==========
