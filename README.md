# Mondego-EDT

Mondego-EDT is the event detector tile of a counting-mode electron camera
readout chip. A tile takes eight 12-bit pixels a cycle from one sensor
quadrant, corrects each column's offset and gain, finds electron hits as
3x3 local maxima, classes them by charge as one, two or three electrons,
rejects hits that repeat across the frame boundary against a two-frame
history in four 512x32 SRAMs, and sends one 32-bit event record a cycle at
most. It is built in sky130 (sky130_fd_sc_hd) at 83.3 MHz as two levels:
the lane partition `edt_lane`, hardened once and placed four times, and the
top `edt_tile`. A register ring at 25 MHz reaches every register, and full
scan runs at 25 MHz. The third charge class came late and was added to the
signed-off lane as an ECO (release 1.0). Release 1.1 adds a lane mask, which
switches one lane's candidates off, as a metal-only ECO built from the
released lane's spare cells. Release 2.0, in progress, lays both levels
out again from release 1.1's netlists to lower power, with clock trees
built to a written plan (Mondego-EDT plan, Release 2.0).

![Routed tile](doc/tile_routed.png)

The routed tile (die 3,166 x 1,583 um, met1 to met5): four copies of the
lane at the west, the four history banks 2 x 2 at the east, the
merger channel between the bank rows, and the met5 supply straps across the
die. The picture is drawn from the final tile GDS by
`scripts/gds_picture.py` (record "Tile closure", run 18);
`doc/lane_routed.png` shows the routed lane's cells, drawn by
`scripts/layout_picture.py`.

![Lane mask ECO](doc/lane_mask_eco.png)

The lane mask ECO of release 1.1 on the lane (1,513 x 356 um): the 11
rewired spare cells in yellow on black (the mask flop and its kit near the
pixel threshold register in the middle, the read-back kit by the ring
decode to its west, the pair flags' kit to the east) and the whole of every
net they join, by layer (met1 blue, met2 red, met3 green, met4 ochre), over
the lane's logic cells in grey (fill and tap cells, which cover every free
site, are left out). `make lane-mask-picture` draws it with
`scripts/eco_picture.py` from the ECO's DEF.

## Status

Release 1.1 is the signed-off release. Release 2.0 is in progress and not
signed off. `make signoff` now builds and signs off release 2.0, which so
far means its lane, the lane's sign-off and the lane's clock checks; the
tile of release 2.0 is not yet in it. `make signoff-1.1` runs release
1.1's whole sign-off as before, and on the replaced machine it ran through
again with every step passed (record "Whole sign-off from a clean
checkout", Release 1.1 on the replaced machine). The release 2.0 figures
below come from runs on this machine, named with each figure; the records
give each run's commit. The release 2.0 lane of record is run 3 (commit
24f18e4), the last one signed off in full; runs 4 and 5 (commits 3f42426
and f92c28f) moved the clock choices into the tree and global-route stages
and were stopped before their routed repair ended.

