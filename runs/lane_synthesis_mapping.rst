Lane synthesis: logic mapping
=============================

The first synthesis of the complete lane RTL (64 columns, flat, sky130_fd_sc_hd
at ss_100C_1v60) was mapped twice, to choose the ABC script before any
placement. Both runs read the same RTL with ``read_slang``, left out the
adder map, ran Yosys's ``synth -noabc`` and mapped registers with
``dfflibmap`` before ABC. They differ only in the ABC step:

* the flow's script, ORFS's ``abc_area.script`` with ``-D 12000``, which maps
  for delay despite its name;
* Yosys's own ABC script with ``-D 12000``.

Each netlist was timed at ss_100C_1v60 with the functional SDC, ideal clocks
and no wires. The lines below are from ``synth_stat.txt`` and
``report_checks -from [all_registers] -to [all_registers]``::

   abc_area.script   39529 2.66E+05 cells
   u_queue.entry_sum[2][10]_reg/D   11.35    4.85    6.49 (MET)

   yosys abc         28873 2.51E+05 cells
   u_correction.corrected[2]_reg/D  11.33   12.21   -0.87 (VIOLATED)

The default script builds the gain multiply and clamp of the correction
stage (stage 4 and 5 of the lane pipeline) as deep ripple logic, 12.2 ns
before any wire. The delay-mapped script reaches every register of the lane
in under 5 ns, so it leaves room for the wires of a lane 1.6 mm wide, at 6%
more area and 37% more cells. The flow keeps ``abc_area.script``.

=====================  ========  ===========  ========  ==========================
Script                 Cells     Area (um2)   Flops     Worst register path at ss
=====================  ========  ===========  ========  ==========================
Yosys ABC script       28,873    250,801      5,297     -0.87 ns
``abc_area.script``    39,529    265,532      5,297     +6.49 ns
=====================  ========  ===========  ========  ==========================

The lane RTL was still being written during these runs. With the RTL of the
first placement the same script gives 29,272 cells and 223,109 um2 (5,298
flops), which the outline is sized from (see the lane outline record). Both
counts lie well above the plan's estimate of 18,000 cells, and inside the
specification's ceiling of 36,000 for the lane. ``LANE_COLUMNS`` was left at
64.

Not checked here: the third ORFS script (``abc_speed.script``, 29,362 cells
and 264,053 um2 on the first RTL) was synthesised but not timed.
