Release 1.3
===========

Release 1.3 mends antenna faults that the GDS shows and OpenROAD's
``check_antennas`` does not, at both levels, and adds a framing case that
kills a surviving mutant of ``lane_capture``. No RTL changed. Every run
below was made on this machine (15 cores, 48 GiB) in one build folder,
which started empty. The lanes and the first tile run were built on the
flow of commit 6e78ab8; the tile's timing step (below) was added at
commit eff46fe, and the tile that is delivered comes from that commit's
flow.

The antenna faults
------------------

Measured on release 1.2's GDS, six nets of the lane had a met3 wire whose
side area over the gate area it reaches was above the technology LEF's
limit. The lane after either change had the same six, and the tile had
more on the nets into and out of the lanes. The sign-off's antenna check,
like the flow's repair, runs ``check_antennas``, which passed them all.

``scripts/check_gds_antenna.py`` measures the GDS itself. For each metal it
joins the layers from the gates up to that metal, so that a wire counts
with every piece of the same metal that the layers below join to the gate,
and a driver or diode counts only when those layers reach it. The limits
are the technology LEF's side-area tables. On release 1.2's lane, rebuilt
byte for byte in this build (GDS ``a9ef40e3ae89dfa7``), it reads:

================================================  ======  =======  =========
Gate (net)                                        Metal   Ratio    Limit
================================================  ======  =======  =========
``ring_lane[0]_reg/D`` (``net2``)                 met3    7,140    3,130
``core_reset_n_reg/D`` (``net138``)               met3    6,821    3,296
``u_capture.beat_row_start_reg/D`` (``net101``)   met3    6,226    4,869
``u_capture.slot_number_stage[6][0]_reg/D``       met3    3,842    3,060
``_34670_/A1`` (``_08197_``)                      met3    3,597    2,948
``place760/A`` (pixel 5 ``difference[7]``)        met3    3,102    2,774
================================================  ======  =======  =========

The limits equal those of an independent measurement of the same GDS, and
its ratios were 0.7 to 2.2% higher, so the project's check fails a net
above 90% of its limit.

``check_antennas -net net2 -verbose`` on the routed lane gives the cause.
It reads the met3 into ``ring_lane[0]_reg/D`` as 1,912 against the same
3,130. The net runs about 700 um on met3 from its input buffer at the west
edge, and the router breaks the run with hops down to met2 (its route has
15 vias between met2 and met3). The checker
takes each met3 piece on its own, but when met3 is etched the met2 below
already joins every piece to the gate.

The fix
-------

Both levels now measure their GDS after the last routed repair, in
antenna rounds (``flow/common/antenna_rounds.py``). A round writes the
stage's DEF, streams it with the cells', lanes' and SRAMs' layouts, and
measures it. Each gate behind a net above 90% of its limit gets a buffer
beside it (``flow/common/antenna_fix.tcl``). The long wire then ends on the
buffer's input, which is the smallest of ``buf_2`` to ``buf_16`` that
keeps the wire under 70% of the limit. The changed nets are rerouted, and
``check_antennas`` and its diodes run as in the other stages. Up to three
rounds run. Diodes alone could not close these nets, since each adds 174
to a limit that ``net2`` exceeds by 4,010.

The lanes
---------

``make lane-final lane-abstract`` rebuilt release 1.2's lane byte for byte
(``8_final.odb`` ``6740c56a1ef4c20a``, GDS ``a9ef40e3ae89dfa7``) before the
antenna stage was added (detailed route 2,391 s, routed repair 2,074 s on
this machine). The antenna stage then took 363 s on the repaired lane. Its
first measurement found the six nets above and ``net141`` at 94% of its
limit, one round buffered the seven gates (``buf_8`` on ``net2``,
``buf_4`` on ``net141``, ``buf_6`` on the rest) and rerouted 14 nets with
no router marker, and the second measurement found no net above 90%. The
final lane's worst net reads 359 against 400 on met3 (89.8%, a gate with
no driver joined below met4), and six more lie between 70 and 88%
(the check run at 70% on the final GDS).

The class-three ECO now writes its database as ``7_class_three`` and runs
the same rounds. Its rerouted nets left ``net667`` at 398 against 400 on
met3, under the limit but above 90%, and one round buffered its two gates
(``buf_8``), after which no net was above 90%.

The lane mask ECO may add no cell, and on the new lane its reroute left
two nets over the limit of OpenROAD's own check as well:

