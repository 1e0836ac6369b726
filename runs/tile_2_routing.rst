Tile of release 2.0, routing and routed repair
==============================================

These runs took the tile of release 2.0 from global route to its final
database: detailed route, extraction, the routed repair (balance, repair
and a last fix, with the lane budget views), fill, GDS, SPEF and the
hand-off views (``make tile2-views``). The lanes are the release 2.0 lane's
run 3, read through its routed abstract. The development runs used a
private copy of those views, equal in content to the lane's own, and the
run of record was rebuilt from the floorplan on the lane's own views with
the default variables. Setup is read at ss_100C_1v60 and hold at
ff_n40C_1v95 unless a corner is named. The SRAMs have a typical-only model
and the lanes are abstracts, so every figure is an estimate. No stage used
more than six threads.

The lane views of run 3 carry more insertion than those of the first
placement record (``clk`` 3.748 to 4.260 ns at ss, middle 4.004 ns,
against 3.015 to 3.639 ns), so every region chain is about three
``clkbuf_16`` longer than there.

Top clock spread
----------------

At global route the top's own ``clk`` registers spread over 0.781 ns at ss
in the first placement record. Two causes were found, one at the tree stage
and one on the router's wires.

The tree builder hangs registers that it cannot cluster straight on its
nets, and the tree stage then gave every long net's registers a group
``clkbuf_8``. Below an inner net (one that also drives tree buffers) such a
group drives one or two registers and came 0.2 to 0.4 ns early. Below a
leaf net it adds a stage and came 0.3 to 0.45 ns late. The tree stage now
puts each register found on an inner net onto the nearest leaf net of its
own tree within 150 um, and hangs the groups of a leaf net on its driver's
input, in place of the driver, so that their registers keep the leaves'
depth. The tree builder's dummy loads (``clkload*``) no longer make a net
count as inner::

   group: 6 sinks joined leaf nets, 26 group buffers, 5 leaf drivers replaced

On the router's wires the channel's tree came apart by 0.3 ns, since its
inner nets to the bank gaps are longer than the rest, and the tree builder
had balanced it on placement estimates. The global route stage therefore
delays early subtrees: for each tree net, the registers below each child
buffer are averaged at ss, through the clock gates, and a ``clkbuf_4`` goes
in front of each child more than 0.10 ns before its latest sibling, while
the clock's registers spread more than 0.35 ns. Each pass routes again and
balances the regions after it::

   subtree: clk clkbuf_1_0_0_clk_east_north at 6.352 ns, 0.320 before its latest sibling, delayed
   spread grt_pass_1 clk ss_100C_1v60: top 1434 registers 6.453 to 6.821 ns, spread 0.369, mean 6.624
   spread grt_pass_3 clk ss_100C_1v60: top 1434 registers 6.846 to 7.169 ns, spread 0.323, mean 6.986

Two faults of the routed balance step were found on the way. The split of
over-limit tree nets ran before the balance, so the balance read the new
nets without parasitics and gave ``ring_clk`` two stages too many. And a
region root's input net keeps the antenna diodes that sit at the root, so
after a chain stage went in at the hub the old net kept its whole wire: one
stage for a 0.26 ns gap delayed the north write strip by 0.64 ns at ss
(``clk_east_north_delay_16`` drove 0.26 pF to ``ANTENNA_873``). The balance
now comes first, and the diodes move to the chain's new last net with the
root.

=============================================  ============  ============  ============  ============
Figure (run of record)                         First route   Global route  Detailed      After the
                                                                            route         balance
=============================================  ============  ============  ============  ============
Top ``clk`` spread at ss (ns)                  0.888         0.337         0.421         0.424
Top ``clk`` spread at tt (ns)                                              0.232         0.234
Top ``clk`` spread at ff (ns)                  0.315         0.126         0.143         0.144
Lanes against the top's mean at ss (ns)        -0.32         +0.04/+0.06   +0.17/+0.22   -0.03/+0.03
``ring_clk`` spread at ss (ns)                 0.143         0.238
Clock pins over the 0.50 ns clock-path limit                 0             0             0
Setup WNS at ss (ns)                                         +1.309        +1.032
Hold WNS at ff (ns)                                          -0.038        +0.060
=============================================  ============  ============  ============  ============

The figures at global route are on the router's estimates, and those after
the detailed route on the extracted wires. Hold at global route is read on
the lane budget views, and after the detailed route on the lanes' own
views, at tt +0.137 ns. The lanes' columns give the least and most of the
four lanes. The SRAM clock pins are reported
only: they come 0.99 to 1.42 ns before the top's mean at ss at global
route, since the region chains grew with the lanes'
insertion while the banks' pins sit high in the channel's tree.

Routing and the routed repair
-----------------------------

