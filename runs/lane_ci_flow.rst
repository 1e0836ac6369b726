Lane flow in CI
===============

``make ci-flow`` builds the lane from synthesis through global placement,
runs ``signoff run signoff/edt_lane.toml --early`` on ``4_gpl.odb``, and then
the floorplan check and its self-test. Every stage stops on a constraint
that matches nothing (``read_constraints`` turns the SDC's warnings into an
error), on an unconstrained endpoint (``check_constraints``), on an open
supply pin (``connect_supplies``, and ``check_power_grid`` on both nets) and
on an illegal placement (``check_placement`` after legalisation).

Each stop was seen once on a real input. ``read_constraints`` stopped the
floorplan of the lane's first empty stub, whose netlist had none of the ring
node's synchronisers::

   [WARNING STA-0349] instance '*u_request_sync.first_stage_reg' not found.
   Error: floorplan.tcl, 12 read_constraints: constraints/edt_lane_func.sdc gave 20 warnings:

``check_constraints`` and ``connect_supplies`` stopped as the record of the
lane's first placement shows.

Early sign-off
--------------

The first early run failed on the port budgets::

   FAIL  sdc          17 of 21 items passed, 35 s
           fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns ...
           fail input_delay/shift: cand_credit, pix_data[0], pix_data[10] and 133 more: no [[timing.port]] gives input_ns ...

The configuration named budgets for the functional ports in ``func`` only.
It now gives every port a budget in both modes (the scan ports in ``func``
too, and every port at 20.0 ns in ``shift``), each no looser than the SDC's,
and the run gives its best verdict::

   PASS  constrained  19 of 19 items passed, 20 s
           note: timed by set_max_delay alone, with no port budget: lane_index[0], lane_index[1]
   PASS  sdc          21 of 21 items passed, 20 s
   PASS  exceptions   3 of 3 items passed, 20 s
   SIGNOFF PARTIAL edt_lane (not signed off): 5 passed; not run: ...

Time
----

Measured from an empty ``build/edt_lane`` with four threads:

=====================================  ==========
Step                                   Seconds
=====================================  ==========
Synthesis                              31
Floorplan and scan swap                5
Power grid                             3
Global placement, stitch, repair       191
Early sign-off                         about 25
Floorplan check and self-test          about 8
Whole ``make ci-flow``                 259
=====================================  ==========

The floorplan check passes on ``4_gpl.odb`` (utilization 45.1%, nine chains
of 651, 651, 651, 651, 651, 651, 651, 650 and 91 flops), and its self-test
moves ``cand_valid`` to the west edge of a copy and sees the check fail::

   check_floorplan: FAIL 1 pins on the wrong edge: {cand_valid on west, not east}
   check-floorplan-selftest: PASS, the moved pin was caught

Not run in CI: spares and detailed placement (``make lane-place``), the
global-route estimate, and the abstract views (``make lane-abstract``).
