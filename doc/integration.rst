Mondego-EDT integration notes
=============================

Mondego-EDT (``edt_tile``) is a hard block that you place four times on the
readout chip, one tile for each 256-row sensor quadrant. A tile takes pixels
on its west edge, sends event records to the packetizer on its east edge, and
sits on the register ring between its north and south edges. Inside it are
four instances of the lane partition ``edt_lane``, four history SRAMs
(``sky130_sram_2kbyte_1rw1r_32x512_8``) and the top's own logic, routed up
to met5 with a power grid of their own. What the tile does at its ports and
registers is specified in Mondego-EDT interface, and how it is built in
Mondego-EDT plan.

Unless a figure names another run, it comes from the record "Release 1.3",
whose ``make handoff``, ``make handoff-check`` and ``make handoff-probes``
built, read back and probed the views that are delivered: the lane after
the lane mask ECO, and release 1.3's tile, laid out on that lane. Both
are signed off (record "Release 1.3", Sign-off). Figures that rest on the SRAM's
typical-only timing model are estimates.

Hand-off views
--------------

``make handoff`` collects the views of both levels into ``build/handoff/``
from the final databases, and ``make handoff-check`` reads each of them back
in the tool that consumes it and writes ``build/handoff/readback.txt``. The
check fails on any warning, unmatched object or missing file.

===============================================  ===================================================================
File                                             Contents
===============================================  ===================================================================
``edt_tile.gds``                                 the tile with the lanes and SRAMs merged in, for chip assembly,
                                                 DRC and LVS
``edt_tile.lef``, ``edt_lane.lef``               abstracts: pins, supply straps as pins, obstructions over the
                                                 whole outline on every routing layer the level uses
``edt_tile.v``, ``edt_lane.v``                   netlists for timing and simulation, without taps and fill
``edt_tile.pg.v``, ``edt_lane.pg.v``             netlists with supply pins and every cell, for LVS
``LEVEL_MODE_CORNER.lib``                        Liberty timing views, for ``func`` and ``shift`` at ss_100C_1v60,
                                                 tt_025C_1v80 and ff_n40C_1v95
``LEVEL_CORNER.spef``                            extracted parasitics at each corner
``LEVEL_MODE.sdc``                               the constraints each level was closed with, by mode
===============================================  ===================================================================

The SDC files stand alone and source no file. The project's constraints
measure the mean clock arrival at the registers when they are read, and
every port budget counts from it. In the hand-off copies each budget names
the register clock pin nearest that mean at all three corners as
``-reference_pin``, and the clocks are propagated, so time them with the
SPEF. Each file's header lists the pin and the mean arrival it stands for.
Read back on the final netlists, they give the sign-off's slack exactly
(lane setup +0.458 ns and hold +0.049 ns, tile setup +0.135 ns and hold
+0.122 ns).

The timing views are written without port drivers, so that the drivers you
place in front of the tile are not counted twice. The SRAM views come from
the PDK's sky130_sram_macros and are not copied. The SRAM has a typical
timing view only, which the tile's SDC uses at all corners with a derate of
10%, twice the cells' 5%. Use the same derate at chip level.

Placing the tiles
-----------------

The tile is 3,166.08 x 1,583.04 um, the frozen outline (Mondego-EDT plan,
Lane floorplan). It routes li1 to met5, and its abstract blocks every layer
over the whole outline, so chip routing, the chip grid and chip cells must
stay outside it. The tile is timed without any assumption about its
orientation, and you can place it R0, MX, MY or R180.

Pins sit on the die edge, on met3 on the west and east edges and on met2 on
the north and south edges. Positions are from the tile's lower-left corner
in R0.

=====  ===============================================================  ====================================
Edge   Pins                                                             Position (um)
=====  ===============================================================  ====================================
West   ``ring_clk``, ``ring_rst_n``                                     y = 659.94 to 661.30
West   ``pix_data[95:0]``, ``pix_frame_start``, ``pix_row_start``,      y = 776.90 to 910.18
       ``pix_valid``
