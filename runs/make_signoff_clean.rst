Whole sign-off from a clean checkout
====================================

Release 1.1
-----------

``make signoff`` was run in a fresh clone with its own empty build folder
(``build/`` a real folder in the clone), an empty HOME, only ``PATH``,
``PDK_ROOT`` and ``FLOW_HOME`` set, and the locked limits beside the
clone, so that every sign-off run compared them (``lock`` passed in each).
The machine has 15 cores at 2.0 GHz. The run took two sittings, in the
same clone and the same build folder:

* **First sitting**, on commit 1dc1fb7, from 06:52 to 12:40, when the
  sitting ended and the run was stopped in the tile's repair stage. It
  rebuilt the lane and the class-three lane and signed off the lane and
  the class-three lane. Its lane mask sign-off failed (make defect below).
  The clone was fast-forwarded to b8de76f (the fix of that defect) at
  10:54 and then to 09b8a84 (records only) before the second sitting.
* **Second sitting**, on commit 09b8a84, from 12:50:12 to 16:40:47. ``make
  signoff`` was started again in the same clone. Every stage whose inputs
  had not changed was skipped by its content stamp (the lane, both ECOs,
  the tile's synthesis to its balance stage); the tile's repair stage,
  which had not ended, started again from its input and ran in full; the
  sign-off runs and the checks, which build nothing, ran again in full.

The second sitting ended with every step passed::

   signoff: 0 steps failed
   real    230m35.375s
   EXIT=0

Commits 1dc1fb7, b8de76f and 09b8a84 have the same design, constraints,
flow scripts and sign-off configurations; b8de76f changes two make
dependencies of the lane mask's sign-offs, and 09b8a84 changes only the
README and this record. The release 1.1 commit named in the README differs
from 09b8a84 only in the README and the records in ``runs/``.

Steps of the second sitting, as ``make signoff`` lists them:

==============================================  ==========================================
Step                                            Outcome
==============================================  ==========================================
``make lane-final lane-abstract``               up to date (built in the first sitting)
``signoff run signoff/edt_lane.toml``           SIGNOFF PASS, 29 passed; setup +0.477 ns,
                                                hold +0.056 ns
``signoff run ...edt_lane_class_three.toml``    SIGNOFF PASS, 30 passed; setup +0.452 ns,
                                                hold +0.047 ns, 137 cells changed
``signoff run ...edt_lane_mask.toml``           SIGNOFF PASS, 30 passed; setup +0.462 ns,
                                                hold +0.047 ns, 0 cells changed
``signoff-tile-build``                          tile repair 7,701 s, fix 2,537 s, final
                                                34 s, views and arrivals; GDS, views
``signoff run signoff/edt_tile.toml``           SIGNOFF PASS, 31 passed; setup +1.146 ns,
                                                hold +0.122 ns, 102.07 mW
``signoff run ...edt_tile_lane_mask.toml``      SIGNOFF PASS, 32 passed; setup +1.146 ns,
                                                hold +0.122 ns, 102.05 mW; frozen 19/19
``lane-eco-bench``, ``lane-mask-bench``         both PASS: bench 16/16, coverage 3/3,
                                                mutants 2/2, gate-level 24/24 each;
                                                hand mutants 11 of 11 (class three) and
                                                19 of 19 (lane mask) caught; both
                                                self-tests caught their bad copies
``lane-eco-budget-selftest``,                   PASS (737 cells against 580 caught);
``lane-mask-layers`` and self-test              only the allowed layers changed; the
                                                added cells were caught
``make check-final``                            PASS: final utilization 51.8%, channels
                                                at most 27.2 um, chains, scan shift of
                                                every chain (lane 555 to 571 and 91,
                                                tile 2,393 to 2,461 and 476); its
                                                self-test caught 53.8%
four-state, scan and floorplan self-tests       PASS
``make check-ir-sum check-ir-sum-selftest``     PASS, 0.108% vccd1 and 0.055% vssd1;
                                                self-test caught 3.003%
``make flat-timing``                            PASS: setup +0.565 ns at ss, hold +0.077
                                                ns at ff, lane budgets met in all four
                                                instances (worst +0.184 ns, ``pix_data
                                                [44]`` at ff); ``build/flat/
                                                flat_timing.txt`` equal line for line
                                                to ``runs/flat_timing.txt``
``make flat-timing-selftest``                   PASS, every check failed on its bad copy
``make handoff``, ``handoff-check``             29 views from the lane mask lane and the
                                                tile of release 1.1; 25 of 25 read-back
                                                checks passed; self-test PASS
==============================================  ==========================================

The figures of every sign-off run equal those in ``runs/signoff.csv``,
which each run's ``record`` check compared (17 of 17 items each). The
hand-off read back the same slacks and hops as ``runs/handoff_views.rst``
(lane +0.462/+0.047 ns, tile +1.146/+0.122 ns; hops at ff: ring 0.598 ns,
chains 0 to 7 0.522 ns, chain 8 1.359 ns).

The lane and the lane after the class-three ECO came out byte for byte
equal to release 1.0's (this record's table for release 1.0); the lane
mask lane and the tiles have no earlier hash on record, and their hashes
from this run are listed for the next rebuild:

