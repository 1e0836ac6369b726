Power of release 1.1
====================

Release 1.1's lane (``edt_lane`` after the class-three and lane mask ECOs)
draws 12.648 mW in its sign-off's power check: the testbench's sustained
workload (``test=workload``, 249.8 us at 12 ns) on the final netlist with
extracted parasitics, mode ``func``, corner tt_025C_1v80. Half of it is
the clock network. Release 2.0 must lower each level's power by 10% with no
RTL change, so this record splits the sign-off's figure by clock structure
and by unit, and sizes the layout levers against it. The tile's sign-off
run came later in the same rebuild, and its table is in The tile.

How it was run
--------------

The breakdown is ``scripts/power_breakdown.py``, run by ``make
power-breakdown`` from ``flow/power.mk``. It reads one sign-off run folder:
``report.json`` for the figures, ``power/instances.tsv`` for each
instance's internal, switching and leakage power, and ``layout/final.v``
with the kit's typical Liberty for the connectivity. It fails on a missing
file, on a line of the table or the netlist that it cannot parse, on a
netlist instance without a row, and when the rows (with what the run adds
to macros, at the tile) miss ``power_mw`` by more than 0.5%. Table and
trace are printed and written to ``build/power/NAME.txt``::

   make power-breakdown
   power-breakdown: edt_lane_mask (edt_lane), verdict PASS, power 12.648 mW
   power-breakdown: read 82021 instances from build/signoff/edt_lane_mask/power/instances.tsv
   power-breakdown: sum check PASS: instances 12.648 mW against power_mw 12.648 mW (+0.000%)
   power-breakdown: clock trace: 1244 network cells, 4577 registers, 0 macro clock pins
   power-breakdown: PASS, tables written to build/power/edt_lane_mask.txt in 4 s
   power-breakdown: FAIL sign-off report build/signoff/edt_tile_lane_mask/report.json does not exist

The lane's run folder is ``build/signoff/edt_lane_mask``, from the lane
mask's sign-off (SIGNOFF PASS, 30 passed) of the rebuild of release 1.1 in
the checkout at commit cce8d81. The tile's target stopped on the missing
run, as it must. For release 2.0 the same targets take
``POWER_LANE_RUN=build/signoff/edt_lane_2``,
``POWER_TILE_RUN=build/signoff/edt_tile_2`` and the tile's configuration in
``POWER_TILE_CONFIG``.