| Release 2.0 item | State |
|---|---|
| Power of release 1.1 broken down (`make power-breakdown`, record "Power of release 1.1") | done: lane 12.648 mW, clock network 6.30 mW (half), 740 of its buffers `clkbuf_16`; tile 102.05 mW = lanes 50.59 + SRAMs 38.48 + the top's own 12.97 mW, of which its clock network 7.27 mW (region chains and dummy loads 2.19 mW) and the pixel bus repeaters 1.60 mW |
| Release 2.0 section of the plan and its review | written: doc/plan.rst, Release 2.0, and review rows P1 to P11; P1 corrected the power arithmetic (the top's own logic draws about 13.0 mW, since the SRAMs take 38.5 mW in the sign-off, so the tile's goal needs lanes near 10.1 mW) |
| Lane of release 2.0 (`make lane2-final`, `make lane2-signoff`, record "Release 2.0 lane") | open, not signed off. Run 3 (of record): 11.374 mW against release 1.1's 12.648 mW (goal 11.38 mW), setup +0.653 ns; its sign-off passed 25 checks and failed hold (-0.049 ns at ff on 7 shift hops), clock slew at tt (22 register clock pins over 150 ps) and data slew (3 pins); `make clock-spread` 0.513 ns at ss against 0.40 ns, `make clock-slew` 0.557 ns at ss against 0.50 ns. Run 5, routed, before its repair (extracted): `clk` spread 0.360 ns at ss, pipeline gate enable -0.070 ns (+0.38 ns after one driver sized up in a trial session), power 11.3 mW by `report_power`, slowest tree pin 0.519 ns. Each miss of run 3 stands in `signoff/pending` with its cause |
| Clock checks (`make clock-spread`, `make clock-slew`, with self-tests) | written and self-tested (each fails on six bad inputs); release 1.1's lane: `clk` spread 0.992 ns at ss, clock-path slew 1.108 ns at ss; release 2.0's lane, run 3: 0.513 ns and 0.557 ns, both over at ss only |
| Tile of release 2.0 (`make tile2-grt` to `make tile2-signoff`, records "Tile of release 2.0, first placement and global route" and "Tile of release 2.0, routing and routed repair") | open: its flow now runs to GDS, views and sign-off; built on the lane of run 3 and stopped in its routed repair's antenna round, so no final database and no sign-off. Top `clk` spread at ss from 0.781 to 0.337 ns at global route, 0.424 ns on extracted wires after the routed balance (limit 0.50 ns); setup +1.032 ns and hold +0.060 ns at ff on the routed, extracted wires (estimates: lane views, typical-only SRAM). The repair's reroute ran clean in 1,486 s, against release 1.1's 8,756 s repair, once every detailed route and antenna round ran in a session of its own |
| Flat timing, final checks, IR sum and hand-off of release 2.0 | open: they need the tile of release 2.0 (`RELEASE=2.0` selects its databases) |
| Whole `make signoff` of release 2.0 from a clean checkout, `--release` runs | open |

Release 1.1 is commit 631adef (tag `v1.1` where tags were fetched): the
design of commit 09b8a84, whose whole `make signoff` from a clean checkout
ended with every step passed (below), with the records of that run. The
commits after it change only this README. Release 1.0 is commit 9bd54ab
(tag `v1.0` where tags were fetched); its lane, class-three lane and tile
are still built by `make lane-final`, `make lane-eco-views` and `make
tile-final`, and `make ... RELEASE=1.0` gives its final checks, flat
timing and hand-off.

Release 1.1 changes only the lane. Each lane's `PIXEL_THRESHOLD` register
(0x100) gains `LANE_MASK` in bit 15, which discards the lane's candidates
while set (Mondego-EDT interface, Lane registers). It is built on the
released lane by rewiring 11 of its spare cells, with no cell added,
removed, resized or moved and only li1 and the metal and via layers changed
(record "Lane mask as a metal-only ECO"). The tile of release 1.1 is
release 1.0's tile database unchanged, with the new lane's GDS, views and
netlist in its four lane places.

The whole sign-off runs of the lane `edt_lane`, of the lane after the
class-three ECO, of the lane after the lane mask ECO and of the tile of
each release all end SIGNOFF PASS, in both modes at the kit's three
corners, and `signoff/pending` is empty. The figures below come from the
runs named with them, recorded in `runs/signoff.csv` and `runs/`.
The figures of release 1.1 come from the runs that the records name, and
the whole `make signoff` from a clean checkout of commit 09b8a84, which has
release 1.1's design, repeated every one of them (record "Whole sign-off
from a clean checkout", Release 1.1).

