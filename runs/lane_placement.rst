Lane placement at 12.0 ns
=========================

This run took the lane through synthesis, floorplan with scan flops, power
grid, global placement, spares and detailed placement in the 134-row outline,
with the locked uncertainty, 5% OCV derates and both test controls held low.
Clocks are ideal, since no tree is built yet. Timing is reported twice at
ss_100C_1v60: with wires estimated from the placement, which is the placed
figure, and from a global route of the placed lane, which is kept apart from
the database::

   place: setup_wns_ss_100C_1v60 3.565
   place: hold_wns_ff_n40C_1v95 0.015
   detail_place: global route overflow 0
   place_grt: setup_wns_ss_100C_1v60 -1.212
   place_grt: setup_tns_ss_100C_1v60 -3.650

==============================  ==============  ==============
Figure                          Placement RC    Global-route RC
==============================  ==============  ==============
Setup WNS at ss                 +3.565 ns       -1.212 ns
Setup TNS at ss                 0.000 ns        -3.650 ns
Hold WNS at ss                  +0.483 ns       +0.497 ns
Hold WNS at ff                  +0.015 ns       +0.023 ns
Cells, taps aside               29,602          29,602
Cell area                       262,218 um2     262,218 um2
Utilization with taps           45.7%           45.7%
Global route overflow                           0
==============================  ==============  ==============

Worst paths
-----------

With placement wires the worst ``clk`` path runs from the lane input
register (``u_capture.beat_valid_reg``) through the beat-slot decode, the
selection of the beat's offsets and the subtract into
``u_correction.g_pixel[k].difference`` (stage 3, offset subtract and
coefficient select), at +3.56 ns. The worst bounded crossing is the register
read: the ring node's held address (``u_ring_node.handshake_address``)
through the lane registers' read select to ``u_ring_node.read_sample``, at
+4.15 ns against its 12.0 ns bound.

With global-route wires the same register read is the worst path, at
-1.212 ns. Most of it is one ``nor4_2`` of the read select driving 83 fF with
a 3.0 ns slew (2.67 ns), and the select's decode fans out over 16 and 17
loads twice. The next paths, at -0.09 to -0.07 ns, run from the frame
tracker's row register (``u_capture.u_frame_tracker.row``) to the marker
stage and to the pipeline clock gate's enable, and from
``u_capture.beat_valid_reg`` to the correction stage's difference registers.

Two changes would take the register read off the crossing and make it
independent of the wires across the lane: register the read select's output
in the core domain and load ``read_sample`` from that register a cycle later,
or split the select by column half with a register in each half. The
handshake leaves at least two ``clk`` periods for the read, so either fits
without a protocol change. The timing repair after the clock tree is
expected to recover the 0.1 ns paths by sizing.

Spare cells
-----------

The spares are 310 cells in 30 kits for 29,262 cells: 16 flops and 40 gates
within 50 um of the lane output register (at 1,612, 185 um) and of the
register decode (at 601, 160 um), and 22 kits spread over the core.

Sign-off checks on the placed lane
----------------------------------

``signoff run --only crossings`` on ``5_place.odb`` first could not read the
netlist that it writes from the database::

   ERROR: Cannot add cell `\scan_en_buffered225_tree_0_0' because a signal with the same name was already created

The test controls' tree builder gave each buffer the name of its output net.
Buffers and nets now have names of their own. The next run listed 2,830
crossings without an entry::

   fail unlisted/func: 2830 crossings with no [[crossing]] entry: u_ring_node.handshake_address[8]_reg (ring_clk) to u_ring_node.read_sample[9]_reg (clk), ...

The held address and data registers drive nets that carry the ring node's
port names (``core_address``, ``core_write_data``), so the qualified entry,
which named them by net, took only ``handshake_read``. It now names the
registers, and the check passes (8 of 8 items), with ``structure`` (6 of 6)
and ``size`` (29,272 synthesised cells) on the same database.

Not checked: the clock tree, its skew and latency, hold with real clocks,
extracted parasitics, routing and IR drop. The global-route figures are an
estimate, and repair has not run on them.