Release 1.1's tile took 972 s to route and 8,756 s for its routed repair.
Its log shows where the time went: the repair's incremental route of 624
nets began with 3,181 markers and took 3,504 s, and its two antenna rounds
took 2,856 s and 2,085 s, each a further detailed route in the same
session. The last fix took 2,833 s, 2,536 s of it in its antenna round.

Three causes were found in the development runs:

* A detailed route run a second time in one session begins far worse than
  from a newly read database. The repair's antenna round for 11 nets began
  with 1,134 markers and had not finished after 35 minutes, while the same
  kind of round read fresh from the routed database began with 87 markers
  for 6 nets and ended in 172 s on two threads. Every detailed route now
  runs in a session of its own (``detail_route.tcl``), and each antenna
  round too (``antenna.tcl``, two rounds at most).
* The routed repair inserts the hold buffers for the lanes' input budget,
  about 560 endpoints, most of them in the west strip beside the lanes'
  pixel pins. The reroute after them stayed above 550 markers for five
  iterations that ran on one thread, both incrementally (release 1.1) and
  with every wire removed (3,489 s). The global route stage now repairs
  hold on the lane budget views, so these buffers go in before the first
  detailed route, and the routed repair reads the budget views as before.
* Rerouting every net from its guide moves the clock tree's wires, and
  keeping the clock wires stopped the router (``DRT-1231``, a pin without
  access point). A step that changes at most 100 nets now routes only
  those, and a step that changes more removes every wire, puts diodes in
  on the guides and routes the whole tile again.

=====================================  ==============  ==============================================
Stage (s)                              Release 1.1     Release 2.0, run of record
=====================================  ==============  ==============================================
Global route with split, balance       (in route)      858
and repair
Detailed route                         972             682, antenna rounds 164 and 129
Balance (edits, route, antennas)       295             44, 112, 117 and 5
Repair (edits, route, antennas)        8,756           63, 1,486, 572, second round stopped
Last fix                               2,833           not reached
=====================================  ==============  ==============================================

The extractions take 5 to 6 s each. In the development run before the
hold repair moved to the global route stage, the repair step rerouted 645
nets, and its full route stayed at 551 to 570 markers from the fifth to
the eighth iteration, each on one thread, and reached 0 after 3,489 s,
as long as release 1.1's incremental route.
In the run of record the repair rerouted 367 nets (155 hold endpoints
against 559, 78 hold buffers, 89 buffers behind hold cells, 16 macro
drivers upsized), and its full route went from 5,565 markers at the first
iteration to 0 in 1,477 s, with 11 antenna nets, which its first antenna
round took to 2 in 572 s. Its later iterations ran on one thread again, so
the buffers behind hold cells (a ``buf_4`` behind each hold cell whose net
spans over 150 um, as in release 1.1) are the next suspect.

The rows ``tile_2_routing_dev_grt`` and ``tile_2_routing_dev_route`` of
the runs table are the development runs before the hold repair moved to
the global route stage (their hold at global route is read on the lanes'
own views), and ``tile_2_routing_grt`` and ``tile_2_routing_route`` the
run of record.

Results
-------

The run of record was rebuilt from the floorplan with the default
variables (``make tile2-views``) from 04:52 UTC. It had to stop at 06:09
UTC, in the repair's second antenna round (2 antenna nets left, 0 router
markers), so it has no last fix, final database, GDS, SPEF or hand-off
views, and no sign-off run. Up to the balance it gave the
same figures as the development run on the copy of the views, as the
inputs were equal in content.

Not run or not met
------------------

* The last fix, fill, GDS, SPEF, the LEF and Liberty views of the run of
  record, ``make tile2-signoff`` and ``make clock-spread`` and ``make
  clock-slew`` on the tile. The scripts of those stages ran once on the
  development copy's balanced database (fill, GDS with the lane's and the
  SRAM's layouts, extraction at ss, the LEF, the functional view at ss and
  the arrivals report) and ended without error.
* The power goal (91.84 mW) was not measured. It needs lanes near 10.1 mW,
  and the lane of run 3 signed off at 11.374 mW, so it will be missed. The
  tree now holds 465 clock buffers at global route (349 ``clkbuf_16``, 69
  ``clkbuf_8``, 47 ``clkbuf_4``), against 396 in the first placement
  record, since the chains follow the lanes' larger insertion.
* The lane's own sign-off run is FAIL (hold at ff and tt, register clock
  slew at tt, data slew at ss), so the tile's ``levels`` check cannot pass
  on this lane.
* The lanes are still balanced to the middle of the view's earliest and
  latest clock tree paths, not the lane's mean insertion (4.004 against
  3.990 ns at ss), and the budget views keep the middle as well.
* The SRAM clock pins come 1.0 to 1.4 ns before the top's mean at ss.