West   ``rst_n``, ``test_mode``, ``scan_en``, ``clk``                   y = 922.42 to 960.50
East   ``evt_data[31:0]``, ``evt_end_of_row``, ``evt_valid``            y = 779.62 to 824.50
North  ``ring_in_valid``, ``ring_in_data[31:0]``, ``scan_in[8:0]``      x = 867.79 to 980.03
South  ``ring_out_valid``, ``ring_out_data[31:0]``, ``scan_out[8:0]``   x = 867.79 to 980.03, each under its
                                                                        north pin
=====  ===============================================================  ====================================

Each tile's south pins drive the next tile's north pins, so the four tiles
are placed to keep those hops short. The arrangement below keeps three of
the four hops straight across the chip's centre lines:

======  ========  ===========  ==================================================================
Tile    Quadrant  Orientation  Ring hop to the next tile
======  ========  ===========  ==================================================================
0       NW        R0           south pins straight down to tile 1 across the horizontal centre line
1       SW        R0           along the chip's south side to tile 2, 3,166 um plus the gap
                               between the columns
2       SE        MX           south pins (now on top) straight up to tile 3
3       NE        MX           south pins (now on top) back to the host
======  ========  ===========  ==================================================================

If the pixels of the east quadrants must enter from the chip's east side,
place tiles 2 and 3 R180 instead. Their north pins still face down, and the
hop from tile 1 grows by about 1,320 um.

Register ring and scan chains
-----------------------------

The host drives tile 0's north pins, and tile 3's south pins return to the
host. A word for tile k enters the chain with ``hops = k``. Each tile adds
six ring stages, so a word passes the chain in 24 ``ring_clk`` cycles
(960 ns at 25 MHz), plus any ring registers that the chip adds between tiles.
The host must send an unserved read again within 200 ring cycles of it
leaving the tile. The other three tiles take 18 of these, which leaves about
180 ring cycles for the chip's ring registers and the host's turnaround. The
ring words and serving rules are in Mondego-EDT interface, Register ring.

Each tile has nine chains, 0 to 7 on ``clk`` and 8 on ``ring_clk``. Tile
chain k runs from ``scan_in[k]`` through lanes 0 to 3 in order, then through
the top's own segment, to ``scan_out[k]``. A lane holds 554 or 555 flops on
each of chains 0 to 7, except 571 on chain 3, which also carries the
class-three change's 16 threshold flops and the lane mask's flop, and 91 on
chain 8. The top's segments hold 176 to 179 flops and 112 on chain 8. Tile
chains 0 to 7 therefore hold 2,392 to 2,399 flops, except chain 3 with
2,461, and chain 8 holds 476 (``make check-final``, which shifts a pattern
through every chain).

To shift, set ``test_mode`` and ``scan_en`` high, hold ``rst_n`` and
``ring_rst_n`` high, and run both clocks at 25 MHz. A reset port held low
clears the reset synchronisers' scan flops whatever is shifted through them.
In ``func`` hold ``test_mode`` and ``scan_en`` low. The SRAMs are not in the chains and are
deselected in ``test_mode``. You can join tile k's ``scan_out[c]`` to tile
k+1's ``scan_in[c]`` to keep nine chip chains. Chains 0 to 7 are then at most
9,844 flops long, and one load takes about 394 us at 25 MHz. Never join
chain 8 to a chain on ``clk``.

A hop needs no chip register. Timed by the tiles' views with the four tiles
joined as above, ideal clocks, no clock uncertainty and no wire between
them, every ring hop and every chain hop while shifting meets setup with
more than 30 ns to spare. The hold slack below is what the clock skew
between neighbouring tiles, and the chip's own hold uncertainty, may use.
It is given twice. Read as delivered, the views' clock tree path arcs
enter each hop (Clocks, below), and OpenSTA reports the first figure. With
those arcs removed from copies of the views, both tiles count from their
clock pins, which gives the second. Budget from the smaller.

================================  ============  =======================  =======================
Hop                               Clock         Worst hold slack, views  Worst hold slack, arcs
                                                as delivered (ns)        removed (ns)