| Area | State |
|---|---|
| Specification, interface, integration notes, review table | written (`doc/`), with the lane mask and its review (M1 to M9) |
| Reference model and generated cases | closed: `make ci` regenerates and compares them, for the frozen design and for both changes |
| Testbench, both levels; coverage and mutants | closed: all runs pass |
| RTL, `LANE_COLUMNS` = 48 | frozen at commit 985ffc7, with one change since (the skid buffer's entries packed, doc/plan.rst, RTL freeze); the two changes are patches in `eco/` |
| Lane flow to GDS; whole lane `signoff run` | closed: SIGNOFF PASS |
| Class-three change as an ECO on the signed-off lane (release 1.0) | closed: SIGNOFF PASS, 137 cells added, none removed, resized or moved (0.47% of the lane) |
| Lane mask as a metal-only ECO on the released lane (release 1.1) | closed: SIGNOFF PASS, 0 cells added, removed, resized or moved, 11 spare cells rewired, base layers unchanged |
| Tile flow to GDS with the changed lane; whole tile `signoff run` | closed: SIGNOFF PASS for release 1.0 (record "Tile closure", run 18) and for release 1.1 (the same database) |
| Own checks on the final databases (`make check-final`, `make check-ir-sum`) | closed for release 1.1: utilization, channels, chains, scan shift of every chain, summed IR drop |
| Flat timing and the lane budgets in all four instances (`make flat-timing`) | closed for release 1.1 |
| Hand-off views (`make handoff`, `make handoff-check`) | closed for release 1.1: built and read back in the tools that consume them |
| Whole `make signoff` from a clean checkout | closed for release 1.1: `signoff: 0 steps failed`, exit 0, on commit 09b8a84 over two sittings (the first, on 1dc1fb7, stopped in the tile's repair after its lane mask sign-off had failed on a make dependency fixed in b8de76f; the second took the build up from there in 3 h 51 min); the lane and class-three lane byte for byte equal to release 1.0's, all five sign-offs SIGNOFF PASS with the lock compared, both benches, every own check, flat timing and 25 of 25 hand-off checks passed. Release 1.0's ended with exit 0 (commit 9bd54ab) |
| `signoff run --release` on every configuration of release 1.1 | closed: SIGNOFF PASS for `edt_lane` (29), `edt_lane_class_three` (30), `edt_lane_mask` (30) and `edt_tile_lane_mask` (32), each with `lock` and `record` passed, in the working tree at 546e8e3 and again on the clean build at 09b8a84 (`runs/release_1_1.rst`) |

For release 1.1 nothing is open. `signoff/pending` lists release 2.0's open items: the release 2.0 lane's sign-off misses and its clock checks, the tile not signed off and its power goal. The weaknesses that remain are listed below.

## Targets

All timing is at ss_100C_1v60 with 5% OCV and the specification's
uncertainty, hold also at ff_n40C_1v95 and at tt_025C_1v80, with extracted
parasitics. Paths through the SRAMs rest on their typical-only timing model
and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane setup and hold, both modes | met | +0.477 ns, +0.056 ns | Lane sign-off |
| Class-three lane (1.0) setup and hold, both modes | met | +0.452 ns, +0.047 ns | Class-three ECO sign-off |
| Lane mask lane (1.1) setup and hold, both modes | met | +0.462 ns, +0.047 ns | Lane mask as a metal-only ECO |
| Tile setup and hold, both modes, lanes by their views | met | +1.146 ns, +0.122 ns, for both releases | Tile sign-off, run 18; `edt_tile_lane_mask` |
| Flat timing, both levels, both modes (1.1) | met | setup +0.565 ns, hold +0.077 ns | `runs/flat_timing.txt` |
| Lane port budgets in all four instances (1.1) | met | met in all four: worst +1.208 ns on the setup side and +0.184 ns on the hold side (`pix_data[44]` of lane 3 at ff) | `runs/flat_timing.txt` |
| Latency without contention | at most 17 cycles | 15 cycles at worst by design, 14 for most events (14 measured in both releases, every lane unmasked) | Mondego-EDT plan, Latency, and `+test=latency` |
| Sustained input | 8 pixels a cycle | 8.000, in both releases, every lane unmasked | `+test=workload` |
| Partition utilization | 52% (final) | 51.6%, 51.8% after either change | Lane sign-offs |
| Channels between partitions | at most 30 um | 27.2 um | `make check-final` |
| Static IR drop, both levels summed (1.1) | at most 3% per rail | 0.108% vccd1, 0.055% vssd1 | `make check-ir-sum` |
| Late change (1.0) | at most 2% of lane cells added, removed or moved | 0.47% (137 added, none removed, resized or moved; 185 with the antenna diodes) | Class-three ECO on the signed-off lane |
| Lane mask (1.1) | no cell added, removed, resized or moved; base layers unchanged | 0 cells changed; 11 spare cells rewired; li1, mcon and met1 to met4 with their vias changed, no other layer | Lane mask as a metal-only ECO |
| Cells as placed, four lanes and the top | about 83,000 planned | 128,396 (4 x 29,212 + 11,548), 55% over | Lane and tile sign-offs |
| Lane cells | 18,000 planned, 36,000 ceiling | 26,361 synthesized, 29,027 placed (29,212 after the class-three change, unchanged by the mask) | Lane sign-offs |
| Top's own cells | 11,000 planned, 22,000 ceiling | 8,312 synthesized, 11,548 placed | Tile sign-off |
| Power, sustained workload at tt | none set | tile 102.1 mW, lane 12.65 mW | Tile and lane sign-offs |
| Release 2.0 lane power, sustained workload at tt | at most 11.38 mW (10% below 1.1) | 11.374 mW, not signed off (10.875 mW in run 1 before the routed repair's clock fixes) | Release 2.0 lane, run 3 |
| Release 2.0 lane setup and hold | setup +0.25 ns, hold +0.03 ns | +0.653 ns, -0.049 ns (7 shift hops at ff) | Release 2.0 lane, run 3 |
| Release 2.0 lane `clk` spread | at most 0.40 ns at every corner | 0.513 ns at ss, 0.300 at tt, 0.190 at ff (release 1.1: 0.992, 0.525, 0.330) | `make clock-spread` |
| Release 2.0 tile power | at most 91.84 mW | not measured (no final tile yet); expected to be missed (record "Power of release 1.1", The tile) | Tile of release 2.0 |
| Coverage, lines and branches | 90% | tile 99.7% and 98.8%, lane 99.7% and 99.3%, changed lanes 99.7% and 99.4% | sign-off runs |
| Mutants, tile | 85% and 70% | 100% (30 of 30) and 95% (19 of 20) | Mutant survivors |
| Mutants, lane and changed lanes | 85% and 70% | 100% (30 of 30) and 90% (18 of 20); the class-three change's own lines 11 of 11 and the lane mask's 19 of 19 by hand | Mutant survivors, Class-three bench, Lane mask bench |

The lane is larger than planned. At `LANE_COLUMNS` = 48, the smallest
width that the specification accepts, it synthesizes to 26,361 cells, 46%
above the plan's estimate of 18,000, and places at 29,212 cells with the
class-three change, 62% above it. The four lanes and the top therefore place 128,396 cells, 55%
above the planned 83,000.
The function was neither cut nor padded to meet the estimate. Of the
mutants that survived the first draws, three are caught by directed tests
and three change nothing that a port shows (record "Mutant survivors").

## Known weaknesses

* The tile's clock trees are split by hand into branches (regions and their
  clock gates) and balanced by chains of `clkbuf_16` sized at ss on the
  extracted wires, in steps of about 0.24 ns. At ff and tt the branches
  agree within the port-skew bound, but no chain is sized for them.
* Within release 1.1's lane, `clk` registers spread over 0.992 ns of
  arrival at ss (0.525 ns at tt, 0.330 ns at ff, `make clock-spread` on its
  sign-off run, spare flops included), gated against ungated branches. The
  skew at the lane's port registers stays within the sign-off's bound.
  Release 2.0's lane is built to 0.40 ns.
* The tile's last repair works with the lanes' input budget through a copy
  of their views, whose hold constraints take the middle of each lane
  view's earliest and latest clock paths as the lane registers' mean
  arrival. `make flat-timing` measures the true mean, which differed by
  0.01 ns at ff.
* Both levels need repair stages on extracted wires after routing. In the
  tile's repair, nets that the repair itself creates have no parasitics,
  so buffers driving macro pins over long wires are upsized by rule and a
  last step fixes slew on the extracted wires again.
* The tile's functional budget for `scan_in[7:0]` is 2.0 ns (15.0 ns for
  `scan_in[8]`), less than its other ports', because those ports drive lane
  0 with no register between. Nothing is shifted in that mode.
* `scan_en` is held constant in both modes by the sign-off's case analysis,
  so its own delay through the buffer tree that the flow builds is not
  timed.
* Icarus cannot compile some of the RTL's indexed part-selects, so the
  four-state check's RTL run uses a Yosys elaboration of the RTL, whose
  multiplexers are stricter about an unknown select than the RTL. The check
  runs on the frozen lane's netlists, not on the changed lane's.
* A dense row in one lane loses candidates at the lane's full queue beyond a
  burst of about 20, and in lane 3 at 48 columns those beyond about 17 at
  the list deadline (Mondego-EDT interface, Event order and framing).
* Release 1.1's constraints set no clock-path slew limit. Release 2.0's
  set 0.50 ns (`constraints/edt_lane_clock_2.sdc`,
  `constraints/edt_tile_clock_2.sdc`). OpenSTA does not judge a
  `-clock_path` limit in its slew checks (a 0.10 ns limit gave the same
  count as 0.50 ns), so neither the flow's repair nor the sign-off's
  electrical check holds it, and `make clock-slew` is the only check of
  it. On release 1.1's lane it reads 1.108 ns at ss on the wire from the
  `clk` pin to the tree's root, driven by the tile's `buf_4` model.
* The tile's mutant survivor (`u_lane3.u_ring_node.sample` load enable) and
  the lane's two control survivors change nothing that a port shows
  (record "Mutant survivors"). The sign-off's draws landed on none of the
  change's new lines, which were mutated by hand instead.
* The tile's repair steps and the frozen lane's repair share their reroute
  steps as copies, since the lane's scripts are frozen with the lane.
* Release 1.1's top has no spare cells, so any change in it needs new base
  layers. Release 2.0's tile carries seven kits (99 cells, 1.10% of the
  top's cells) beside the merger, the history writer and the register node
  and in each other region, each with a clock gate, a delay cell and a
  clock buffer.
* Release 1.1's lane spare kits hold no clock gate and no delay cell.
  After the lane mask, 33 spare flops and 214 spare gates are left (record
  "Lane mask as a metal-only ECO"). Release 2.0's lane kits add a clock
  gate, a delay cell and a clock buffer to each kit (280 spare cells).
* The lane mask's ECO changed li1 in 12 small via enclosures (0.062 um2 in
  all) where the router's new pin-access vias reach past a cell's li1 pin.
  li1 lies above the contact mask licon, which is unchanged, so the change
  needs the interconnect masks from li1 up and no base layer.