==================================================  ======  =======  =====
Gate (net)                                          Metal   Ratio    Limit
==================================================  ======  =======  =====
``eco_class_three_ring_address_hit_gate`` (net112)  met3    1,875    400
``spare_gate_258`` (``lane_mask_buffered``)         met3    750      400
==================================================  ======  =======  =====

In both the driver joins the met3 wire only through met4. OpenROAD's
jumper repair (``repair_antennas -jumper_only`` on the global route, then
those nets routed again) mended ``net112`` and left
``lane_mask_buffered`` at 750. The lane mask's flow therefore measures its
GDS and moves the guides of each net above 90% from met3 and met4 down to
met1 and met2 before routing the net again
(``flow/common/antenna_reroute.tcl``), so that the driver joins every wire
from met1 up. In the flow's run both nets routed with no marker,
OpenROAD's check found no antenna net, and the GDS check found no net
above 90%.

The tile
--------

The tile was built on the lane after both changes, through the same
stages as release 1.2's, and its antenna rounds ran after the fix step.
The first measurement of its GDS found 33 rows over 90% of the limit, 30
of them over the limit itself: 21 on met4 and 12 on met3, 17 into lane
pins (``pix_data``, ``scan_in`` and their like, whose gates and wire
inside the lane the router never saw), 6 into output buffers and the rest
into the top's own cells. The first round gave 43 gates a buffer and
rerouted 75 nets; the second measurement found three nets left or made
by the reroute (``net672`` into ``output290`` on met5 at 11,200 against
5,582), and the second round buffered them. The stage took 1,557 s, and
the tile now holds 47 antenna buffers (2 ``buf_16``, 4 ``buf_8``, 20
``buf_6``, 21 ``buf_4``).

One row is left at 2,700 against 2,956 on met3, 91% of its limit and
under it: the links of scan chain 4 into lanes 1 to 3, whose input
buffer (``input143`` in the lane) sits at the same place in each lane.
The three nets have equal figures, so the check reports them as one row,
and it could not name them, because their met3 lies inside the lanes,
where the tile's DEF has no wire. The fix step skips a row without a
name, so ``make check-gds-antenna`` fails on the tile with this row.

The tile's timing step
----------------------

The first tile run (flow of commit 6e78ab8) ended its antenna rounds
there and was signed off as it stood. It missed setup at ss on one
endpoint::

   FAIL  slack        44 of 45 items passed, 211 s
           fail setup/func/ss_100C_1v60: -0.012513 ns (at least 0), u_pixel_input.beat_row_start_reg/Q to u_tile_registers.framing_error_count[12]_reg/D; 1 of 3768 endpoints miss, by 0.01251 ns in all
   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: -0.012513, recorded as 0.47637 (within 0.24)
   SIGNOFF FAIL edt_tile (not signed off): 29 passed; failed: slack, record; not applicable: frozen, rebuilt, faults

``make flat-timing`` failed on the same endpoint (-0.013 ns at ss). The
path was release 1.2's tightest, which had +0.476 ns. It leaves
``beat_row_start_reg`` through the hold delay cells in front of the
lanes' row start (1.22 ns in ``hold1651`` alone, then the hold cells'
drive buffers and ``load_slew492``) and crosses to the north-east
register region. The tile came out of its fix step at -0.038 ns on the
extracted wires (``reports/7_fix_before.metrics``), and the flow repaired
no setup after the fix step or the antenna rounds.

A timing step now follows the antenna rounds (commit eff46fe,
``ECO_STEP=timing`` in ``flow/edt_tile/eco.tcl``): it extracts
``7_antenna`` at the three corners, repairs setup with a margin of 0.1 ns
and hold with the flow's margin of 0.12 ns on the lane budget views,
legalizes only new and resized cells, routes the nets that changed in a
session of its own, and runs the antenna rounds on the GDS of the result
(``7_timing_antenna``), which the final stage takes. Since ``eco.tcl``
changed, the stages from the balance step ran again in this build; their
``7_fix.odb`` came out byte for byte the same, so the first antenna rounds
were not redone. The timing step read -0.013 ns at ss, upsized
``load_slew492`` from ``buf_8`` to ``buf_12`` (+0.108 ns in the step's own
timing) and added one hold buffer (``hold1736``, a ``dlygate4sd3_1``
for a scan input at 0.1196 ns against the margin). Four nets were
rerouted with no router marker (110 s); the antenna rounds found only the
row of chain 4's links above and added nothing (332 s). The step took
about 8 minutes of the tile's run. Final tile: ``8_final.odb``
``9fb81a8ea8f5f245``, GDS ``a06644efda0f77a4``.

