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
released lane's spare cells. Release 1.2 mends the repeat match in the
top, whose history writes could take a frame's parity as written from an
end-of-row word of the frame two back, and lays the tile out anew on
release 1.1's lane. Release 1.3 mends antenna faults at both levels that
the GDS shows and OpenROAD's `check_antennas` does not. Release 2.0, a
low-power spin of both levels, was started and is not signed off
(Mondego-EDT plan, Release 2.0).

![Routed tile](doc/tile_routed.png)

The routed tile of release 1.3 (die 3,166 x 1,583 um, met1 to met5): four
copies of the lane at the west, the four history banks 2 x 2 at the east,
the merger channel between the bank rows, and the met5 supply straps
across the die. The picture is drawn from the final tile GDS by
`scripts/gds_picture.py` (record "Release 1.3"); `doc/lane_routed.png`
shows the routed lane's cells, drawn by `scripts/layout_picture.py`.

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

Release 1.3 is the release of record. It mends antenna faults that the
layouts of release 1.2 carried at both levels: measured on the GDS, with
the cells', lanes' and SRAMs' layouts, some met3 wires were above the
technology LEF's limit over the gates they reach, and the sign-off's
`check_antennas` passed them (Mondego-EDT plan, Antennas). Both levels now
measure their GDS after the last routed repair and buffer the gates behind
such wires, and the lane mask ECO, which may add no cell, routes its two
such nets again on met1 and met2. The tile is laid out anew on the
mended lane, and its flow repairs setup and hold once more after its
antenna rounds. The lane, both changed lanes and the tile are SIGNOFF
PASS. The RTL is release 1.2's. A framing
case of the bench now kills a mutant of `lane_capture` that had survived
every run (record "Mutant survivors", Lane row load inverted). The
figures below come from the runs that the record "Release 1.3" names,
made in a build folder that started empty, with the flow of commit
6e78ab8 for the lanes and of commit eff46fe for the tile (its timing
step); the sign-offs, checks and hand-off ran in `make signoff` at commit
eff46fe.

