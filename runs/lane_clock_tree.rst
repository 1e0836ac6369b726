Lane clock tree
===============

This run built the clock trees of the placed lane (48 columns), timed it
with propagated clocks and repaired it at ss_100C_1v60 and ff_n40C_1v95,
the two corners that the stage loads. The trees are built with
``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16`` and no non-default rule. After
the tree the functional SDC is read again with ``::clock_tree_built`` set,
so that the port budgets count from the registers' propagated mean arrival.
Repair runs with ``scan_en`` and ``test_mode`` freed, as in global
placement, so that the shift paths into the SCD pins get their hold repair
in the same pass. The setup margin is 0.10 ns and the hold margin 0.12 ns.

The tree builder took the 133 ``sdlclkp_2`` clock gates as a tree of their
own on ``clk`` and the 300 ungated registers as another, then gave each
gated net its own small tree::

   [INFO CTS-0011]  Clock net "clk" for macros has 133 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 300 sinks.
   [INFO CTS-0008] TritonCTS found 136 clock nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 565 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 529 hold buffers.

The stage took 39 s. The tree added 715 clock buffers, and hold repair 529
delay buffers, most of them on shift hops between gated and ungated
branches.

==============================  ==============  ==============  ==============
Figure (placement RC)           Placed          Tree built      Tree repaired
==============================  ==============  ==============  ==============
Setup WNS at ss                 +3.755 ns       +1.873 ns       +1.899 ns
Setup TNS at ss                 0.000 ns        0.000 ns        0.000 ns
Hold WNS at ss                  +0.484 ns       +0.089 ns       +0.322 ns
Setup WNS at ff                 +5.039 ns       +5.046 ns       +4.814 ns
Hold WNS at ff                  +0.015 ns       -0.069 ns       +0.115 ns
Cells, taps aside               26,722          27,789          28,318
Cell area                       232,492 um2     254,155 um2     259,450 um2
Utilization with taps           45.8%           49.9%           50.9%
==============================  ==============  ==============  ==============

The placed figures use ideal clocks. Utilization after the tree and repair
is 50.9%, below the 52% of the frozen outline.

Clock arrival
-------------

The arrivals below are taken at every register clock pin with the
sign-off's mean-arrival procedure, with placement RC. Clock gates are not
counted as sinks.

=========  ============  =========  =========  =========  =========
Clock      Corner        Least      Mean       Most       Spread
=========  ============  =========  =========  =========  =========
clk        ss_100C_1v60  2.447 ns   2.896 ns   3.177 ns   0.730 ns
clk        ff_n40C_1v95  0.943 ns   1.112 ns   1.218 ns   0.275 ns
ring_clk   ss_100C_1v60  0.922 ns   0.926 ns   0.930 ns   0.008 ns
ring_clk   ff_n40C_1v95  0.367 ns   0.370 ns   0.373 ns   0.006 ns
=========  ============  =========  =========  =========  =========

The spread on ``clk`` comes from the gated branches, which pass a clock
gate and two further buffer levels, against the ungated registers on
``clk_regs``. Of the 154 ``clk`` registers on port paths, the farthest from
the mean is ``core_reset_n_reg`` at 0.244 ns early at ss, under the 0.3 ns
that sign-off allows. ``report_clock_skew`` reads 2.33 ns for ``clk``,
because it compares a register with a clock gate's own clock pin.

The tightest setup path after the tree is the pipeline clock gate's enable
(``u_pipeline_gate.u_gate/GATE``, +1.90 ns at ss). The gate is clocked
about 1.7 ns before the registers that launch its enable, so the gated
clock takes that time out of the enable's period.

Not checked here: routed or extracted timing, and the typical corner.