=================================  ====================  ====================
File                               Release 1.0           This run
=================================  ====================  ====================
``edt_lane/8_final.gds``           a9ef40e3ae89dfa7...   a9ef40e3ae89dfa7...
``edt_lane/8_final.odb``           6740c56a1ef4c20a...   6740c56a1ef4c20a...
``edt_lane_eco/8_final.gds``       4be1215fabdff08e...   4be1215fabdff08e...
``edt_lane_eco/8_final.odb``       a7de940e95fa4d47...   a7de940e95fa4d47...
``edt_lane_mask/8_final.gds``      (none)                7102790b54b553cd...
``edt_lane_mask/8_final.odb``      (none)                4c63ea8319c88564...
``edt_tile/8_final.gds``           (not recorded)        abdc39e63f9f8adf...
``edt_tile/8_final.odb``           (not recorded)        045f967021898051...
``edt_tile_mask/8_final.gds``      (none)                6efdb8258c6e7cf3...
``edt_tile_mask/8_final.odb``      (none)                045f967021898051...
=================================  ====================  ====================

The tile of release 1.1 (``edt_tile_mask``) is release 1.0's tile database
unchanged, which the equal ``8_final.odb`` hashes show; only its GDS
differs, by the lane mask lane's GDS merged into its four lane places. The
release 1.0 run recorded no hash of its tile; the tile's sign-off figures
and its record check are the evidence that this tile is run 18's.

One defect of the make files came out in the first sitting. The lane
mask's sign-off ran in the second step, before anything had written the
patched bench and model copies in ``build/mask/tb`` and
``build/mask/model`` that its design file names; in the working tree the
change's bench had left them there. Its bench, coverage, mutant and
gate-level checks could not run, and it ended SIGNOFF FAIL::

   ERROR bench        0 of 1 items passed, 0 s
           error run: the design's bench: there is no file build/mask/tb/edt_tile_tb.sv
   SIGNOFF FAIL edt_lane_mask (not signed off): 21 passed; failed: design, bench, coverage, mutants, gatesim, power, ir, goals, record

Commit b8de76f makes ``lane-mask-signoff`` and ``tile-mask-signoff`` build
those copies first; it changes no input of any stage. In the second
sitting that sign-off ran in its place in the second step and passed.

Time. The first sitting spent 5 h 48 min, of which the lane took 2 h 48
min (synthesis 59 s, global placement 397 s, clock tree 111 s, detailed
routing 5,598 s, routed repair 4,025 s), the class-three ECO 41 min
(2,444 s), and the tile to its balance stage 26 min (global placement 155
s, clock tree 89 s, routing 1,045 s, balance 366 s); the tile's repair had
run for 1 h 42 min when it was stopped, and that work was lost. The second
sitting spent 3 h 51 min: the three lanes' sign-offs, side by side with
the tile's repair, 20 min; the tile's repair 2 h 8 min, fix 42 min and
final, views and arrivals 1 min; both tiles' sign-offs 18 min; both
benches 15 min; the checks, flat timing and hand-off 25 min. Without the
stop, the whole run on this machine would take about 7 h 50 min (first
sitting less the lost repair, plus the second sitting), more than one
sitting allows.

Release 1.1 on the replaced machine
-----------------------------------

The machine was replaced while release 2.0 was being built, and its build
cache started empty. Release 1.1 was built again there from the committed
files in the shared working tree's build folder, in pieces beside the
release 2.0 runs: the lane, both lane ECOs and their sign-offs by 19:47 on
26 December, the tile to its final database, GDS and views by 00:04 on 27
December. ``make signoff-1.1`` was then run once in that tree (at commit
d1d88f8, whose release 1.1 files equal release 1.1's), from 00:55:52 to
02:59:53, niced beside the release 2.0 lane's routing. Every stage was up
to date by its content stamp, so the run built nothing and ran every
sign-off and check again::

   SIGNOFF PASS edt_lane: 29 passed
   SIGNOFF PASS edt_lane_class_three: 30 passed
   SIGNOFF PASS edt_lane_mask: 30 passed
   SIGNOFF PASS edt_tile: 31 passed
   SIGNOFF PASS edt_tile_lane_mask: 32 passed
   check-scan: PASS lane chains of 555 554 555 571 555 554 555 554 91 flops shift bit for bit (50 s)
   check-ir-sum: PASS
   flat-timing: func_ss_100C_1v60 PASS
   handoff-check: PASS, 25 checks, 0 failed
   signoff: 0 steps failed
   real    124m1.188s

The tile's sign-off gave 102.05 mW, setup +1.146 ns and hold +0.122 ns,
and the flat timing summary came out equal to ``runs/flat_timing.txt``.
This is not a run from a clean checkout in one sitting: the databases were
built over two sittings, the first while another job loaded the machine,
so their stage times are not comparable with the record above.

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