================================  ============  =======================  =======================
``ring_out_*`` to ``ring_in_*``   ``ring_clk``  0.465 at ff_n40C_1v95    0.681 at ff_n40C_1v95
chains 0 to 7, while shifting     ``clk``       0.687 at tt_025C_1v80    1.392 at ff_n40C_1v95
chain 8                           ``ring_clk``  1.001 at ff_n40C_1v95    1.217 at ff_n40C_1v95
================================  ============  =======================  =======================

Clocks
------

==============  ==========================================  ================================
Clock           Period                                      Note
==============  ==========================================  ================================
``clk``         12.0 ns (83.3 MHz), 40.0 ns in ``shift``    setup uncertainty 0.36 ns, hold
                                                            50 ps
``ring_clk``    40.0 ns (25 MHz) in both modes              asynchronous to ``clk``
==============  ==========================================  ================================

``clk`` must run at least twice as fast as ``ring_clk`` (Mondego-EDT
interface, Tile ports, which also gives when a clock may run slower or
stop). The ring-domain copy of ``rst_n`` is released a fixed number of
``ring_clk`` edges after the core's synchroniser, and the core leaves reset
a fixed number of ``clk`` edges after it. With ``ring_clk`` at 25 MHz and a
``clk`` period above about 23 ns, the ring would therefore serve
core-register words while the core is still in reset. The rated clocks have
a ratio of 3.3.

The tile's port budgets count from the mean clock arrival at its own
registers, not from its clock pins. Balance the chip's tree so that each
tile's ``clk`` and ``ring_clk`` pins are clocked that much ahead of the
chip's registers at the pixel and event ports, so that those registers are
clocked with the tile's. The mean arrival below was measured on the final
tile with ``sky130_fd_sc_hd__buf_4`` driving each clock pin and without
the 5% derate, and is the one that the hand-off SDC names. The registers
are clocked within the range after each mean.

==============  ===============================  ===============================
Corner          ``clk`` mean at registers (ns)   ``ring_clk`` mean at registers
==============  ===============================  ===============================
ss_100C_1v60    5.304 (5.127 to 5.657)           2.874 (2.767 to 2.937)
tt_025C_1v80    2.958 (2.870 to 3.184)           1.620 (1.546 to 1.663)
ff_n40C_1v95    1.987 (1.930 to 2.139)           1.082 (1.039 to 1.109)
==============  ===============================  ===============================

The tile clocks the lanes' and SRAMs' clock pins ahead of its registers,
the lanes' by their own insertion delay, so that lane and top registers are
clocked together (Mondego-EDT plan, Clock trees). Flat timing of both
levels puts the lanes' registers at a mean of 5.329 to 5.343 ns at ss and
1.974 to 1.981 ns at ff. The clock pins are reached at (ns, same measure):

==============  ================  ================  ================  ===================
Corner          Lanes' ``clk``    SRAMs' ``clk0``   SRAMs' ``clk1``   Lanes' ``ring_clk``
==============  ================  ================  ================  ===================
ss_100C_1v60    2.058 to 2.071    4.916 to 4.963    4.551 to 4.574    2.156 to 2.206
tt_025C_1v80    1.177 to 1.185    2.741 to 2.768    2.534 to 2.546    1.214 to 1.246
ff_n40C_1v95    0.783 to 0.789    1.835 to 1.849    1.693 to 1.704    0.801 to 0.823
==============  ================  ================  ================  ===================

The timing views also carry the insertion delay as clock tree path arcs
(``edt_tile_func_CORNER.lib``, the same in ``edt_tile_shift_CORNER.lib``),
but these arcs are not consistent, and the chip's tree must not be balanced
from them. For the rising edge the min arc lies above the max arc at ss and
tt, for both clocks (``clk`` at ss: min 4.481 ns, max 2.001 ns, and
5.715 ns for the falling edge), and at ff the min arc of ``clk``,
1.668 ns, lies 0.9 ns after the lanes' clock pins. The min arcs follow the
lanes' earliest registers; no sink was found that the max arcs follow.
They are written by OpenSTA's ``write_timing_model``, one corner a
session, and the cause was not traced. OpenSTA applies them when it times
a path between tiles with ideal clocks, which is why the hop slacks above
differ with and without them.

