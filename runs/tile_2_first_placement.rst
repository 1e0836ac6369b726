Tile of release 2.0, first placement and global route
=====================================================

The tile of release 2.0 was built from release 1.1's top netlist through
floorplan, power grid, placement, spare kits, clock trees and global route
(``make tile2-grt``), with the abstract of the release 2.0 lane written from
its routed database. Placement is timed with ideal clocks, the clock tree
stage with propagated clocks on placement estimates, and the global route
stage on the router's wires. Setup is read at ss_100C_1v60 and hold at
ff_n40C_1v95 unless a corner is named. The SRAMs have a typical-only model,
so every figure is an estimate. No stage used more than six threads.

Before the lane's abstract was written, the flow was run once end to end in
a scratch folder with an abstract written from the lane's placed database,
to find faults in the scripts. Its figures are not kept.

Synthesis and floorplan
-----------------------

The top's synthesis gave 8,320 instances, which is 8,312 cells without the
four lanes and four SRAMs, the same count as release 1.1's sign-off
(``synth_cells``). The released floorplan script put the lanes and banks
where the plan's Tile floorplan table has them::

   floorplan: die 3166.08 x 1583.04 um
   floorplan: u_lane0  at   126.50  1188.64 R0
   floorplan: u_bank0.u_sram at  1709.36  1102.26 MX
   floorplan: merger channel y 483.80 to 1102.26 (618.46 um), write strips 53.36 and 56.38 um, lanes to banks 69.92 um

Spare kits
----------

The spares stage adds seven kits after global placement, each on its own
``conb_1`` tie cell. A near kit holds four ``sdfxtp_1``, ten gates, an
``sdlclkp_2``, a ``dlygate4sd3_1`` and a ``clkbuf_4``. A spread kit holds one
flop, eight gates and the same three clock cells. Near kits stand at the
register nearest the centre of the registers that match their anchor, and
one spread kit stands in each other clock region that holds the top's cells.

==============  ==========  ================  ========================================================  =====
Kit             Region      Place (um)        Found at                                                  Cells
==============  ==========  ================  ========================================================  =====
merger          east        1,798.7, 815.5    ``u_merger.open_keep[0]_reg``, of 77 registers            17
history writer  east        2,238.4, 830.6    ``u_history_writer.frame_last_row[13]_reg``, of 146       17
register node   north       1,404.1, 1,552.8  ``u_tile_registers.u_ring_node.acknowledge_reg``, of 157  17
spread          west        98.2, 843.3       centre of 357 cells                                       12
spread          east_north  1,771.0, 1,537.2  centre of 320 cells                                       12
spread          east_south  2,022.5, 36.4     centre of 47 cells                                        12
spread          south       941.9, 13.9       centre of 152 cells                                       12
==============  ==========  ================  ========================================================  =====

::

   spares: 99 spare cells (16 flops, 83 gates) in 7 kits for 8970 cells of the top, 1.10%
   detail_place: 7 kits, 99 spare cells, the farthest 32.5 um from its tie cell

Placement
---------

Global placement ended at an overflow of 0.0993, and detailed placement
left no slew, capacitance or fanout violation::

   detail_place: ss_100C_1v60 setup WNS 3.740 ns TNS 0.000 ns hold WNS 0.186 ns, ff_n40C_1v95 hold WNS -1.203 ns

The worst setup paths are the half-cycle SRAM reads into
``u_bank3.read_data`` (+3.740 ns), as in release 1.1's first placement
(+3.878 ns). The hold figure at ff comes from ideal clocks and is not a
fault. The worst path starts at ``u_lane2/cand_data[29]``, which the lane's
view launches 1.263 ns before the ideal edge, and after the tree the worst
hold at ff is +0.099 ns.

Clock trees and global route
----------------------------

The clock tree stage keeps release 1.1's regions, hubs, relays and long leaf
net groups, and reads the release 2.0 clock constraints as a second SDC.
The tree builder is given ``clkbuf_8`` as its leaf buffer, with clusters of
24 registers within 100 um. The tool's slew check leaves the SDC's
``-clock_path`` limit out: on the trial database it counted the same 8 slew
violations with a clock-path limit of 0.10 ns as with 0.50 ns, each against
the design's 0.75 ns. Both stages therefore read every clock network pin's
slew against the limit themselves.

Run 1 balanced the regions once, by 0.24 ns a chain stage. Placed chain
stages give about 0.20 ns, so every region stayed early, and at global
route the regions drifted apart::

   arrival cts_repaired clk ss_100C_1v60: lanes 5.024 (+0.000) east 4.603 (-0.421) ... west 4.366 (-0.658) north 4.389 (-0.635) south 4.306 (-0.718)
   arrival grt_repaired clk ss_100C_1v60: lanes 5.552 (+0.000) east 5.649 (+0.098) ... west 4.908 (-0.644) north 5.172 (-0.380) south 4.964 (-0.588)
   route: repaired: 2576 clock network pins, 31 over the 0.50 ns clock-path limit

The 31 pins were on three nets of the channel's tree, the worst at 0.576 ns.
The tree builder hangs the registers in the gaps beside the banks on inner
nets, and after their groups are given buffers such a net drives 13 to 16
buffers over up to 1,520 um (``clknet_2_2_0_clk_east_regs``, driven by a
``clkbuf_16``).