| Area | State |
|---|---|
| Specification, interface, integration notes, review table | written (`doc/`), with the keep flag's review (K1 to K4) |
| Reference model and generated cases | closed: `make ci` regenerates and compares them, for the frozen design and for both lane changes |
| Testbench, both levels; coverage and mutants | closed: all runs pass; the framing case kills the lane row load mutant, and `make mutant-kills` holds the bench to it |
| RTL, `LANE_COLUMNS` = 48 | the lane frozen at commit 985ffc7 with its two changes as patches in `eco/`; the top mended in release 1.2 |
| Lane flow to GDS, the class-three ECO and the lane mask ECO | closed: rebuilt from the committed sources with the antenna stages, `edt_lane` (29 passed), `edt_lane_class_three` (30) and `edt_lane_mask` (30) SIGNOFF PASS |
| Tile flow to GDS on the released lane; whole tile `signoff run` | closed: `edt_tile` SIGNOFF PASS (31 passed), setup +0.135 ns at ss, hold +0.122 ns at ff, 101.88 mW; 47 antenna buffers, one row of three nets left at 91% of its limit (record "Release 1.3", The tile and The tile's timing step) |
| Own checks on the final databases (`make check-final`, `make check-ir-sum`) | open on one item: utilization (lane 51.8%, tile 70.3%), channels (27.2 um), pins, chains and a pattern shifted through every chain pass, and the summed IR drop is 0.107% vccd1 and 0.055% vssd1; `make check-gds-antenna` passes the three lanes and fails the tile on one row of three nets at 91% of its limit (under the limit itself), listed in `signoff/pending` |
| Flat timing and the lane budgets in all four instances (`make flat-timing`) | closed: setup +0.135 ns at ss, hold +0.080 ns at ff, lane budgets met in all four instances; its self-test caught every bad copy (`runs/flat_timing.txt`) |
| Hand-off views (`make handoff`, `make handoff-check`, `make handoff-probes`) | closed for what they read, with two weaknesses: 29 views built from release 1.3's final databases and read back, 25 of 25 checks passed; the tile views' clock tree path arcs are not consistent, and the check's four-tile sessions set no clock uncertainty (Known weaknesses) |
| `signoff run --release` on every configuration of release 1.3 | open: not run to its end; the four runs were started at commit eff46fe and stopped unfinished at the end of the working session (release 1.2's ran at commit b755e17, record "Release 1.2") |
| Whole `make signoff` from a clean checkout | open: `make signoff` ran whole at commit eff46fe in this release's build folder (which started empty, and in which every stage had been built before), rebuilt nothing, and ended with `signoff: 1 steps failed`: `check-final`, on the tile's GDS row at 91% (record "Release 1.3", Sign-off) |

Release 1.2 is commit 38dd629 (record "Release 1.2").

Release 1.1 is commit 631adef (tag `v1.1` where tags were fetched), with
the records of its runs (record "Whole sign-off from a clean checkout",
Release 1.1, and `runs/release_1_1.rst`); release 1.0 is commit 9bd54ab
(tag `v1.0`). Their tiles need their own RTL and are built at those
commits. Release 1.1's tile was release 1.0's tile database with the lane
mask's GDS merged into its four lanes and its sign-off held that database
`[frozen]`. Release 1.2 no longer needs that copy: its configuration
`signoff/edt_tile_lane_mask.toml` and the design file
`designs/edt_tile_class_three.json` of release 1.0's tile stay in the tree,
outside the build and CI, and run at commit 40be5ff, where `make
tile-mask-signoff` and `make signoff-1.1` still build them.

Release 2.0, a low-power spin of both levels with clock trees built to a
written plan, was started and stopped before sign-off. Its flow
(`flow/edt_lane_2/`, `flow/edt_tile_2/`, `make signoff-2.0`), its records
("Release 2.0 lane", "Tile of release 2.0, first placement and global
route", "Tile of release 2.0, routing and routed repair", "Power of
release 1.1") and its plan section stay in the tree. Its lane of record is
run 3 (commit 24f18e4): 11.374 mW against release 1.1's 12.648 mW, setup
+0.653 ns, hold -0.049 ns at ff on 7 shift hops, `clk` spread 0.513 ns at
ss against its 0.40 ns target. Its tile was routed but has no final
database. Its open items stand in `signoff/pending`, among them the tile's
power goal of 91.84 mW, which is expected to be missed because the SRAMs
take 38.48 mW and the top's own cells 12.97 mW in release 1.1.

## Targets

All timing is at ss_100C_1v60 with 5% OCV and the specification's
uncertainty, hold also at ff_n40C_1v95 and at tt_025C_1v80, with extracted
parasitics. Paths through the SRAMs rest on their typical-only timing model
and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane setup and hold, both modes | met | +0.476 ns, +0.057 ns | Lane sign-off |
| Class-three lane (1.0) setup and hold, both modes | met | +0.449 ns, +0.049 ns | Class-three ECO sign-off |
| Lane mask lane (1.1) setup and hold, both modes | met | +0.458 ns, +0.049 ns | Lane mask sign-off |
| Tile setup and hold, both modes, lanes by their views | met | +0.135 ns, +0.122 ns | Tile sign-off (`edt_tile`) |
| Flat timing, both levels, both modes | met | setup +0.135 ns at ss, hold +0.080 ns at ff | `runs/flat_timing.txt` |
| Lane port budgets in all four instances | met | met in all four: worst +1.473 ns on the setup side (`pix_data[40]` of lanes 2 and 3 at ss) and +0.155 ns on the hold side (`scan_in[4]` of lane 3 at ff) | `runs/flat_timing.txt` |
| Latency without contention | at most 17 cycles | 15 cycles at worst by design, 14 for most events (14 measured in every release, every lane unmasked) | Mondego-EDT plan, Latency, and `+test=latency` |
| Sustained input | 8 pixels a cycle | 8.000 in every release, every lane unmasked | `+test=workload` |
| Partition utilization | 52% (final) | 51.6%, 51.8% after either change | Lane sign-offs |
| Antenna ratio on every final GDS | the technology LEF's limit | under it on every net, the lanes' cells and the SRAMs' layouts counted; lanes: no net over 90% of it (worst 89.8%); tile: one row of three nets at 91% (2,700 against 2,956 on met3), every other net under 90% | `make check-gds-antenna` |
| Channels between partitions | at most 30 um | 27.2 um | `make check-final` |
| Static IR drop, both levels summed | at most 3% per rail | 0.107% vccd1, 0.055% vssd1 | `make check-ir-sum` |
| Late change (1.0) | at most 2% of lane cells added, removed or moved | 0.48% (139 added: the change's 137 and 2 antenna buffers, none removed, resized or moved; 185 with the antenna diodes) | Class-three ECO on the signed-off lane |
| Lane mask (1.1) | no cell added, removed, resized or moved; base layers unchanged | 0 cells changed; 11 spare cells rewired; li1, mcon and met1 to met4 with their vias changed, no other layer (li1 in 15 small via enclosures, 0.063 um2) | Lane mask sign-off and `make lane-mask-layers` |
| Cells as placed, four lanes and the top | about 83,000 planned | 128,867 (4 x 29,219 + 11,991), 55% over | Lane and tile sign-offs |
| Lane cells | 18,000 planned, 36,000 ceiling | 26,361 synthesized, 29,034 placed with 7 antenna buffers (29,219 after the class-three change, unchanged by the mask) | Lane sign-offs |
| Top's own cells | 11,000 planned, 22,000 ceiling | 8,472 synthesized, 11,991 placed with 47 antenna buffers and the timing step's hold buffer | Tile sign-off |
| Power, sustained workload at tt | none set | tile 101.88 mW, lane 12.65 mW (after both changes) | Tile and lane sign-offs |
| Release 2.0 lane power, sustained workload at tt | at most 11.38 mW (10% below 1.1) | 11.374 mW, not signed off (10.875 mW in run 1 before the routed repair's clock fixes) | Release 2.0 lane, run 3 |
| Release 2.0 lane setup and hold | setup +0.25 ns, hold +0.03 ns | +0.653 ns, -0.049 ns (7 shift hops at ff) | Release 2.0 lane, run 3 |
| Release 2.0 lane `clk` spread | at most 0.40 ns at every corner | 0.513 ns at ss, 0.300 at tt, 0.190 at ff (release 1.1: 0.992, 0.525, 0.330) | `make clock-spread` |
| Release 2.0 tile power | at most 91.84 mW | not measured (no final tile of release 2.0); expected to be missed (record "Power of release 1.1", The tile) | Tile of release 2.0 |
| Coverage, lines and branches | 90% | tile 99.7% and 98.8%, lane 99.7% and 99.3%, changed lanes 99.7% and 99.4% | sign-off runs |
| Mutants, tile | 85% and 70% | 100% (30 of 30) and 95% (19 of 20) | Mutant survivors |
| Mutants, lane and changed lanes | 85% and 70% | 100% (30 of 30) and 90% (18 of 20); the class-three change's own lines 11 of 11 and the lane mask's 19 of 19 by hand | Mutant survivors, Class-three bench, Lane mask bench |

The lane is larger than planned. At `LANE_COLUMNS` = 48, the smallest
width that the specification accepts, it synthesizes to 26,361 cells, 46%
above the plan's estimate of 18,000, and places at 29,219 cells with the
class-three change, 62% above it. The four lanes and the top therefore place 128,867 cells, 55%
above the planned 83,000.
The function was neither cut nor padded to meet the estimate. Of the
mutants that survived the first draws, three are caught by directed tests
and three change nothing that a port shows, and a later survivor, the lane
row load inverted in `lane_capture`, is caught by a framing case (record
"Mutant survivors").

## Known weaknesses

* The tile's clock trees are split by hand into branches (regions and their
  clock gates) and balanced by chains of `clkbuf_16` sized at ss on the
  extracted wires, in steps of about 0.24 ns. At ff and tt the branches
  agree within the port-skew bound, but no chain is sized for them.
* Within the lane of release 1.3, `clk` registers spread over 0.802 ns of
  arrival at ss (0.450 ns at tt, 0.285 ns at ff; `make clock-spread` on
  the lane's sign-off run, record "Release 1.3", The lane's clock tree),
  gated against ungated branches. The skew at the lane's port registers
  stays within the sign-off's bound.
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
* The constraints of release 1.3, like those of releases 1.1 and 1.2, set
  no clock-path slew limit. Release 2.0's
  set 0.50 ns (`constraints/edt_lane_clock_2.sdc`,
  `constraints/edt_tile_clock_2.sdc`). OpenSTA does not judge a
  `-clock_path` limit in its slew checks (a 0.10 ns limit gave the same
  count as 0.50 ns), so neither the flow's repair nor the sign-off's
  electrical check holds it, and `make clock-slew` is the only check of
  it. On release 1.3's lane it reads 1.107 ns at ss on the wire from the
  `clk` pin to the tree's root, driven by the tile's `buf_4` model (record
  "Release 1.3", The lane's clock tree).
* The tile's mutant survivor (`u_lane3.u_ring_node.sample` load enable) and
  the lane's two control survivors change nothing that a port shows
  (record "Mutant survivors"). The sign-off's draws landed on none of the
  change's new lines, which were mutated by hand instead.
* The tile's repair steps and the frozen lane's repair share their reroute
  steps as copies, since the lane's scripts are frozen with the lane.
* The top of release 1.3, like those of releases 1.1 and 1.2, has no spare cells, so any
  change in it needs new base layers. Release 2.0's tile carries seven kits (99 cells, 1.10% of the
  top's cells) beside the merger, the history writer and the register node
  and in each other region, each with a clock gate, a delay cell and a
  clock buffer.
* The released lane's spare kits hold no clock gate and no delay cell.
  After the lane mask, 33 spare flops and 214 spare gates are left (record
  "Lane mask as a metal-only ECO"). Release 2.0's lane kits add a clock
  gate, a delay cell and a clock buffer to each kit (280 spare cells).
* The lane mask's ECO changes li1 in 15 small via enclosures (0.063 um2 in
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
  markers and 172 s for 6 nets). Both tile flows run each detailed route
  and antenna round in a session of its own; the frozen lane's flow and
  the release 2.0 lane's route and repair stages do not.
* The release 2.0 lane's tightest setup path is the pipeline clock gate's
  enable: it is launched by ungated registers at the lane's full clock
  latency and captured at the gate's clock pin, high in the tree, so the
  gate's subtree latency (2.1 to 3.0 ns) comes out of its 12 ns. A tree
  with `clkbuf_8` levels lost it (-0.219 ns routed, run 4).
* The tree builder's delay chains ahead of the register tree are
  `clkbuf_16` (25 in run 5, 0.59 mW at tt), chosen by the tool.
* The tile's timing step repairs setup and hold after the antenna rounds,
  and the antenna rounds run once more on its result; nothing repairs
  after those last rounds. In the delivered run they found only the row
  at 91% and changed nothing. The tile's tightest setup path runs from
  the pixel input's row start through the hold cells in front of the
  lanes to the framing error counter (+0.135 ns; +0.476 ns in release
  1.2).
* The clock tree path arcs of the tile's timing views are not consistent:
  for the rising edge the min arc lies above the max arc at ss and tt, and
  at ff the min arc lies well after the lanes' clock pins (the delivered
  views' arcs: Mondego-EDT integration notes, Clocks). OpenSTA's `write_timing_model` writes them,
  one corner a session; the cause was not traced. OpenSTA applies them to
  paths between tiles, so the hop hold slacks differ with and without
  them. The integration notes give both, and the measured arrivals to
  balance from (Mondego-EDT integration notes, Register ring and scan
  chains, and Clocks).
* The four-tile sessions of `make handoff-check` set no clock uncertainty,
  although the script lists it: it evaluates `[all_clocks]` before the
  clocks are created. On release 1.2's views their hold figures were
  0.05 ns and their setup figures 0.36 ns better than with the
  uncertainty (record "Release 1.2", Hand-off views); this was not
  measured again on release 1.3's.
* The sign-off's `antenna` check runs OpenROAD's `check_antennas`, which
  takes each piece of a layer on its own and sees a macro only through its
  LEF. It passed release 1.2's lane with six nets over the limit. The
  project's own `make check-gds-antenna` measures the GDS and stands beside
  it. That check measures the metals' side areas only: the cut layers'
  ratios are not measured on the GDS. Its ratios read 0.7 to 2.2% below
  an independent measurement of the same GDS, so it fails a net above 90%
  of its limit.
* The lanes' antenna rounds run after their last repair, so their
  buffers (7 in the lane, 2 more in the class-three lane) are timed only
  by the sign-off; the tile's 47 are timed by its timing step. The lane mask's two rerouted nets run on met1 and
  met2 only, about 700 um each.
* The antenna scripts repeat a few lines of the frozen lane's repair and
  ECO scripts (the session heading, the locking around legalization and
  the marker count), which stay as they are; `duplicates` lists them.
* The fix step relays a net over the slew limit on the net's own route.
  A net without a wire gets its relay halfway along the L between driver
  and loads, which can fall inside a lane.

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
run --only lock,design,bench,coverage,mutants` on the lane and on the tile,
whose design takes the lane with both changes; the lane's flow through global
placement, which fails on an unconstrained endpoint, a constraint that
matches nothing, an illegal placement or an open supply pin, then `signoff
run --early` on the placed lane and `scripts/check_floorplan.tcl` with its
own failing self-test; the tile's placement with the placed lane's abstract
and the same check on the placed tile (chains through lanes 0 to 3 and then
the top's segment, channels, macro orientations) with its self-test; a scan
shift through every chain of the placed lane and a four-state simulation of
the tile after reset, each with its self-test; the tile's synthesis with
`signoff run --early` on its netlist; the release 2.0 lane through
global placement with `signoff run --early` on it; the listed mutants that
the bench must kill (`make mutant-kills`, with its self-test); and the GDS
antenna check's self-test on four small layouts of kit cells. The release 2.0 tile
has no early run in CI, since its configuration reads the routed release
2.0 lane's abstract, which CI does not build. `.ci/run` installs `patch` if it is
missing and calls it. From a clean clone with an empty HOME, beside the
locked limits, it took 8 minutes 25 seconds on this machine at commit
6e78ab8, with the tile's sign-off running beside it (ci: 7 passed, 0
failed).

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
| `make tile-place`, `make tile-final` | the tile placed with four copies of the released lane, then routed to GDS in `build/edt_tile/`; `make tile-signoff` signs it off |
| `make tile-views`, `make tile-arrivals` | the tile's LEF, netlist, SPEF and Liberty per mode and corner; each clock region's mean arrival against the lanes' registers |
| `make signoff` | release 1.3: the lane rebuilt to GDS with its antenna stage, both ECOs with theirs, the tile, the sign-off command on the lane, both changed lanes and the tile, the benches of both changes, the checks below and the hand-off; it fails at the end if any step failed |
| `make signoff-2.0` | release 2.0 so far: its lane built to GDS with its views, its sign-off, and the clock checks with their self-tests |
| `make lane2-final`, `make lane2-views`, `make lane2-signoff` | the lane of release 2.0 in `build/edt_lane_2/`, from the lane mask's reference netlist, with its GDS, SPEF and abstract, and its sign-off |
| `make tile2-grt`, `make tile2-views`, `make tile2-signoff` | the tile of release 2.0 in `build/edt_tile_2/`, with the release 2.0 lane's abstract, through its spare kits, clock trees and global route, then routed, repaired and finished to GDS with its views, and its sign-off |
| `make clock-spread`, `make clock-slew` | each clock's register arrival spread at every corner, and the slew at every clock tree pin against the constraints' clock-path limit, on a sign-off run (`CLOCK_LEVEL=lane` or `tile`) |
| `make power-breakdown` | a sign-off run's power by group, clock structure and unit (the lane mask's and the tile's sign-off runs in the build by default, `POWER_LANE_RUN` and `POWER_TILE_RUN` for others) |
| `make check-final` | the final databases held to the partition utilization, channels, pins and chains, a pattern shifted through every chain of both final netlists, and `make check-gds-antenna` |
| `make check-gds-antenna` | each metal's antenna ratio measured on the final GDS of the lane, both changed lanes and the tile, with the cells', lanes' and SRAMs' layouts, against 90% of the technology LEF's limit |
| `make mutant-kills` | each mutant listed in `tests/mutant_kills.toml` run through the bench, which must pass on the original and fail on the mutant |
| `make handoff-probes` | the clock arrival at the tile's lane and SRAM clock pins, the tile views' clock tree path arcs, and the four-tile hops timed on copies of the views without those arcs |
| `make check-ir-sum` | the two levels' static IR drops added rail by rail against 3% |
| `make flat-timing` | flat timing of both final netlists with their SPEFs, and the lane budgets in all four instances |
| `make handoff`, `make handoff-check` | the hand-off views of both levels in `build/handoff/`, and each read back in the tool that consumes it (`RELEASE=2.0` for the databases of release 2.0, with the checks and flat timing) |
| `make check-four-state` | no control output unknown after reset, in Icarus |

Each check of the project's own has a self-test target (`...-selftest`)
that feeds it a bad copy and must see it fail. Each stage saves its
database and is redone only when the content of its inputs changes.
`build/` may be a link to a cache folder. Since no stage is redone while
its inputs are unchanged, a `make` run again in the same folder takes the
build up where it stopped; a stage that was stopped midway runs again from
its start.

All durations here were measured on machines of this kind (15 cores, 48
GiB) with other runs beside them. In release 1.3's build the lane took
about 85 minutes to its GDS (detailed route 2,391 s, routed repair 2,074 s,
antenna stage 363 s), the class-three ECO with its antenna stage about 25
minutes, the lane mask ECO with its reroute about 13 minutes, and the tile
about 60 minutes from synthesis to its views, 26 of them in its first
antenna stage, and its timing step with the antenna rounds after it
about 8 minutes more (record "Release 1.3"). A whole `make signoff` therefore takes about
4 hours, the sign-offs, benches, checks and hand-off included. No whole run of release 2.0 has been made.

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