Resets
------

Both resets are active low and asserted asynchronously, and each is released
inside the tile through its own synchroniser. The port may take up to 12.0 ns
to reach it. Bring a tile up as follows:

#. Start ``clk`` and ``ring_clk``. Both must run while either reset is
   asserted.
#. Assert ``rst_n`` and ``ring_rst_n`` and hold each low for at least three
   ``ring_clk`` periods and ten ``clk`` cycles (120 ns at the rated clocks).
#. Release them in either order. The tile takes beats again from the eighth
   rising ``clk`` edge after the first edge that samples ``rst_n`` high, and
   ignores pixels until a frame start. The ring passes and serves words from
   the eighth rising ``ring_clk`` edge after ``ring_rst_n`` is sampled high,
   and serves core-register words at most eight ``ring_clk`` cycles after
   the ``clk`` edge from which the tile takes beats again.
#. Program calibration and thresholds over the ring between frames.

Either reset may also be used alone, at the same minimum length. What each
one clears is in Mondego-EDT interface, Resets.

Power
-----

The supply nets are ``vccd1`` and ``vssd1``, and the SRAMs' supply pins join
them inside the tile. The tile's power pins are 57 met5 straps of each net,
1.6 um wide and running east-west from x = 10.12 to 3,135.82 um, one pair
every 27.2 um with the two nets 13.6 um apart. The chip grid must reach them
without crossing the tile's met5 obstruction, for example at their west
ends. No chip grid has yet been built against this abstract.

The specification's 3% static drop per rail is shared inside the tile, 1.0%
in each lane and 2.0% in the top, from the tile's met5 pins to every cell.
With ideal supplies at those pins the two levels together drop 0.107% on
``vccd1`` and 0.055% on ``vssd1`` (``make check-ir-sum`` on the sign-off
runs of the lane and the tile). The drop of the chip grid up to the
tile's pins adds to this. The tile draws 101.9 mW in the testbench's
sustained workload, about 57 mA from 1.80 V, an estimate because the SRAMs
are taken at 5 mW each from typical-only models.

Registers
---------

The register map of every tile, with widths and reset values, is in
Mondego-EDT interface, Lane registers (units 1 to 4) and Tile registers
(unit 0). Each lane's class-three threshold ``CLASS3_THRESHOLD`` at address
0x102 came with release 1.0's late change and resets to 0xFFFF, which keeps
class 3 off until the host programs it. Release 1.1 adds ``LANE_MASK``, bit
15 of each lane's ``PIXEL_THRESHOLD`` (0x100), which discards that lane's
candidates while it is 1 and resets to 0. A write to 0x100 sets the
threshold and the mask together, so your driver must write the threshold
with every change of the mask. A driver written for release 1.0 that wrote
bit 15 masks the lane in release 1.1. The hand-off views are of the lane of
release 1.3, which has release 1.1's function and registers.

Later changes
-------------

Each lane carries spare cells, about 1% of its cells, in kits of a scan flop
and eight gates spread over the lane and of four flops and ten gates near
its output FIFO and ring decode. Release 1.1's lane mask used 11 of them and
changed only li1 and the metal and via layers, so a chip can take it as a
metal-only change. After it, 33 spare flops and 214 spare gates are left in
each lane. The kits hold no clock gate or delay cell.

The top has no spare cells, so any change in the top (merger, repeat match,
history, tile registers or the east output) needs new base layers. A next
top spin should carry spare kits like the lane's, with clock gates and
delay cells among them, beside the merger, the history writer and the tile
register node.

Port budgets
------------

Every port of the tile and of the lane is driven as from
``sky130_fd_sc_hd__buf_4`` and loaded with 20 fF. Every budget counts from
the mean clock arrival at the block's registers. The tables give the
maximum delays for setup, and the minimum delays for hold are below each
table.

