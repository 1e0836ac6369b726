Whole sign-off from a clean checkout
====================================

Release 1.1
-----------

``make signoff`` was started in a fresh clone of commit 1dc1fb7 at 06:52,
with its own empty build folder (``build/`` a real folder in the clone), an
empty HOME, only ``PATH``, ``PDK_ROOT`` and ``FLOW_HOME`` set, and the
locked limits beside the clone, so that every sign-off run compared them
(``lock`` passed in each). The machine has 15 cores at 2.0 GHz. Nothing
else ran on it apart from the project's CI in other clones (06:58 to 07:14
and from 12:05) and the repeated lane mask sign-off below.

**The run has not ended.** At the stop of this pass, at 12:40, it was in
its second step, in the tile's repair stage (started 10:58; its first
detailed routing took 54 minutes, and a second pass was under way). On
this machine the lane alone took 2 h 48 min and the class-three ECO 41
min, where release 1.0's whole run took 3 h 13 min on the machine of that
run, so the whole run here takes longer than one sitting allows. Every
stage saves its database and is redone only when its inputs' content
changes, so ``make signoff`` in the same clone takes up the build at the
tile's repair; the sign-off runs and the checks, which build nothing, run
again in full. Whether it is finished that way, or run again from
the start on a faster machine, is open (README, Status).

What the run gave so far:

==============================================  ==========================================
Step                                            Outcome
==============================================  ==========================================
``make lane-final lane-abstract``               lane routed to GDS and views written in
                                                2 h 48 min; byte for byte equal to
                                                release 1.0's lane (table below)
``signoff run signoff/edt_lane.toml``           SIGNOFF PASS, 29 passed; setup +0.477 ns,
                                                hold +0.056 ns
class-three ECO and views                       byte for byte equal to release 1.0's
``signoff run ...edt_lane_class_three.toml``    SIGNOFF PASS, 30 passed; setup +0.452 ns,
                                                hold +0.047 ns, 137 cells changed
lane mask ECO and views                         11 spares used, 0 cells added, removed or
                                                changed, 27 nets rerouted, 0 DRC, 0
                                                antenna nets; 33 spare flops left
``signoff run ...edt_lane_mask.toml``           SIGNOFF FAIL in the run (see below);
                                                SIGNOFF PASS, 30 passed, when repeated at
                                                b8de76f: setup +0.462 ns, hold +0.047 ns,
                                                0 cells changed
``signoff-tile-build``                          synthesis to routing and the balance stage
                                                done (routing 1,045 s); repair running
later steps                                     not reached
==============================================  ==========================================

One defect of the make files came out. The lane mask's sign-off ran in
the second step, before anything had written the patched bench and model
copies in ``build/mask/tb`` and ``build/mask/model`` that its design file
names; in the working tree the change's bench had left them there. Its
bench, coverage, mutant and gate-level checks could not run, and it ended
SIGNOFF FAIL::

   ERROR bench        0 of 1 items passed, 0 s
           error run: the design's bench: there is no file build/mask/tb/edt_tile_tb.sv
   SIGNOFF FAIL edt_lane_mask (not signed off): 21 passed; failed: design, bench, coverage, mutants, gatesim, power, ir, goals, record

Commit b8de76f makes ``lane-mask-signoff`` and ``tile-mask-signoff`` build
those copies first; it changes no input of any stage. The clone was
fast-forwarded to it at 10:54, while the tile's repair ran and before the
third step (both tiles' sign-offs) had started, and ``make
lane-mask-signoff`` was run there once the failed run had ended. It made
the copies and passed in 17 minutes::

   SIGNOFF PASS edt_lane_mask: 30 passed; not applicable: macros, rebuilt, levels, faults

The failed second step still counts against this run: its own verdict
line will read at least one failed step.

The lane and the lane after the class-three ECO came out byte for byte
equal to release 1.0's (this record's table for release 1.0):

==============================  ====================  ====================
File                            Release 1.0           This run
==============================  ====================  ====================
``edt_lane/8_final.gds``        a9ef40e3ae89dfa7...   a9ef40e3ae89dfa7...
``edt_lane/8_final.odb``        6740c56a1ef4c20a...   6740c56a1ef4c20a...
``edt_lane_eco/8_final.gds``    4be1215fabdff08e...   4be1215fabdff08e...
``edt_lane_eco/8_final.odb``    a7de940e95fa4d47...   a7de940e95fa4d47...
==============================  ====================  ====================

The lane after the lane mask ECO (``edt_lane_mask/8_final.odb``
4c63ea8319c88564..., ``8_final.gds`` 7102790b54b553cd...) has no earlier
hash on record; every figure of its repeated sign-off equals the one in
``runs/signoff.csv``, which the ``record`` check compares.

Stage times on this machine: the lane's synthesis 59 s, global placement
397 s, clock tree 111 s, detailed routing 5,598 s, routed repair 4,025 s;
the class-three ECO 2,444 s; the tile's global placement 155 s, clock tree
89 s, routing 1,045 s, balance 366 s.

Release 1.0
-----------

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
