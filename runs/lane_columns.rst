Lane width
==========

The plan sizes the lane at 64 columns and expects about 18,000 cells. The
first synthesis of the complete lane RTL came out far above that, so the
lane width was set to the value of ``LANE_COLUMNS`` in its accepted range
(48 to 80 in steps of 8) that comes nearest the planned size.

Both counts come from ``flow/synth.tcl`` on the lane alone: ``read_slang``,
flat ``synth -noabc`` with the Kogge-Stone carry map and no full-adder map,
``dfflibmap`` limited to flops that have a scan twin, then ABC with the
flow's delay-mapping script (``abc_area.script``) at 12,000 ps on the
ss_100C_1v60 library, ties and port buffers added. The counts depend mainly
on that ABC script: Yosys's own script gives about a third fewer cells but
misses the correction stage by 0.87 ns before any wire (see the record of
the synthesis mapping). Lines from ``synth_stat.txt``::

   64 columns   29272 2.23E+05 cells
   48 columns   26361 1.99E+05 cells
   Chip area for module '\edt_lane': 198599.222400

=============  ========  ===========  =========================================
Columns        Cells     Area (um2)   Note
=============  ========  ===========  =========================================
64 (planned)   29,272    223,109      first synthesis of the complete RTL
48             26,361    198,599      nearest to 18,000 of 48, 56, 64, 72, 80
=============  ========  ===========  =========================================

Only the per-column parts shrink (calibration flops, line buffers, the
calibration select), while the eight pixel correctors and the 3x3 window
logic stay the same, so the count falls by 10% for 25% fewer columns. 48 is
therefore nearest at any width in range, and ``LANE_COLUMNS`` is 48. The
quadrant is then 192 columns, a row 24 beats and the list deadline 22 cycles.
The top's own logic came to 8,197 cells at 48 columns.

Outline and placement at 48 columns
-----------------------------------

The scan-inserted lane is 226,920 um2. At 43% it needs 527,700 um2 of core,
which 129 rows (350.88 um) by 1,501.9 um (3,265 sites) give at 43.1%. The
floorplan reads::

   [INFO IFP-0103] Total instances area:            226920.134 um^2

After global placement, spares and detailed placement (``make lane-place``,
4 threads, 3 min 33 s with the views):

=========================  ==================  ==================
Item                       64 columns          48 columns
=========================  ==================  ==================
Die (um)                   1,645.88 x 369.92   1,512.94 x 356.32
Cells, taps aside          29,602              26,722
Utilization, placed        45.7%               45.8%
Setup WNS at ss            +3.565 ns           +3.755 ns
Setup WNS, global route    -1.212 ns           -0.015 ns
Hold WNS at ff             +0.015 ns           +0.015 ns
Global-route overflow      0                   0
=========================  ==================  ==================

The worst path with global-route wires is still the register read across
the ring node's handshake (``u_ring_node.handshake_address`` through the
lane's register select to ``u_ring_node.read_sample``), bounded at 12.0 ns;
it is now 15 ps short, before any repair after global routing.

The tile placed with the new lane abstract (``make tile-place``, 1 min 39 s)
on a die of 3,166.08 x 1,583.04 um, with 27.2 um channels between the lanes
and +3.738 ns of setup slack at ss with ideal clocks (hold +0.027 ns at ff).
These figures are estimates: the clocks are ideal and the SRAMs have only a
typical timing model.
