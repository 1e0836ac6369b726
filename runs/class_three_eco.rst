Class-three ECO on the signed-off lane
======================================

The late change (Mondego-EDT plan, Late change) is applied as an ECO to the
signed-off lane database ``build/edt_lane/8_final.odb``. The patch script
``flow/edt_lane/eco_class_three.tcl`` adds ``CLASS3_THRESHOLD`` on 16 spare
flops, its decode and read-back, and the second compare at the FIFO output.
It legalizes only the new cells, reroutes the touched nets, repairs
antennas and fills the rows. The changed lane is signed off on its own
configuration, ``signoff/edt_lane_class_three.toml``, which has the lane's
locked limits, compares the final netlist with the synthesis of the patched
RTL (``build/eco/1_synth.v``), and holds the outline, ports, pins, pin order
and every signed-off cell's place against the signed-off database.

The runs were made on the working tree at commit f3c9340, with OpenROAD
``-threads 6`` for the ECO stage and ``signoff -j 6``.

Targets
-------

Every target writes into ``build/edt_lane_eco`` only and reads the
signed-off database and committed files. The folder has the names and
layout of the lane's own build folder.

==============================  =====================================================================
Target                          What it makes
==============================  =====================================================================
``lane-eco-netlist``            ``build/eco/1_synth.v``, the patched RTL synthesized with the
                                frozen lane's script and settings
``lane-eco-final``              ``8_final.odb``, ``.def``, ``.v`` and ``.gds`` (with ``8_final.lyt``)
``lane-eco-spef``               ``8_final_CORNER.spef`` at ss_100C_1v60, tt_025C_1v80 and
                                ff_n40C_1v95, one corner a session
``lane-eco-abstract``           ``abstract_8_final/edt_lane.lef`` and
                                ``abstract_8_final/edt_lane_MODE_CORNER.lib`` for ``func`` and
                                ``shift``, each view in a session of its own with one corner loaded
``lane-eco-views``              all of the above
``lane-eco-signoff``            the views, then ``signoff run signoff/edt_lane_class_three.toml -j 6``
``lane-eco-budget-selftest``    the cell budget's self-test (below)
==============================  =====================================================================

The ECO stage first writes the signed-off lane's netlist and finds the frozen
nets that the patch taps by simulating it (``eco/find_nets.py``), and lists
the registers whose next state the patched synthesis changes
(``reports/synth_changes.txt``: 17 added, 19 changed, 0 removed). The
abstract is written by ``flow/edt_lane/abstract.tcl`` with ``BUILD`` set to
``build/edt_lane_eco``, so you can point the tile's ``LANE_ABSTRACT`` at
``build/edt_lane_eco/abstract_8_final``. Its LEF is byte for byte the
signed-off lane's. The tile's flow takes the lane GDS from
``$(LANE)/8_final.gds``, so the tile's own rules need a change before it
can take ``build/edt_lane_eco/8_final.gds``.

``make lane-eco-bench`` now reads the production database
``build/edt_lane_eco/8_final.odb`` for its gate-level runs, in
``flow/edt_lane_eco.mk`` and ``signoff/edt_lane_class_three_function.toml``.
``make lane-eco-trial`` is kept. Its stage runs the same script with the
stage name ``9_class_three`` into ``build/eco_trial``.

Attempts
--------

Before the first production run, the trial's database was judged with the
production configuration (``--only equiv,structure,crossings`` and then the
timing group and ``frozen``). Equivalence with ``build/eco/1_synth.v``
passed in 22 s, so the hand-built patch needed no logic change. Two timing
checks failed::

   FAIL  electrical   12 of 13 items passed, 79 s
         fail port_buffers: 9 ports meet logic with no buffer or pad between: ring_in_data[16], ring_in_data[17], ...
   FAIL  clocks       14 of 16 items passed, 149 s
         fail slew/func/tt_025C_1v80: 272.97 ps (at most 150), spare_flop_73/CLK; 16 of 4577 pins over

The ring-side decode of 0x102 was wired to the port nets
``ring_in_data[16]`` to ``[24]`` ahead of their input buffers. It now takes
each port's buffered net, skipping the antenna diode that sits on
``ring_in_data[20]``. One ``sdlclkp_2`` drove the 16 threshold flops, which
sit in two columns of spare kits 29 um apart, with 273 ps of slew at tt. The
flops are now ordered west to east and south to north, and each column of
eight has its own ``sdlclkp_4`` beside it on its own leaf of the tree.

==========  ======================================================  ====================================================
Attempt     Change                                                  Outcome
==========  ======================================================  ====================================================
1           trial script with the stage name ``8_final``            routed clean (0 markers, 0 antenna nets), then
                                                                    stopped on its last line, because the script was
                                                                    edited while OpenROAD was still reading it, and
                                                                    make deleted the database
