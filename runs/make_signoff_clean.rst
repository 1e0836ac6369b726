Whole sign-off from a clean checkout
====================================

``make signoff`` was run once in a fresh clone of commit a0c81dc, with its
own empty build folder, an empty HOME and only ``PATH``, ``PDK_ROOT`` and
``FLOW_HOME`` set, while other work went on beside it. It rebuilt the lane
from its RTL to GDS, signed it off, applied the class-three ECO to it and
signed that off, built the tile with the changed lane from synthesis to GDS
and its hand-off views, signed the tile off, and ran the project's own
checks, flat timing and the hand-off.

The clone was fast-forwarded four times while the run went on, each time
before any step that the new commit touched had started: to 7947f57 (the
tile's fix step) and ebdf93b (the final chain check counting the ECO's
spare flops) while the lane was being routed and repaired, to 154831c (the
change's bench moved after the ECO in the list of steps) once the lane was
done, and to c5885a0 (the change's new test sections, the records and the
tile's recorded figures) while the tile's repair ran, before its sign-off.
None of these commits changes an input of the lane's stages or of the ECO.
The list of steps had already been read when 154831c arrived, so the run
kept the old order. Commit db191da (every tile stage stamped with the
lane's views) is not in this run; from a clean build it changes nothing.
The changed lane's sign-off ran before c5885a0 arrived, so its bench ran
the change's case without the sections that c5885a0 added. The release run
of that configuration in the working checkout at c5885a0 passed with them
(``signoff run signoff/edt_lane_class_three.toml --release``, 30 passed).

The lane and the changed lane came out byte for byte equal to the working
build's, whose sign-off runs are recorded in ``runs/signoff.csv``:

==============================  ====================  ====================
File                            Working build         Clean rebuild
==============================  ====================  ====================
``edt_lane/8_final.gds``        a9ef40e3ae89dfa7...   a9ef40e3ae89dfa7...
``edt_lane/8_final.odb``        6740c56a1ef4c20a...   6740c56a1ef4c20a...
``edt_lane_eco/8_final.gds``    4be1215fabdff08e...   4be1215fabdff08e...
``edt_lane_eco/8_final.odb``    a7de940e95fa4d47...   a7de940e95fa4d47...
==============================  ====================  ====================

The tile differs from the working build's run 17, whose placement had been
made with the frozen lane's views (record Tile closure). The clean rebuild
placed it with the changed lane's views, and is run 18 of that record, the
tile of this pass. Its figures lie within the record of run 17, which the
sign-off's record check confirmed.

==============================================  ==========================================
Step                                            Outcome
==============================================  ==========================================
``make lane-final lane-abstract``               lane routed to GDS, views written
``signoff run signoff/edt_lane.toml``           SIGNOFF PASS, 28 passed
ECO, views, ``signoff run ...class_three``      SIGNOFF PASS, 29 passed, 137 cells added
``lane-eco-budget-selftest``                    PASS, 737 cells against 580 caught
``lane-eco-bench``                              failed, see below
``make tile-final tile-views tile-arrivals``    tile to GDS with the changed lane
``signoff run signoff/edt_tile.toml``           SIGNOFF PASS, 30 passed
``make check-final``                            PASS: utilization 51.8%, channels, chains,
                                                scan shift of every chain (lane 555 to
                                                570 and 91, tile 2,393 to 2,457 and 476)
four-state, scan and floorplan self-tests       PASS
``make check-ir-sum check-ir-sum-selftest``     PASS, 0.108% and 0.055%; self-test PASS
``make flat-timing``                            PASS: setup +0.555 ns at ss, hold +0.077 ns at ff, lane budgets met in all four instances (worst +0.184 ns)
``make flat-timing-selftest``                   PASS, every check failed on its bad copy
``make handoff``, ``handoff-check``             29 views; 25 of 25 read-back checks passed; self-test PASS
==============================================  ==========================================

The lock check is not applicable in the clone, because the source of the
locked limits is not present beside it. It passes in the working checkout.

One step failed. At a0c81dc the change's bench ran side by side with the
ECO, and its gate-level runs read the changed lane's database before the
ECO had written it::

   lane-eco-gates: FAIL, build/edt_lane_eco/8_final.odb is missing (make lane-eco-final)

Every other part of that step passed in the clone (the model and its cases,
the bench, coverage and mutants of the patched RTL, the self-test and the
nine hand mutants of that commit). Commit 154831c runs the bench after the tile's
sign-off, and ``make lane-eco-bench`` passed in the working checkout on the
same changed lane (record Class-three bench). The whole run took 3 hours 13 minutes::

   signoff: 1 steps failed
   real    193m18.660s