Tile ports
~~~~~~~~~~

The tile's budgets are the specification's, except for the scan inputs in
``func``. Those drive lane 0's ``scan_in`` pins with no register between,
and their hold padding takes most of the lane's budget at ss. Nothing is
shifted in ``func``, so the smaller budget binds only a chip that times its
scan nets in that mode.

=============================================================  ========  ================  ===================
Ports                                                          Clock     ``func``          ``shift``
=============================================================  ========  ================  ===================
``pix_valid``, ``pix_row_start``, ``pix_frame_start``,         clk       input 5.4 ns      input 5.4 ns
``pix_data[95:0]``
``evt_valid``, ``evt_end_of_row``, ``evt_data[31:0]``          clk       output 4.8 ns     output 4.8 ns
``ring_in_valid``, ``ring_in_data[31:0]``                      ring_clk  input 18.0 ns     input 18.0 ns
``ring_out_valid``, ``ring_out_data[31:0]``                    ring_clk  output 18.0 ns    output 18.0 ns
``scan_in[7:0]``                                               clk       input 2.0 ns      input 10.0 ns
``scan_out[7:0]``                                              clk       output 4.8 ns     output 10.0 ns
``scan_in[8]``                                                 ring_clk  input 15.0 ns     input 10.0 ns
``scan_out[8]``                                                ring_clk  output 18.0 ns    output 10.0 ns
``rst_n``, ``ring_rst_n``                                      none      12.0 ns to the    12.0 ns to the
                                                                         synchroniser      synchroniser
=============================================================  ========  ================  ===================

The minimum delay at every clocked tile port is 0 in both modes. ``scan_en``
and ``test_mode`` are held constant in each mode. The reset ports carry only
the bound to their synchroniser (or, in ``test_mode``, to the first register
behind the bypass) and no hold check.

Lane partition
~~~~~~~~~~~~~~

Every lane input except the ring inputs is registered at the lane boundary,
and every lane output comes from a flop, so the same budgets hold in all four
instances. The hand-off SDC of the lane holds them.

=============================================================  ========  ================  ===================
Ports                                                          Clock     ``func``          ``shift``
=============================================================  ========  ================  ===================
``pix_*``, ``rst_n``, ``cand_credit``                          clk       input 6.0 ns      input 20.0 ns
``cand_valid``, ``cand_marker``, ``cand_parity``,              clk       output 6.0 ns     output 20.0 ns
``cand_data[31:0]``
``ring_in_*``, ``ring_rst_n``, ``ring_core_rst_n``             ring_clk  input 20.0 ns     input 20.0 ns
``ring_out_*``                                                 ring_clk  output 20.0 ns    output 20.0 ns
``scan_in[7:0]``, ``scan_out[7:0]``                            clk       6.0 ns            20.0 ns
``scan_in[8]``, ``scan_out[8]``                                ring_clk  20.0 ns           20.0 ns
``lane_index[1:0]``                                            none      12.0 ns, tied     12.0 ns, tied
=============================================================  ========  ================  ===================

In both modes the minimum delay is 0.2 ns at every clocked lane input and
-0.2 ns at every lane output. The tile's last repair holds every lane input
to that budget (Mondego-EDT plan, Lane hold budget), and ``make
flat-timing`` checks it in all four instances (``runs/flat_timing.txt``).

Constraints by mode
~~~~~~~~~~~~~~~~~~~

Both modes set the clocks, the uncertainty, 5% OCV on cells and nets, the
drivers and loads, and the budgets above. ``func`` holds ``scan_en`` and
``test_mode`` at 0, and ``shift`` holds them at 1 and runs both clocks at
40.0 ns. Every path between ``clk`` and ``ring_clk`` is bounded by
``set_max_delay 12.0 -ignore_clock_latency`` and has no hold check, because
it enters a two-flop synchroniser or carries a word that is held until a
synchronised signal qualifies it (Mondego-EDT plan, Crossings). Each
exception has its reason beside it in the SDC. There are no other false
paths and no multicycle paths.