2           buffered ring decode, two ``sdlclkp_4`` clock gates     SIGNOFF PASS, 29 checks passed, run with
                                                                    ``--record`` to write the figures into
                                                                    ``runs/signoff.csv``
2 again     none, ``make lane-eco-signoff`` on the same database    SIGNOFF PASS, 30 checks passed, the record among
                                                                    them
==========  ======================================================  ====================================================

The second attempt's ECO stage took 685 s with 6 threads, nearly all of it
two rounds of detailed routing with antenna repair between them::

   eco_class_three: 137 cells added, 16 spare flops rewired
   eco_class_three: rerouting 236 nets
   [INFO ANT-0002] Found 10 net violations.
   [INFO ANT-0002] Found 0 net violations.
   eco_class_three: 0 router markers, 0 antenna nets

No timing repair stage was needed, since every check met its limit on the
first routed database.

Cells
-----

The sign-off ``frozen`` check counts the changed cells against the
signed-off database. It leaves out diodes, taps and fill. The script's own
count adds the 48 diodes of antenna repair. The budget is 2% of the
signed-off lane's 29,027 cells (taps and fill aside), which is 580 cells.

==========================  ==============  ===============
Against 8_final.odb         sign-off        own script
==========================  ==============  ===============
Cells added                 137             185
Cells removed               0               0
Cells resized               0               0
Cells moved                 0               0
Spare flops rewired         not counted     16
Total against 580           137 (0.47%)     185 (0.64%)
Nets rerouted               734             236
==========================  ==============  ===============

The router moves neighbours' wires too, so the sign-off counts more rerouted
nets than the script destroyed. The configuration's goal ``cells_changed``
sums the four sign-off counts and must stay at or below 580.
``make lane-eco-budget-selftest`` moves 600 more signed-off cells by one site
in a copy of the changed database, and the goal fails on it::

   fail cells_changed: 737 (at most 580)

Timing and layout
-----------------

The sign-off figures of the signed-off lane (record Lane sign-off) and of the
changed lane, with extracted parasitics and 5% OCV:

=================================  =============  =============
Figure                             8_final        class three
=================================  =============  =============
Setup, ``func``, ss (ns)           +0.477         +0.452
Setup, ``shift``, ss (ns)          +1.175         +0.841
Setup, ``func``, ff (ns)           +4.612         +4.612
Hold, ``func``, ss (ns)            +0.071         +0.072
Hold, ``func`` and ``shift``, ff   +0.056         +0.047
Clock slew at tt (ps)              113.5          113.7
Port skew, ``clk`` at ss (ns)      0.137          0.154
Cell area (um2)                    263,074        264,236
Utilization                        51.6%          51.8%
Wire length (um)                   1,188,870      1,220,685
Power (mW)                         12.68          12.65
Static IR drop, worst rail         0.010%         0.010%
Latency (``+test=latency``)        14 cycles      14 cycles
=================================  =============  =============

The worst setup path is the one of the signed-off lane, the clock gating
check at ``u_pipeline_gate.u_gate`` from ``u_capture.beat_valid_reg``. The
worst path through the added cells is the read-back from
``u_ring_node.handshake_address[1]_reg`` to ``read_sample[7]``, with
0.841 ns left of its 12 ns bound, and it sets the ``shift`` figure. The
worst hold path, into ``core_reset_n_reg`` at ff, has no added cell on it.

The whole run's last lines (``make lane-eco-signoff``)::

   PASS  frozen       5 of 5 items passed, 63 s
   PASS  equiv        5 of 5 items passed, 67 s
   PASS  drc          3 of 3 items passed, 334 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... setup_slack_ns=0.45188 hold_slack_ns=0.046588 ... cells_changed=137
   SIGNOFF PASS edt_lane_class_three: 30 passed; not applicable: macros, rebuilt, levels, faults

The ``rtl`` check rests one of 13,721 compare points on 20,000 random cycles
(``u_ring_node.handshake_address[6]``). ``make lane-eco-bench`` passed again
on the production database, with every bench run on both netlists.

Not checked
-----------

* The tile with the changed lane. Its sign-off, flat timing and the
  project's own checks on the final databases (scan shift through the
  longer chain, the four-state check) were not run after the change.
* The latency goal is checked on the bench's figure only. No bad input was
  made for it.
* ``make lane-eco-trial`` was run again only to show that its rules still
  work with the changed script. It rebuilt ``build/eco_trial`` with the same
  137 added cells and passed its ``frozen`` check. The figures in the record
  of the trial are still those of the trial's own script.
