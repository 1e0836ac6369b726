Lane mask as a metal-only ECO
=============================

The lane mask of release 1.1 (Mondego-EDT plan, Lane mask) is built on the
released lane, the lane after the class-three ECO
(``build/edt_lane_eco/8_final.odb``), by rewiring its spare cells. The
stage script ``flow/edt_lane/eco_lane_mask.tcl`` adds, removes, resizes and
moves no cell, and it leaves the taps, fill and diodes where they are. It
reconnects 11 spare cells from their tie cells, reroutes the nets whose pins
changed, and writes ``build/edt_lane_mask/8_final.odb``. The changed lane is
signed off on ``signoff/edt_lane_mask.toml``, whose ``[frozen]`` table holds
ports, pins, pin order, outline, placement and base layers against the
released lane, and whose goals allow no changed cell.

The runs were made in the working tree on top of commit 9bd54ab, with
OpenROAD ``-threads 4`` for the ECO stage and ``signoff -j 6``. Commands:
``make lane-mask-views``, ``make lane-mask-layers lane-mask-layers-selftest``
and ``signoff run signoff/edt_lane_mask.toml -j 6 --record``.

The change in cells
-------------------

The RTL patch gives the mask one flop behind the pixel threshold's write
clock gate, loaded with write data bit 15 or with 0 in reset, a term that
clears the four stage-8 pair flags, and bit 15 of the read-back at 0x100.
Each piece was mapped onto the released netlist by hand:

==========================  ==============================================  ===========================
Function                    Cells (spare)                                   Where
==========================  ==============================================  ===========================
mask register               ``spare_flop_229`` (sdfxtp_1), clock from the   kit at (751.6, 263.8), next
                            leaf of ``u_registers.pixel_threshold_clk``     to ``pixel_threshold[3]``
load value                  ``spare_gate_235`` (mux2_2): bit 15 of the      same kit
                            write data, or the kit's tie (0) while the
                            inverted core reset is high
mask buffer                 ``spare_gate_237`` (buf_4), for the two far     same kit
                            loads
pair flag clear             ``spare_gate_258`` (nor2_2) and                 kit at (1248.9, 255.7), next
                            ``spare_gate_263`` (inv_2): the inverted core   to the pair flags
                            reset ORed with the mask, into the reset input
                            of the four pair flags' nor2 cells
read-back                   ``spare_gate_60`` and ``68`` (nand2_2), ``61``  kit at (558, 165), next to
                            and ``69`` (nor2_2), ``62`` (a21oi_2), ``66``   the ring decode
                            (inv_2): address 0x100 from the class-three
                            ECO's partial decodes, ANDed with the read
                            sample's load select, then ORed with the mask
                            into bit 15 of the read sample
==========================  ==============================================  ===========================

The pair flags and the read sample were reached through nets that the
released netlist already has. Each pair flag's D input is a nor2 of a
shared inverted reset net (``net647``) and its inverted maximum, so one net
replaces ``net647`` at those four pins. The read sample's bit 15 holds
through a nand2 of its output and the inverted load select (``net519``),
and the class-three ECO's decodes of address bits 7 to 0 were reused. The
script checks each of these structures and stops if one is not as
expected. The equivalence check against the synthesis of the patched RTL
proves the mapping.

The mask flop joins the scan chain ahead of ``pixel_threshold[3]``, on the
same gated clock leaf, so that chain grows by one flop and the lane stays
full-scan.

Spare cells used and left, of the lane's 1% spares (record Lane placement):

=========  ===========  ======  ======
Master     Free before  Used    Left
=========  ===========  ======  ======
sdfxtp_1   34           1       33
nand2_2    34           2       32
nor2_2     34           3       31
a21oi_2    26           1       25
inv_2      26           2       24
mux2_2     26           1       25
buf_4      26           1       25
o21ai_2    26           0       26
xor2_2     26           0       26
=========  ===========  ======  ======

Routing and layers
------------------

The script reroutes 27 nets whose pins changed (the tie nets of the three
kits among them), incrementally on a fresh global route, and detailed
routing ended with no marker. ``check_antennas`` found no violation, so no
net had to be moved to a higher layer, and no diode was needed::

   eco_lane_mask: rerouting 27 nets
   [INFO ANT-0002] Found 0 net violations.
   eco_lane_mask: 0 router markers, 0 antenna nets
   eco_lane_mask: cells_added 0
   eco_lane_mask: cells_removed 0
   eco_lane_mask: cells_changed 0

The router also moved neighbours' wires. ``make lane-mask-layers``
(``eco/layers_changed.py``) compares the released lane's GDS with the new
one, the placed cells instance by instance and every layer flattened:

==========  ==============  ================
Layer       XOR shapes      XOR area (um2)
==========  ==============  ================
li1         12              0.062
mcon        699             3.643
met1        3,967           281.167
via         957             10.809
met2        4,736           340.924
via2        259             10.360
met3        1,181           852.456
via3        33              1.320
met4        53              102.456
==========  ==============  ================

No other layer changed: nwell, diff, tap, poly, licon, the implants, npc,
via4, met5 and the marker layers are equal, and all 82,021 placed cells
(fill and taps included) stand as they were. The li1 changes are the
enclosures of new ``L1M1`` pin-access vias that reach past a cell's li1 pin
shape (at 543.97, 147.31, for example). li1 is the local interconnect above
the contact mask licon, which does not change, so the ECO still needs only
the interconnect masks from li1 up. The check's self-test
(``make lane-mask-layers-selftest``) compares the lane before and after the
class-three ECO, which added cells, and fails on the placed cells and on
the base layers, as it must.

Sign-off
--------

``signoff run signoff/edt_lane_mask.toml -j 6 --record``::

   PASS  frozen       6 of 6 items passed
   PASS  equiv        5 of 5 items passed
   PASS  goals        9 of 9 items passed
   SIGNOFF PASS edt_lane_mask: 29 passed; not applicable: macros, rebuilt, levels, faults, record

==============================  ==============  ==============
Figure                          class three     lane mask
==============================  ==============  ==============
Setup, ``func``, ss (ns)        +0.452          +0.462
Setup, ``shift``, ss (ns)       +0.841          +0.703
Hold, ``func``, ss (ns)         +0.072          +0.072
Hold, both modes, ff (ns)       +0.047          +0.047
Clock slew at tt (ps)           113.7           113.9
Port skew, ``clk`` at ss (ns)   0.154           0.152
Registers proved equal          4,543           4,544
Cells changed (goal)            137             0
Power, workload at tt (mW)      12.65           12.65
==============================  ==============  ==============

The shift mode's worst setup path, from ``handshake_address[1]`` to
``read_sample[7]``, lost 0.138 ns because the router moved the address net,
whose pins the read-back decode joined. The first run failed the
``frozen`` check on the layer items, because the configuration listed the
metal layers under ``layers``, which holds a layer's wires unchanged rather
than naming the layers that may change. The list was taken out; the layers
that may change are checked by ``make lane-mask-layers`` instead.

What was not done
-----------------

No timing or slew fix was needed, so no spare buffer was used for one. The
spares left (above) are spread over the lane in kits of one flop and eight
gates, and near the FIFO output and ring decode in kits of four flops and
ten gates. A change that needs a clock gate, a delay cell or more than one
or two flops in one place would need new base layers, because the spare
kits hold none of the first two.
