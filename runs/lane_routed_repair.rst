Lane repair on extracted wires
==============================

The first whole sign-off run on the routed lane found four faults that the
flow had not seen with global-route wires::

   fail slew/func/ss_100C_1v60: 410 pins over; worst _42630_/Y 2.763 ns (at most 1.491), u_registers.g_column[31].u_offset_gate.u_gate/GATE 2.763 ns (at most 1.5)
   fail capacitance/func/ss_100C_1v60: 48 pins over; worst place559/X 384.2 fF (at most 353.4), _42630_/Y 51.37 fF (at most 26.56)
   fail setup/func/ss_100C_1v60: -0.25713 ns (at least 0), u_capture.beat_valid_reg/Q to u_pipeline_gate.u_gate/GATE; 1 of 9188 endpoints miss, by 0.2571 ns in all
   fail slew/func/tt_025C_1v80: 247.61 ps (at most 150), core_reset_n_reg/CLK; 11 of 4577 pins over
   fail nets: 1 nets break an antenna rule: net1404 on met3 at _36226_/A1 (ratio 578.51, at most 400.00)

Most slew misses were 0.1 to 0.3 ns over the limit at ss, on nets that
repair had left just under it with global-route wires. The extracted wires
are heavier, and repair had no margin. The worst were the write-enable
decodes into the register clock gates, whose routed wires are long. The
clock slew misses are 11 flops that the tree builder hung on nets that also
feed leaf buffers, so they see the trunk's slow edge.

A repair stage (``lane-eco``) now follows routing. It extracts the routed
lane at ss with the max rules and at ff with the min rules, each in a
session of its own, reads both SPEF files, and then:

* puts each flop that hangs on a trunk net behind a ``clkbuf_4`` of its own,
  placed beside it,
* repairs slew and capacitance with 15% margin, setup with 0.10 ns and hold
  with 0.10 ns, the test controls freed as after the tree,
* legalises only the new and resized cells, removes the wires of every net
  whose pins changed or moved, and routes them again incrementally, with up
  to two rounds of antenna repair.

The first version of the clock step used one buffer for all flops on a
trunk net. ``get_pins`` took the bracketed register names as patterns, so
only the net without brackets was buffered, and its four flops (one near the
south edge, three spare flops far apart) shared one buffer. Its slew rose to
395 ps, and ``core_reset_n_reg`` arrived 0.426 ns after the mean, over the
0.3 ns bar for port registers. The step now makes the buffers in the
database, one for each flop.

==============================  ==============  ==============  ==============
Sign-off figure                 Routed          First repair    Second repair
==============================  ==============  ==============  ==============
Setup slack at ss (func)        -0.257 ns       +0.491 ns       +0.477 ns
Setup slack at ss (shift)       +0.774 ns       +1.231 ns       +1.175 ns
Hold slack at ff                +0.074 ns       +0.098 ns       +0.056 ns
Hold slack at ss                +0.092 ns       +0.038 ns       +0.071 ns
Slew misses at ss               410 pins        0               0
Capacitance misses at ss        48 pins         0               0
Clock slew at tt                247.6 ps        395.2 ps        113.5 ps
Port register skew (clk)        0.263 ns        0.426 ns        0.137 ns
Clock skew (clk)                0.948 ns        0.967 ns        0.802 ns
Antenna nets                    1               0               0
Router markers                  0               0               0
drc and lvs                     clean           clean           clean
Cells, taps aside               28,966          29,038          29,027
Utilization                     51.4%           51.6%           51.6%
==============================  ==============  ==============  ==============

The first round took 1,317 s and the second 1,531 s. Nearly all of it is the
incremental detailed route of about 750 nets and its antenna rounds (16
nets and then 2 in the first round, 8 in the second). The second round
buffered the 11 flops one by one, resized 232 cells and added 29 buffers,
28 of them for hold.

Sign-off on the second round
----------------------------

The whole sign-off run on ``8_final.odb`` and ``8_final.gds`` passed every
check on its figures: setup +0.477 ns (ss, func), hold +0.056 ns (ff), no
slew, capacitance or antenna miss, clock slew 113.5 ps at tt, port register
skew 0.137 ns, router and drc markers 0, lvs clean, IR drop 0.01%. The
checks equiv, rtl, routing, antenna, power, ir, drc, lvs, parasitics, slack,
clocks and electrical still fail, each with only this item::

   fail pending/*: nothing fails under the pending row edt_lane:drc: remove the row

Their rows on the pending list describe the lane as unrouted and are now
stale. The check record stays open, because runs/signoff.csv has no row for
the lane until a run with ``--record`` is committed. Density was not
checked, and the mean clock arrival at ss (4.26 ns on ``clk``) is not yet
carried into the tile's view of the lane.