``make power-breakdown-selftest`` runs the script on the good run and on
five bad copies of it, and each copy failed for its own reason::

   power-breakdown-selftest: dropped_rows caught, power-breakdown: FAIL 292 netlist instances have no row in .../instances.tsv
   power-breakdown-selftest: garbled_row caught, power-breakdown: FAIL cannot parse .../instances.tsv line 1000
   power-breakdown-selftest: short_total caught, power-breakdown: FAIL the instances add up to 12.648 mW, and power_mw is 12.775 mW (-0.99%, at most 0.5%)
   power-breakdown-selftest: missing_netlist caught, power-breakdown: FAIL final netlist .../layout/final.v does not exist
   power-breakdown-selftest: garbled_netlist caught, power-breakdown: FAIL cannot parse .../layout/final.v line 27960: expected (, found '.'
   power-breakdown-selftest: PASS, the good run passed and every bad copy failed

Sign-off groups
---------------

The groups are the sign-off's own: ``clock`` holds every cell with an
output that carries a clock, ``sequential`` the registers. Leakage is
0.1 uW in all at tt.

==================  =======  ======
Group               mW       % lane
==================  =======  ======
clock               6.296    49.8
sequential          4.262    33.7
combinational       2.091    16.5
internal            7.664    60.6
switching           4.984    39.4
leakage             0.000    0.0
total (power_mw)    12.648   100.0
==================  =======  ======

By clock structure
------------------

Each clock is traced from its port through buffers, inverters and clock
gates to the register clock pins, so names are not trusted. The trace found
the same 1,213 cells that the sign-off's timer put in its clock group, and
the same 6.296 mW. A cell's level counts the cells from the port, gates
included. Leaf buffers drive register clock pins. Balancing chains are the
tree builder's ``delaybuf_`` cells and any buffer whose one load is the
next buffer. Dummy loads are the tree builder's ``clkload`` cells, whose
outputs are open. The registers' internal power is mostly their clock-pin
power.

======================================  =====  ========  =========  ========  ======
Clock structure                         Cells  Internal  Switching  Total mW  % lane
======================================  =====  ========  =========  ========  ======
``clk`` tree root                       1      0.015     0.020      0.035     0.3
``clk`` trunk and branch, levels 2-4    3      0.044     0.059      0.104     0.8
``clk`` trunk and branch, level 5       4      0.055     0.130      0.186     1.5
``clk`` trunk and branch, level 6       15     0.192     0.275      0.467     3.7
``clk`` trunk and branch, level 7       43     0.466     0.599      1.064     8.4
``clk`` trunk and branch, levels 8-10   133    0.115     0.274      0.389     3.1
``clk`` balancing chains                25     0.361     0.276      0.637     5.0
``clk`` clock gates                     135    0.312     0.004      0.317     2.5
``clk`` leaf buffers                    518    1.265     1.398      2.662     21.0
``clk`` dummy loads                     320    0.338     0.000      0.338     2.7
``clk`` antenna diodes                  30     0.000     0.000      0.000     0.0
``clk`` network, registers aside        1227   3.162     3.037      6.199     49.0
``clk`` registers behind a clock gate   4203   2.779     0.232      3.011     23.8
``clk`` registers on the ungated tree   250    0.902     0.135      1.036     8.2
``clk`` spare flops                     33     0.109     0.000      0.109     0.9
``ring_clk`` network, registers aside   17     0.045     0.052      0.097     0.8
``ring_clk`` registers                  91     0.100     0.005      0.106     0.8
======================================  =====  ========  =========  ========  ======

740 of the network's 1,078 buffers and inverters are ``clkbuf_16``: both
roots, every chain and trunk buffer but one, and 516 of the 526 leaves.
The 327 dummy loads range from ``clkinv_1`` to ``bufinv_16``. Split by
where they sit, the cells ahead of the gates, which clock every cycle, take
3.383 mW (49 trunk buffers 1.588 mW, 28 leaves 0.819 mW, the chains
0.637 mW, 32 dummy loads 0.207 mW, the root 0.035 mW and ``ring_clk``'s
tree 0.097 mW), the gates 0.317 mW, and the cells behind the gates
2.596 mW, most of it in the beat pipeline's subtree. Of the
gated registers, the beat pipeline gate's 913 take 2.417 mW and the window
gate's 360 take 0.402 mW. The 1,100 column offset and gain registers, the
line buffer's 1,200 slot registers and the FIFO's 496 entries together
take 0.180 mW, since their gates seldom open in the workload.

By unit
-------

Registers keep their RTL names, so each register and clock gate counts in
the unit that its flattened name starts with (``u_ring_node.read_sample[3]_reg``
in ``u_ring_node``). A combinational cell counts in the unit that holds the
most of the registers, clock gates and macro input pins in its fanout
cone, which is traced through combinational cells up to the first of them.
A cell whose cone reaches none (the output port buffers) takes the unit of
its drivers. The flow's own cells stay out of the units, in rows of their
own, by trace or by the names that the flow gives them: the clock network,
the trees of ``scan_en`` and ``test_mode``, buffers whose cone spreads over
three units or more with none holding half, port buffers (``input``,
``output``), hold and delay buffers (``dlygate``, ``dlymetal``, ``hold``),
repair buffers (``place``, ``wire``, ``load_slew``), unused tie and spare
cells, antenna diodes, and fill and tap cells, which have no Liberty power.

=====================================  =====  =========  ============  ========  ======
Unit                                   Cells  Registers  Registers mW  Total mW  % lane
=====================================  =====  =========  ============  ========  ======
``u_capture`` (lane_capture)           577    303        1.072         1.117     8.8
``u_correction`` (pixel_correction)    11473  504        1.403         2.554     20.2
``u_line_buffer`` (line_buffer)        2725   1587       0.635         0.663     5.2
``u_maximum`` (window_maximum)         5025   220        0.544         0.700     5.5
``u_queue`` (candidate_queue)          1088   568        0.066         0.076     0.6
``u_output`` (lane_output)             1134   39         0.031         0.056     0.4
``u_registers`` (lane_registers)       1778   1192       0.219         0.221     1.7
``u_ring_node`` (ring_node)            1634   107        0.168         0.198     1.6
``u_pipeline_gate`` (enable)           1      0          0.000         0.000     0.0
ECO registers (rewired spare flops)    49     17         0.000         0.000     0.0
Boundary registers                     7      7          0.014         0.014     0.1
Clock network                          1213   0          0.000         6.296     49.8
``scan_en`` and ``test_mode`` trees    283    0          0.000         0.000     0.0
Buffers over several units             27     0          0.000         0.003     0.0
Port buffers (``buf_4``)               224    0          0.000         0.168     1.3
Hold and delay buffers                 571    0          0.000         0.133     1.1
Repair buffers                         480    0          0.000         0.340     2.7
Tie and unused spare cells             273    33         0.109         0.109     0.9
Antenna diodes                         650    0          0.000         0.000     0.0
Fill, tap and decap                    52809  0          0.000         0.000     0.0
Total                                  82021  4577       4.262         12.648    100.0
=====================================  =====  =========  ============  ========  ======

``u_decoder`` (lane_register_decoder) has no registers, so its logic counts
where its outputs lead, mostly in ``u_registers`` and ``u_ring_node``. The
read multiplexer of the lane registers feeds the ring node's read sample,
so it counts in ``u_ring_node``. The class-three register and the lane mask
flop are rewired spare flops, so they carry no RTL name and have a row of
their own, with the ``eco_class_three`` cells. They draw nothing in the
workload, since their gates never open.

The tile
--------

The tile's run folder is ``build/signoff/edt_tile_lane_mask``, from the
lane mask tile's sign-off of the same rebuild (SIGNOFF PASS, 32 passed,
102.05 mW, setup +1.146 ns, hold +0.122 ns, all equal to release 1.1's
record). ``make power-breakdown-tile`` adds each lane's own run (12.648 mW)
and each SRAM's 5 mW from the tile's configuration before its sum check::

   power-breakdown: read 205026 instances from build/signoff/edt_tile_lane_mask/power/instances.tsv
   power-breakdown: PASS, tables written to build/power/edt_tile_lane_mask.txt in 4 s