* Masking a lane can change the other lanes' events, although they find
  exactly the same candidates: a masked lane's candidates no longer take
  history slots or merge cycles, so a neighbour's repeat may be sent
  instead of rejected, or a candidate sent instead of dropped at the row
  deadline (Mondego-EDT interface, Lane registers; review M1).
* A release 1.0 host that wrote bit 15 of `PIXEL_THRESHOLD` now masks that
  lane, and reads the bit back.
* The testbench does not compare `CANDIDATES_DROPPED` of a masked run with
  an unmasked run of the same frame. The bench is held unchanged for
  release 2.0, so the gap stays.
* Release 2.0's flow scripts copy release 1.1's where a stage changes
  (spares, global and detailed route, routed repair), since release 1.1's
  scripts stay unchanged so that it still builds; `duplicates` lists these
  copies.
* The spare flops of both releases stay on the core clock so that they are
  timed, which costs 0.109 mW in release 1.1's lane (record "Power of
  release 1.1") and counts them in the clock spread.
* Each round of antenna repair after a detailed route reruns the router
  over the whole lane (28 nets in run 5's route stage took it from no
  violation back to 3,455), and an incremental reroute of the routed
  repair's nets starts from more violations than a whole route (25,262
  against 20,123 in run 5). The routed repair's own edits are the cause:
  its slew margin of 25% resized 448 cells, so the release 2.0 lane's
  repair now takes 15% and leaves the rest to a fix step.
