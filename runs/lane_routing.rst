Lane routing on met1 to met4
============================

This run routed the lane from its clock-tree database on met1 to met4, with
the clocks on met3 and met4 and the supply straps on met4. Global routing is
followed by repair with global-route wires at ss_100C_1v60 and ff_n40C_1v95
(setup margin 0.05 ns, hold margin 0.10 ns), antenna repair
(``repair_antennas -iterations 5 -ratio_margin 30``) and detailed routing.

Layer adjustments
-----------------

The first global route took the tile's adjustments (0.6, 0.45, 0.2 and 0.15
on met1 to met4), which are meant to leave the detailed router room for pin
access. On the lane they pushed the wires from met1 onto met3, which has
too few horizontal tracks for them, and the route overflowed::

   met1             51922         40230           77.48%             2 /  0 / 188
   met2             75800         56173           74.11%             1 /  1 / 39
   met3             83489         58980           70.64%             4 /  1 / 833
   met4             54300         22649           41.71%             1 /  3 / 106
   [ERROR GRT-0116] Global routing finished with congestion.

With 0.35 on met1 and met2, and 0.2 and 0.15 above, met1 keeps about 1.5
times its demand and the route closed in four extra iterations::

   met1             90979         58909           64.75%             0 /  0 /  0
   met3             83489         43453           52.05%             0 /  0 /  0
   Total           316268        160927           50.88%             0 /  0 /  0

Repair at global route
----------------------

With global-route wires the lane missed setup by 2.16 ns at ss before
repair, on the register read (``u_ring_node.handshake_address`` through the
read select to ``u_ring_node.read_sample``) and on the correction stage.
Repair resized 146 cells and added 54 buffers, and hold repair 13 buffers.
Antenna repair added 520 diodes and 83 jumpers and left no violation at
global route.

Detailed routing
----------------

The detailed router started from 22,035 markers, mostly met1 shorts, and
reached none in the twelfth pass (22,035, 14,482, 13,534, 3,141, 438, 129,
95, 47, 47, 4, 4, 0). ``check_antennas`` then found 22 nets, which a second
repair fixed with 61 diodes and one jumper. The second detailed route
reached no marker again, but one net (``net1404``, met3 at ``_36226_/A1``,
ratio 578.5 against 400) was left. The stage took 1,860 s, nearly all of it
in the two detailed routes.

==============================  ==============  ==============  ==============
Figure                          Tree (est.)     Global route    Detailed route
==============================  ==============  ==============  ==============
Setup WNS at ss                 +1.899 ns       +0.237 ns       +0.431 ns
Setup TNS at ss                 0.000 ns        0.000 ns        0.000 ns
Hold WNS at ss                  +0.322 ns       +0.131 ns       +0.094 ns
Hold WNS at ff                  +0.115 ns       +0.090 ns       -0.040 ns
Global route overflow                           0
Router markers                                                  0
Antenna nets                                    0               1
Cells, taps aside               28,318          28,905          28,966
Utilization with taps           50.9%           51.4%           51.4%
==============================  ==============  ==============  ==============

The detailed-route column is timed with global-route wires, so it is only an
estimate. The whole sign-off run on this database, with its own
extraction, read a setup slack of -0.257 ns at ss (the pipeline clock gate's
enable, from ``u_capture.beat_valid_reg``), a hold slack of +0.074 ns, 410
pins over the slew limit at ss and 11 register clock pins over 150 ps at tt.
The next run, ``lane_routed_repair``, mends those on the extracted wires.