==================================  =======  ======
Share of the tile                   mW       % tile
==================================  =======  ======
Four lanes (their own runs)         50.593   49.6
Four SRAMs (Liberty and 5 mW each)  38.484   37.7
The top's own cells                 12.973   12.7
Total (power_mw)                    102.051  100.0
==================================  =======  ======

The top's own 12.97 mW, not the 31.4 mW that a 20 mW SRAM share would
leave, split as follows:

========================================  =====  ========
The top's own cells                       Cells  mW
========================================  =====  ========
Clock network, ``clk`` and ``ring_clk``   576    7.267
  region chains and roots                 93     1.731
  leaf buffers                            219    2.624
  trunk and branch buffers                49     1.976
  SRAM and lane clock pin buffers         16     0.462
  dummy loads                             167    0.458
  clock gates                             6      0.017
Registers (clock pins mostly)             1530   2.854
Pixel bus repeaters                       420    1.604
Repair buffers                            666    0.446
Unit logic                                6752   0.427
Hold and delay buffers                    507    0.319
Port buffers and shared trees             66     0.058
========================================  =====  ========

Of the registers, the 634 on the ungated ``clk`` tree take 2.432 mW, and
213 of them switch less than 10 nW at their outputs (0.708 mW, most in
``u_tile_registers`` and ``u_history_writer``). The clock network is
56% of the top's own power, and its region chains (the hand-built
``clkbuf_16`` chains that balance the regions against the lanes' clock
pins) and dummy loads are 2.19 mW of it.

For the tile's goal of 91.84 mW, the lanes and the top's own cells must
together come to 53.36 mW, since the SRAMs' 38.48 mW do not change. At the
top the layout levers are the region chains and dummy loads (up to
2.2 mW), ``clkbuf_8`` leaves in place of ``clkbuf_16`` (about half of the
leaves' 1.5 mW of internal power) and smaller pixel bus repeaters (a share
of 1.6 mW), so the top can reach about 10 mW. The lanes must then come to
about 10.8 mW each, 15% below release 1.1, against their own goal of
11.38 mW.

Levers for release 2.0
----------------------

