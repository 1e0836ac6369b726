Lane first placement
====================

The first runs of the lane flow through detailed placement stopped four times
before a database was written. Each stop is below with the tool's lines, and
the fix that the flow now carries.

Repair after stitching
----------------------

Global placement finished, the chains were stitched by location, and
``repair_design`` then crashed::

   Signal 11 received
    2# odb::dbModITerm::getParent() const
    3# sta::Network::isTopLevelPort(sta::Pin const*) const
    5# rsz::RepairDesign::repairDriver(...)

The stitch had joined each ``scan_out`` port to its chain's last flop and
destroyed the tie cell that the RTL's placeholder left, in a session whose
timing graph already held the port buffers. The flow now stitches the chains
once at the floorplan, before the constraints are read and before the ports
are buffered, so that every ``scan_out`` port is driven by a flop and gets its
buffer. After global placement the chains are stitched again by location,
and only instance pins move (``SCD`` pins and the output buffer's ``A`` pin).

Unconstrained endpoints
-----------------------

The stage's own check (``check_setup``) stopped on four registers::

   Warning: There are 4 unconstrained endpoints.
     lane[0]_reg/D
     ring_lane[0]_reg/D

``lane_index`` is tied at the tile and carries only ``set_max_delay 12.0``
from the port, as the sign-off rules ask for an asynchronous or static input.
OpenSTA times those paths against the bound but still counts their endpoints
as unconstrained, because no clocked arrival reaches them. The check now
counts an endpoint as constrained when ``report_checks`` finds a timed path
to it. It was seen to fail on a copy of the functional SDC without the
candidate outputs' delays::

   check_constraints: 35 faults, first unconstrained cand_data[0]; ...

Spare cells
-----------

``global_connect`` passes over cells marked dont_touch::

   [WARNING ODB-0383] spare_gate_107 is marked do not touch and will be skipped in global connections.
   connect_supplies: 1072 supply pins open

The spares now get their supplies first and their dont_touch after. The next
run stopped on 52 unclocked register pins: the spare flops' ``CLK`` pins are
``USE CLOCK`` in the LEF and were skipped as non-signal pins, so they were
left open. They are now joined to ``clk``, which keeps them timed and lets the
tree builder reach them.

Floorplan check
---------------

The first run of ``scripts/check_floorplan.tcl`` on the globally placed lane
failed for faults of the script, not of the layout::

   check_floorplan: FAIL 7 cells in the keep-out between core and die, ...
   check_floorplan: FAIL chains: {chain 0 stops at scan_in[0] after 0 flops, ...}

A global placement is not legal yet, so cell edges can cross the core's edge;
the keep-out is now judged by cell centres. The chain walk now passes through
the buffers that port buffering and repair put on a chain.

Result
------

================================  ==============  ==============
Item                              First attempt   After the fixes
================================  ==============  ==============
Database written                  none            5_place.odb
Setup WNS at ss, placement RC     not reached     +3.28 ns
Hold WNS, ideal clocks            not reached     +0.016 ns (ff)
Spare cells                       none            292 in 28 kits
================================  ==============  ==============

This run used the 142-row outline. The outline record gives the sizes.