* A second detailed route in the same OpenROAD session starts far worse
  than one from a freshly read database (an antenna round for 11 nets of
  the tile: 1,134 markers and unfinished after 35 minutes, against 87
  markers and 172 s for 6 nets). The release 2.0 tile runs each detailed
  route and antenna round in a session of its own; the release 2.0 lane's
  route and repair stages do not yet.
* The release 2.0 lane's tightest setup path is the pipeline clock gate's
  enable: it is launched by ungated registers at the lane's full clock
  latency and captured at the gate's clock pin, high in the tree, so the
  gate's subtree latency (2.1 to 3.0 ns) comes out of its 12 ns. A tree
  with `clkbuf_8` levels lost it (-0.219 ns routed, run 4).
* The tree builder's delay chains ahead of the register tree are
  `clkbuf_16` (25 in run 5, 0.59 mW at tt), chosen by the tool.
* The tile's sign-off of release 1.1 takes release 1.0's tile in DEF form as
  its `[frozen]` start, because the command refuses a start that is byte for
  byte the final database, which the tile of release 1.1 is.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS from it is signed off. It also needs OpenROAD, Yosys with
`read_slang`, Verilator, KLayout's Python module, GNU make, `patch` and
Python 3, and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros
in `$PDK_ROOT` (default `/opt/pdk`). The flow reads the sky130hd platform's
tracks and LEFs from `$FLOW_HOME/platforms/sky130hd` (default
`/opt/orfs/flow`) at run time.