Sign-off
--------

``make signoff`` at commit eff46fe ran each configuration whole in the
built folder, with the locked limits compared (``lock`` passed in each);
nothing was rebuilt:

======================================  =================  =======================================
Configuration                           Verdict            Figures
======================================  =================  =======================================
``signoff/edt_lane.toml``               SIGNOFF PASS, 29   setup +0.476 ns, hold +0.057 ns,
                                                           12.684 mW, 29,034 cells placed
``signoff/edt_lane_class_three.toml``   SIGNOFF PASS, 30   setup +0.449 ns, hold +0.049 ns,
                                                           139 cells changed
``signoff/edt_lane_mask.toml``          SIGNOFF PASS, 30   setup +0.458 ns, hold +0.049 ns,
                                                           0 cells changed, 12.647 mW
``signoff/edt_tile.toml``               SIGNOFF PASS, 31   setup +0.135 ns at ss, hold +0.122 ns
                                                           at ff, 101.88 mW, 11,991 cells placed
======================================  =================  =======================================

The tile's tightest setup path is still the row start's path to the
framing error counter (+0.135 ns); its tightest hold is an SRAM read data
register into the prefetch's scan input at ff (+0.122 ns). The tile's
setup slack moved by more than the record allows (0.24 ns, 2% of the
period), so a sign-off run with ``--record`` (SIGNOFF PASS, 30 passed,
record not compared) wrote the tile's figures into ``runs/signoff.csv``
before ``make signoff``, whose run compared them (``record`` 17 of 17).
The lanes' figures lie within 2% of the file, which was not written
for them again.

The project's own checks
------------------------

==================================================  =========================================
Step                                                Outcome
==================================================  =========================================
``make check-final``                                FAIL on one item: utilization (lane 51.8%,
                                                    tile 70.3%), channels (at most 27.2 um),
                                                    pins and chains pass, every lane and tile
                                                    chain shifted bit for bit (tile chains
                                                    2,392 to 2,399 flops, chain 3 2,461, chain
                                                    8 476); ``check-gds-antenna`` passed the
                                                    three lanes and failed the tile on the one
                                                    row at 91% above; the self-tests passed
``make check-ir-sum``                               PASS: vccd1 0.099% + 0.008% = 0.107%,
                                                    vssd1 0.045% + 0.010% = 0.055%; self-test
                                                    caught 3.003%
``check-four-state``, its self-test,                PASS
``check-scan-selftest``
``make flat-timing``                                PASS: setup +0.135 ns at ss, hold +0.080 ns
                                                    at ff; lane budgets met in all four
                                                    instances, worst +1.473 ns on the setup side
                                                    (``pix_data[40]`` of lanes 2 and 3 at ss) and
                                                    +0.155 ns on the hold side (``scan_in[4]`` of
                                                    lane 3 at ff); ``runs/flat_timing.txt``
``make flat-timing-selftest``                       PASS: every check passed on the good run and
                                                    failed on its bad copy
``make handoff``, ``handoff-check``                 29 views; 25 of 25 read-back checks passed
                                                    (``build/handoff/readback.txt``); self-test
                                                    PASS
``make handoff-probes``                             the figures of the integration notes below
``lane-eco-bench``, ``lane-mask-bench``             both PASS (bench 16 of 16, coverage,
                                                    mutants, gate-level 24 of 24); self-tests
                                                    caught their bad copies
``lane-eco-budget-selftest``, ``lane-mask-layers``  PASS: li1, mcon and met1 to met4 with their
and its self-test                                   vias changed (li1 in 15 via enclosures,
                                                    0.063 um2), no other layer; the added cells
                                                    were caught
``make mutant-kills`` and its self-test             PASS: the lane row load mutant is killed by
                                                    ``+test=framing``; the unchanged line was
                                                    caught
==================================================  =========================================

Hand-off probes
---------------

The tables below were read on the first tile run. On the delivered tile,
``make handoff-probes`` read every clock pin arrival and every arc within
0.002 ns of them, and the hop slacks with the arcs removed at ff within
0.001 ns (0.681, 1.393 and 1.217 ns); its other hop slacks were not
compared.

