Lane sign-off
=============

The lane (48 columns) was taken from its placed database through the clock
tree, routing, the repair stage on extracted wires and GDS (``make
lane-final``), and the whole sign-off was run on it. The first whole run
found five faults in the design (setup, data slew, capacitance, clock slew
and one antenna net), which the repair stage cleared; the record "Lane
repair on extracted wires" gives them. The run after that failed only on
the pending rows that had become stale, and they were removed. The run
below, with ``--record``, wrote ``runs/signoff.csv``::

   PASS  equiv        5 of 5 items passed, 33 s
   PASS  slack        30 of 30 items passed, 42 s
   PASS  clocks       16 of 16 items passed, 85 s
   PASS  gatesim      22 of 22 items passed, 110 s
   PASS  mutants      2 of 2 items passed, 124 s
   PASS  rtl          6 of 6 items passed, 140 s
   PASS  ir           2 of 2 items passed, 165 s
   PASS  lvs          9 of 9 items passed, 220 s
   SIGNOFF PASS edt_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

=========================  ==================
Figure                     Value
=========================  ==================
Setup slack                +0.477 ns
Hold slack                 +0.056 ns
Cells synthesized          26,361
Cell area                  263,074 um2
Core area                  526,987 um2
Utilization, final         51.6% (with taps)
Wire length                1.189 m
Power (workload, tt)       12.68 mW
Timed endpoints            18,530
=========================  ==================

The run took 5 minutes 50 seconds on 14 cores, on the lane of commit
c3eaa3e. The lane's limits in this run are the lane's own (the locked
uncertainty and clocks, 1.0% of static drop); the lane port budgets are
held in the lane's configuration. Not judged by this run: flat timing
across the tile, the budgets in all four instances, density, and the
late change.