## Test command

    make ci

It runs, four jobs at a time: the model's self-test and a regeneration of
`tests/cases` compared with the committed cases, for the frozen model and
for the patched ones of the class-three change and the lane mask; `signoff
run --only lock,design,bench,coverage,mutants` on the lane and on the tile
of release 1.1, whose design takes the lane with both changes; the lane's flow through global
placement, which fails on an unconstrained endpoint, a constraint that
matches nothing, an illegal placement or an open supply pin, then `signoff
run --early` on the placed lane and `scripts/check_floorplan.tcl` with its
own failing self-test; the tile's placement with the placed lane's abstract
and the same check on the placed tile (chains through lanes 0 to 3 and then
the top's segment, channels, macro orientations) with its self-test; a scan
shift through every chain of the placed lane and a four-state simulation of
the tile after reset, each with its self-test; the tile's synthesis with
`signoff run --early` on its netlist; and the release 2.0 lane through
global placement with `signoff run --early` on it. The release 2.0 tile
has no early run in CI, since its configuration reads the routed release
2.0 lane's abstract, which CI does not build. `.ci/run` installs `patch` if it is
missing and calls it. From a clean clone with an empty HOME it took
15 minutes 54 seconds on this machine at commit ec57270, with a lane
routing and a tile build beside it (7 minutes 22 seconds at commit
546e8e3, before the release 2.0 lane joined CI).

## Building

| Command | Result |
|---|---|
| `make lane-place`, `make lane-final` | the lane synthesized, scan-inserted, placed, then routed to GDS in `build/edt_lane/` |
| `make lane-abstract` | the lane's LEF with antenna areas and a Liberty view per corner and mode, written from the routed lane (`LANE_ABSTRACT_STAGE=5_place` for the placed one, as CI does) |
| `make lane-eco-views` | the class-three ECO on the signed-off lane, with its GDS, SPEF and abstract, in `build/edt_lane_eco/` |
| `make lane-eco-bench` | the change's bench on patched copies of the RTL, model and testbench, and on the ECO's netlists |
| `make lane-mask-views`, `make lane-mask-signoff` | the lane mask ECO on the released lane, with its GDS, SPEF and abstract, in `build/edt_lane_mask/`, and its sign-off |
| `make lane-mask-layers` | the layers that differ between the released lane's GDS and the lane mask's, which must be li1, mcon and met1 to met4 with their vias only |
| `make lane-mask-bench` | the lane mask's bench on patched copies of the RTL, model and testbench, and on its netlists |
| `make tile-mask-final`, `make tile-mask-views`, `make tile-mask-signoff` | the tile of release 1.1 in `build/edt_tile_mask/`: release 1.0's database with the lane mask's GDS merged in and timing views written with its views, and its sign-off |
| `make tile-place`, `make tile-final` | the tile placed with four copies of the changed lane, then routed to GDS in `build/edt_tile/` |
| `make tile-views`, `make tile-arrivals` | the tile's LEF, netlist, SPEF and Liberty per mode and corner; each clock region's mean arrival against the lanes' registers |
| `make signoff` | release 2.0 so far: its lane built to GDS with its views, its sign-off, and the clock checks with their self-tests; it fails at the end if any step failed |
| `make signoff-1.1` | release 1.1: the lane rebuilt to GDS, both ECOs, the tile, the sign-off command on the lane, both changed lanes and the tile of each release, the benches of both changes, and the checks below and the hand-off of release 1.1; it fails at the end if any step failed |
| `make lane2-final`, `make lane2-views`, `make lane2-signoff` | the lane of release 2.0 in `build/edt_lane_2/`, from the lane mask's reference netlist, with its GDS, SPEF and abstract, and its sign-off |
| `make tile2-grt`, `make tile2-views`, `make tile2-signoff` | the tile of release 2.0 in `build/edt_tile_2/`, with the release 2.0 lane's abstract, through its spare kits, clock trees and global route, then routed, repaired and finished to GDS with its views, and its sign-off |
| `make clock-spread`, `make clock-slew` | each clock's register arrival spread at every corner, and the slew at every clock tree pin against the constraints' clock-path limit, on a sign-off run (`CLOCK_LEVEL=lane` or `tile`) |
| `make power-breakdown` | a sign-off run's power by group, clock structure and unit (release 1.1's by default, `POWER_LANE_RUN` and `POWER_TILE_RUN` for others) |
| `make check-final` | release 1.1's final databases held to the partition utilization, channels, pins and chains, and a pattern shifted through every chain of both final netlists |
| `make check-ir-sum` | the two levels' static IR drops added rail by rail against 3% |
| `make flat-timing` | flat timing of both final netlists with their SPEFs, and the lane budgets in all four instances |
| `make handoff`, `make handoff-check` | the hand-off views of both levels of release 1.1 in `build/handoff/`, and each read back in the tool that consumes it (`RELEASE=1.0` for release 1.0's, with the checks and flat timing) |
| `make check-four-state` | no control output unknown after reset, in Icarus |

Each check of the project's own has a self-test target (`...-selftest`)
that feeds it a bad copy and must see it fail. Each stage saves its
database and is redone only when the content of its inputs changes.
`build/` may be a link to a cache folder. Since no stage is redone while
its inputs are unchanged, a `make` run again in the same folder takes the
build up where it stopped; a stage that was stopped midway runs again from
its start.

All durations here were measured on this machine (15 cores, 2.0 GHz, 48
GiB) with other runs beside them. Release 1.1's whole `make signoff-1.1`
from a clean checkout takes about 8 hours (record "Whole sign-off from a
clean checkout", Release 1.1): the lane 2 hours 48 minutes, the
class-three ECO 41 minutes, the tile to its balance stage 26 minutes, its
repair 2 hours 8 minutes and its fix stage 42 minutes, and the sign-offs,
benches, checks and hand-off about 1 hour more. In this session's rebuild
the released lane's detailed route took 3,888 s and its routed repair
3,317 s, against 3,055 s and 1,826 s for the first routing of release
2.0's lane beside it (record "Release 2.0 lane"). Release 2.0's lane
run 5 took 128 s for its tree, 563 s for global route with the branch
balance and 4,634 s for detailed routing, with release 1.1's sign-offs
beside it. No whole run of release 2.0 has been made yet.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `edt_pkg.sv` holds the sizes |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model, generated cases (`tests/cases/class_three` and `tests/cases/lane_mask` for the two changes) |
| `eco/` | the class-three change and the lane mask as patches to the frozen RTL, model and testbench, and their helper scripts |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis and the Tcl flow library by level and stage, the ECO and the hand-off |
| `scripts/` | the project's own checks, stage stamps, layout pictures |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `designs/` | design files of the lane and of the changed lanes and tiles |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table and run records |