``make handoff-probes`` read the arrival at the tile's macro clock pins
from the hand-off views without derates, and timed the four-tile hops on
copies of the tile views without their clock tree path arcs
(``build/handoff_probes/probes.txt``):

==============  ===============  ===============  ===============  ===============
Corner          lanes' ``clk``   SRAMs' ``clk0``  SRAMs' ``clk1``  lanes'
                                                                   ``ring_clk``
==============  ===============  ===============  ===============  ===============
ss_100C_1v60    2.058 to 2.071   4.916 to 4.963   4.551 to 4.574   2.156 to 2.206
tt_025C_1v80    1.177 to 1.185   2.741 to 2.768   2.534 to 2.546   1.214 to 1.246
ff_n40C_1v95    0.783 to 0.789   1.835 to 1.849   1.693 to 1.704   0.801 to 0.823
==============  ===============  ===============  ===============  ===============

The tile views' arcs (ns, rise / fall) are still not ordered:

==============  ========  ===============  ===============
View corner     Clock     min arc          max arc
==============  ========  ===============  ===============
ss_100C_1v60    clk       4.481 / 4.419    2.001 / 5.715
ss_100C_1v60    ring_clk  2.696 / 1.870    2.866 / 2.887
tt_025C_1v80    clk       2.497 / 2.476    1.148 / 3.217
tt_025C_1v80    ring_clk  1.509 / 1.057    1.208 / 1.623
ff_n40C_1v95    clk       1.668 / 1.679    2.115 / 2.179
ff_n40C_1v95    ring_clk  1.014 / 0.714    0.798 / 1.099
==============  ========  ===============  ===============

Hold slack of the hops (ns, ss / tt / ff), with no clock uncertainty, as
delivered and with the arcs removed:

=============================  ======================  ======================
Hop                            Views as delivered      Arcs removed
=============================  ======================  ======================
ring                           2.230 / 0.746 / 0.465   2.060 / 1.047 / 0.681
chains 0 to 7                  1.469 / 0.687 / 1.839   3.948 / 2.036 / 1.392
chain 8                        3.804 / 1.534 / 1.001   3.634 / 1.835 / 1.217
=============================  ======================  ======================

The lane's clock tree
---------------------

``make clock-spread`` and ``make clock-slew`` with ``CLOCK_LEVEL=lane
CLOCK_LANE_RUN=build/signoff/edt_lane`` read the lane's sign-off run
(release 1.3's lane, before either change; the limits are release 2.0's,
since release 1.3 sets none)::

   lane func ss_100C_1v60 clk registers 4486 least 2.757 mean 3.146 most 3.559 spread 0.802 limit 0.400 FAIL
   lane func tt_025C_1v80 clk registers 4486 least 1.546 mean 1.771 most 1.996 spread 0.450 limit 0.400 FAIL
   lane func ff_n40C_1v95 clk registers 4486 least 1.031 mean 1.173 most 1.316 spread 0.285 limit 0.400 PASS
   lane func ss_100C_1v60 clk pins 6907 worst 1.107 at clkbuf_0_clk/A (buffer) limit 0.500 over 22 FAIL
   lane func ss_100C_1v60 ring_clk pins 125 worst 0.716 at clkbuf_0_ring_clk/A (buffer) limit 0.500 over 3 FAIL

The earliest ``clk`` register is ``u_registers.pixel_threshold[10]_reg``
and the latest ``u_queue.g_row[1].g_bank[0].stored_row[6]_reg``. The
worst clock-path slew is on the wire from the lane's ``clk`` pin to the
tree's root, driven by the tile's ``buf_4`` model. The record "Release
2.0 lane" gives 0.992 ns of spread for release 1.1's lane; that run was
not repeated here, so the difference from 0.802 ns was not traced.

Not run
-------

* ``make signoff`` ran whole once, at commit eff46fe, in this build
  folder after every stage had been built in it, and rebuilt nothing. It
  ended with ``signoff: 1 steps failed``: ``check-final``, whose GDS
  antenna check fails the tile on the row at 91% above; every other step
  passed. It was not run from a clean checkout.
* ``signoff run --release`` was started for the four configurations at
  commit eff46fe and stopped unfinished at the end of the working
  session, so it has no result for release 1.3.
* The GDS check measures no cut layer.
