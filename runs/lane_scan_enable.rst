Lane scan enable and test mode trees
====================================

``scan_en`` reaches the ``SCE`` pin of all 5,298 scan flops, and
``test_mode`` the ``SCE`` pin of the lane's clock gates (one for each
calibration column, 135 in all). The functional SDC holds both at 0 by case
analysis, and ``repair_design`` passes over a net that case analysis holds
constant. After the first placement one ``buf_4`` drove every ``SCE`` pin::

   [WARNING GRT-0281] Net scan_en_buffered225 has a large fanout of 5299 terminals.
   test_mode_input_buffer226/X             1.51    2.21   -0.69 (VIOLATED)

The ways below were tried, one run each, on the 134-row outline.

Timing ``scan_en`` as a core input
----------------------------------

The enable was freed from its case analysis in the flow and given a core
input budget. ``repair_design`` fixed its slew with a chain of about fifty
``buf_4``, 40 loads each, along the lane::

   u_output.cand_data[4]_reg/SCE (sky130_fd_sc_hd__sdfxtp_1)   11.11   16.61   -5.50 (VIOLATED)

Setup WNS at ss fell to -5.50 ns on the ``SCE`` pins alone.

A fanout limit of 20
--------------------

With ``set_max_fanout 20`` and both nets still held, repair left them as
they were. With both freed for the repair, it built a four-level tree for
``scan_en``, and the stage took twice as long. It also split the candidate queue's
head pointer into a chain of five ``buf_1``, and the lane output register's
path grew by 0.66 ns (WNS +3.19 ns to +2.54 ns).

A tree of its own
-----------------

The flow now builds both trees after global placement: the loads are split
in halves across the longer side of their box until a group has at most 24,
each group gets a ``buf_4`` at its centre, and the level above is split the
same way. ``scan_en`` gets 256, 16 and the port buffer, three levels;
``test_mode`` gets 8. Repair then sees both nets freed and holds them at 0
again. The first version used ``insert_buffer`` for each buffer, which took
the global placement stage to 519 s; the tree is now made in the database and
the stage takes 248 s.

==================================  ===========  ===========  ===========  ==========
Run                                 Setup WNS    SCE slew     Max fanout   gpl stage
==================================  ===========  ===========  ===========  ==========
Held constant, one driver           +3.20 ns     not repaired 5,299        197 s
Core input budget, repair chain     -5.50 ns     met          about 40     244 s
Fanout limit, held constant         +2.54 ns     not repaired 5,299        189 s
Fanout limit, freed for repair      +2.54 ns     met          20           453 s
Own tree by ``insert_buffer``       +3.19 ns     met          24           519 s
Own tree in the database            +3.19 ns     met          24           248 s
==================================  ===========  ===========  ===========  ==========

Setup WNS is at ss_100C_1v60 with placement parasitics and ideal clocks. The
slew and capacitance report of the placed lane at ss then lists no
violation. Not checked: the enable's own delay is timed in neither mode,
because sign-off holds it constant in both; it is about 2.5 ns from the pin
through the tree at ss, against a shift period of 40 ns.
