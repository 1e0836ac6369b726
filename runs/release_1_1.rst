Release 1.1 release runs
========================

Every sign-off configuration of release 1.1 was run with ``--release``,
which allows nothing open, compares the locked limits with the project and
compares every figure with ``runs/signoff.csv``. The runs were made in the
working tree at commit 546e8e3, whose builds are the ones that the records
"Lane mask as a metal-only ECO" and "Tile closure" (run 18) describe. The
tile was rebuilt there from its floorplan with ``make tile-final tile-views
tile-arrivals`` first, and its ``8_final.odb``, ``8_final.def`` and
``8_final.gds`` came out byte for byte equal to run 18's from the whole
sign-off from a clean checkout of release 1.0.

==============================================  =================  ======================================
Configuration                                   Verdict            Figures
==============================================  =================  ======================================
``signoff/edt_lane.toml``                       SIGNOFF PASS, 29   setup +0.477 ns, hold +0.056 ns
``signoff/edt_lane_class_three.toml``           SIGNOFF PASS, 30   setup +0.452 ns, hold +0.047 ns,
                                                                   137 cells changed
``signoff/edt_lane_mask.toml``                  SIGNOFF PASS, 30   setup +0.462 ns, hold +0.047 ns,
                                                                   0 cells changed
``signoff/edt_tile_lane_mask.toml``             SIGNOFF PASS, 32   setup +1.146 ns, hold +0.122 ns,
                                                                   102.05 mW
==============================================  =================  ======================================

Each run passed ``lock`` and ``record``. The lanes' runs wrote into
``build/signoff_release/NAME`` and the tile's into
``build/signoff/edt_tile_lane_mask``::

   signoff run signoff/edt_lane_mask.toml --release -j 4 --out build/signoff_release/edt_lane_mask
   SIGNOFF PASS edt_lane_mask: 30 passed; not applicable: macros, rebuilt, levels, faults
   signoff run signoff/edt_tile_lane_mask.toml --release -j 4
   PASS  frozen       19 of 19 items passed, 81 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS edt_tile_lane_mask: 32 passed; not applicable: rebuilt, faults

The tile's ``frozen`` check holds its ports, netlist, clock tree,
placement, base layers, pins, pin order, outline and every routing layer
against release 1.0's tile, and ``levels`` reads the lane mask's own
sign-off run. ``signoff/edt_lane_mask_function.toml`` is not a release
configuration: it holds the change's bench, coverage, mutants and
gate-level runs, which ``make lane-mask-bench`` runs (record "Lane mask
bench on the patched lane and its netlists").

The figures in ``runs/signoff.csv`` for ``edt_tile`` and
``edt_tile_lane_mask`` were written by ``--record`` runs on run 18's
database (``signoff run signoff/edt_tile.toml -D final=... --record``), so
that the record holds the tile of record, run 18, and no longer run 17.

Release runs on the clean build
-------------------------------

After the whole sign-off from a clean checkout of release 1.1 had ended
(record "Whole sign-off from a clean checkout", Release 1.1), the four
configurations were run again with ``--release`` in that clone, at commit
09b8a84, on the databases that the clean run had built, each with its own
``--out`` under ``build/signoff_release/``, side by side (lanes ``-j 4``,
tile ``-j 3``), with an empty HOME and the locked limits beside the clone:

==============================================  =================  ======================================
Configuration                                   Verdict            Figures
==============================================  =================  ======================================
``signoff/edt_lane.toml``                       SIGNOFF PASS, 29   setup +0.477 ns, hold +0.056 ns;
                                                                   18 min 23 s
``signoff/edt_lane_class_three.toml``           SIGNOFF PASS, 30   setup +0.452 ns, hold +0.047 ns,
                                                                   137 cells changed; 20 min 2 s
``signoff/edt_lane_mask.toml``                  SIGNOFF PASS, 30   setup +0.462 ns, hold +0.047 ns,
                                                                   0 cells changed; 19 min 35 s
``signoff/edt_tile_lane_mask.toml``             SIGNOFF PASS, 32   setup +1.146 ns, hold +0.122 ns,
                                                                   102.05 mW; 24 min 52 s
==============================================  =================  ======================================

Each passed ``lock`` and ``record``; the changed lanes' ``frozen`` passed
5 of 5 and 6 of 6 items, the tile's 19 of 19, and the tile's ``levels``
1 of 1::

   SIGNOFF PASS edt_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS edt_lane_class_three: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS edt_lane_mask: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS edt_tile_lane_mask: 32 passed; not applicable: rebuilt, faults