Two changes followed. The tree stage now measures the regions again and adds
stages until no stage is added (three passes at most). The global route
stage splits each tree net with a pin over the limit and balances the
regions once more on the router's wires, routing again after each step.
Run 2 drove the far half of each split net through a new buffer, which put
those leaves up to 0.46 ns after the channel's mean, and a third net came
over the limit after the balance (0.510 ns). In run 3 the far half
moves to a copy of the driver fed from the driver's input, so those leaves
keep their depth, and splitting is repeated with each balance pass::

   split: clknet_2_2_0_clk_east_regs, 6 of its 13 loads on a copy of clkbuf_2_2_0_clk_east_regs at (2201.4, 700.3)
   split: clknet_1_1_0_clk_east, 2 of its 4 loads on a copy of clkbuf_1_1_0_clk_east at (3107.5, 792.5)
   route: repaired: 0 clock network pins over the 0.50 ns clock-path limit

Two script faults stopped runs on the way and were fixed. The global route
stage did not set the region buffer master that the balance step needs, and
the repair after in-session balancing stopped because estimating from the
global route does not clear the nets that the edits left pending::

   [ERROR EST-0104] inconsistent parasitics state
   Error: global_route.tcl, 72 EST-0104

Each global route now estimates from the placement first and then from the
router's wires. A fourth run with the tree builder's ``-balance_levels``
gave the same tree, timing and spread as run 3, and was not kept. Run 3 is
the database of record.

=======================================  =========  ==========  ==========  ==========
Figure                                   Placement  Run 1, grt  Run 2, grt  Run 3, grt
=======================================  =========  ==========  ==========  ==========
Setup WNS at ss (ns)                     +3.740     +0.942      +0.948      +1.673
Setup TNS at ss (ns)                     0          0           0           0
Hold WNS at ss (ns)                      +0.186     +0.207      +0.292      +0.336
Hold WNS at ff (ns)                      -1.203     +0.080      +0.068      +0.081
Global route overflow                               0           0           0
Antenna nets after repair                           0           0           0
``clkbuf_16`` in the trees                          280         325         322
``clkbuf_8`` in the trees                           74          74          74
Hold buffers                                        208         190         245
Clock pins over 0.50 ns at ss                       31          5           0
Top ``clk`` register spread at ss (ns)              0.923       0.737       0.781
Top ``clk`` register spread at ff (ns)              0.331       0.289       0.295
Lanes against the top's mean at ss (ns)             +0.14       +0.10       -0.12
Lanes against the top's mean at ff (ns)             +0.04       +0.02       -0.07
``ring_clk`` register spread at ss (ns)             0.369       0.163       0.159
Top cell area without taps (um2)         82,562     105,359     106,096     106,644
Utilization (cells, taps and macros)     69.7%      70.2%       70.2%       70.2%
=======================================  =========  ==========  ==========  ==========

The worst setup path at global route runs from ``u_pixel_input.beat_valid_reg``
in the west strip to ``u_tile_registers.framing_error_count[9]_reg``
(+1.673 ns). The worst hold paths at ff end at ``u_history_prefetch``
entry registers (+0.08 ns). The lanes' registers are placed by the view's
insertion, the middle of its earliest and latest clock tree paths (3.327 ns
at ss), not yet by the lane's mean insertion. The SRAMs' ``clk1`` pins of
the east banks arrive 0.83 ns before the top's mean at ss.

In run 3 the top's ``clk`` spread of 0.781 ns at ss is over the plan's
0.50 ns, although the regions' means lie within 0.20 ns of the lanes. The
spread is inside the channel and the north write strip. Their earliest
registers (``u_bank3.read_data[18]_reg``, 5.761 ns) and latest
(``u_history_writer.write_column[8]_reg``, 6.609 ns) both sit behind the
groups made for registers that the tree builder had hung on long nets. Each
group is one ``clkbuf_8`` below the net it hung from, so a group is early
below an inner net and late below a leaf net.

Clock buffers and power
-----------------------

The tree of run 3 holds the buffers below. The power is ``report_power`` at
tt with the report's default activity, on which every clock net toggles each
cycle, so it overstates the gated branches and does not compare with the
sign-off's power on the workload (13.0 mW for release 1.1's own logic).

===========================================  ==================================  ========
Kind                                         Cells                               mW at tt
===========================================  ==================================  ========
Roots, hubs, lane pin buffers, region roots  30 ``clkbuf_16``                    0.83
Balance chains                               124 ``clkbuf_16``                   2.04
Tree builder                                 161 ``clkbuf_16``, 43 ``clkbuf_8``  2.29
Long net groups, relays, split copies        31 ``clkbuf_8``, 7 ``clkbuf_16``    0.49
Tree builder's dummy loads                   147 inverters and buffers           0.66
Hold buffers                                 245 ``dlygate4sd3_1``               0.03
===========================================  ==================================  ========

``make tile2-power`` gives 25.17 mW at placement (ideal clocks) and 33.71 mW
at global route, of which the SRAMs' typical Liberty power is 18.48 mW and
the lanes' views carry none. The top's own cells take 15.23 mW of it, and
the clock group 8.74 mW.

Stage times
-----------

Synthesis took 12 s, floorplan 3 s, grid 9 s, global placement 141 s,
spares 4 s and detailed placement 19 s. The clock trees took 83 to 102 s,
and the global route with its split and balance passes and repair 305 to
368 s, over the two runs of the final scripts on the shared machine.

Not checked
-----------

Detailed routing, extraction, the repair on extracted wires, the lane
budget view (which is to take the lane's mean insertion), ``make
clock-spread`` and ``make clock-slew`` on the tile, the frozen check against
release 1.1's floorplan stage, which is not built here, and the whole
sign-off. ``signoff run signoff/edt_tile_2.toml --early`` passed on the
placed database (``SIGNOFF PARTIAL``, 7,692 timed endpoints and 30
exceptions, as in release 1.1). No run was made with the tree builder's
dummy loads turned off.