The lane's goal is 1.27 mW (10%), and about 2.55 mW if the lanes are to
carry the tile's goal (the plan, Release 2.0). Each estimate below takes
the classes of the tables and scales them by the change named, with the
kit's typical Liberty for cell ratios.

===  ===============================  ============  ======  ========================================
No.  Lever                            Estimate mW   % lane  How estimated
===  ===============================  ============  ======  ========================================
1    Clock tree rebuilt               2.0 to 3.0    16-24   chains and dummy loads removed, trunk
                                                            ahead of the gates to a third, leaf and
                                                            gated trunk power halved
2    Fewer hold buffers               0.11          0.9     all 571 cost 0.133 mW
3    Downsizing on slack              under 0.05    0.4     internal power of drive 2 and up halved
4    Repeaters and port drivers       about 0.05    0.4     port ``buf_4`` internal power halved
5    Spare flops off the clock        0.11          0.9     33 unused spare flops on ``clk``
5    Quiet ungated registers (RTL)    0.32          2.5     96 registers, next spin only
===  ===============================  ============  ======  ========================================

1. The clock network is half the lane. The cells ahead of the gates
   (3.38 mW) clock every cycle, and there 78 tree buffers, 25 delay
   buffers and 32 dummy loads serve only the 135 gates and the 283
   ungated registers (spares included). A tree of ``clkbuf_8`` leaves at
   24 registers each would need about 20 leaves and a few trunk buffers
   for them. Removing the chains and dummy loads (0.98 mW), taking the
   free-running trunk to a third (1.09 mW) and halving the leaves'
   internal power and the gated trunk's power (0.96 mW, since
   ``clkbuf_8`` draws half the internal energy of ``clkbuf_16`` per edge
   and has half its input capacitance) gives about 3.0 mW. The leaf nets'
   switching (1.44 mW) stays, since it charges the register clock pins.
   The lower bound allows for the gated subtrees, whose leaves cannot
   merge across their gates (100 column gates with 10 or 12 registers
   each). The hold buffers that the spread now causes sit on shift hops
   between gated and ungated branches (386 on scan paths), but they draw
   only 0.029 mW in the workload, since ``scan_en`` is low and they only
   follow their flop's output.
2. Hold buffers are 1.1% of the lane. With 0.03 ns of hold margin and a
   balanced tree most of them go (the plan's trial tree needed 79), so
   0.11 mW is the most that this lever gives.
3. Synthesis and repair already chose small cells. The 732 unit cells of
   drive 2 and up draw 0.214 mW, of which 0.036 mW is internal, and the
   480 repair buffers 0.340 mW, of which 0.313 mW is the switching of the
   long nets that they drive and stays. Setup slack at ss (+0.46 ns)
   allows downsizing, but halving the internal power of all of these
   gives under 0.05 mW.
4. The lane has no long bus of its own. Its 224 port buffers (``buf_4``,
   0.168 mW, 0.137 mW of it on inputs) could be one size smaller where the
   tile drives the pin nearby. The pixel bus is the tile's, and is not
   measured here.
5. The 33 unused spare flops sit on the ungated ``clk`` tree and draw
   0.109 mW of clock-pin power for nothing. A layout change can give them
   a gated branch or a tied clock. Of the RTL's 250 ungated ``clk``
   registers, 96 show less than 10 nW of switching power at their output
   in the workload and draw 0.318 mW, nearly all of it clock-pin power:
   the framing error, overrun, candidates found and dropped counters of
   ``u_registers`` (61 registers, 0.202 mW), the ring node's read sample
   (17 registers, 0.056 mW) and the row trackers of ``u_capture`` (13
   registers, 0.043 mW). A clock gate on their enables is an RTL
   change, so it is a candidate for the next spin and not for release
   2.0.

Levers 1 to 5 without the RTL change give about 2.3 to 3.3 mW, 18 to 26%
of the lane, which covers the 10% goal and, at its upper end, the 20%
that the tile's goal asks of the lanes.

Not checked
-----------

The estimates are arithmetic on
this run's classes, not trial layouts, and the workload's activity comes
from a simulation without cell delays, so glitch power is not counted (the
sign-off's note). The unit rule places shared logic (decoders, read
multiplexers) in one unit and does not split it.
