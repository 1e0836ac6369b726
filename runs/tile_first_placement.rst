Tile, first placement at full size
==================================

The tile was synthesized from its committed RTL and carried through floorplan,
power grid, global and detailed placement at 12.0 ns, with scan flops, the
RTL's clock gates, 5% OCV and the specification's uncertainty in. The lane's
abstract was not yet built by ``make lane-abstract``, so the lane entered as an
abstract written by the lane's own abstract script from its placed database
(before its clock tree), in a scratch area. All timing below is pre-tree with
ideal clocks, at ss_100C_1v60 unless named, and rests on typical-only SRAM
models, so every figure is an estimate.

Synthesis
---------

The top's own logic is 8,188 cells (60,600 um2 before scan), against the plan's
estimate of 11,000:

===========================  ======
Kind                         Cells
===========================  ======
Registers (dfxtp, dfrtp)     1,532
Clock gates (sdlclkp)        6
Buffers                      360
Tie cells                    2
Other logic                  6,288
===========================  ======

Synthesis ran the project's script at the slow corner with the delay-mapping
ABC script, the Kogge-Stone carry map, no full-adder map, a 12 ns target, and
only the flops that have a scan twin. The four lanes and the four SRAMs are
black boxes.

Floorplan
---------

The lane came in at 1,809.64 x 391.68 um, not the planned 1,480 x 348.16 um,
because the lane synthesized to 29,272 cells. Since the die is built from the
lane stack at 2:1, it grew from 3,100 x 1,550 um to 3,448.96 x 1,724.48 um::

  floorplan: die 3448.96 x 1724.48 um
  floorplan: u_lane0  at    80.50  1294.72 R0
  floorplan: u_lane3  at    80.50    38.08 R0
  floorplan: u_bank0.u_sram at  1992.26  1240.26 MX
  floorplan: u_bank3.u_sram at  2735.62    67.26 R0
  floorplan: merger channel y 483.80 to 1240.26 (756.46 um), write strips 56.80 and 56.38 um, lanes to banks 102.12 um

Bring-up faults
---------------

Six faults stopped or marred the first runs, each fixed in the flow:

* The power grid check failed (``PSM-0069``) on tie cells that tie repair had
  placed in the 2 um halo under a bank, where the bank grid had cut the met1
  rails. Tie repair moved to global placement and the bank grid lost its halo.
* The chain split failed because the SDC's ``set core_chains`` overwrote the
  flow's variable of that name. The SDC's names were changed.
* Timing-driven global placement buffered the ``scan_in`` nets before the chains
  were stitched, so the check that ``scan_in[k]`` reaches ``u_lane0`` failed. The
  first placement pass now runs without repair, the chains are stitched, and the
  timing-driven pass follows.
* Sign-off's grid check found 2,896 supply pins of port and repair buffers on no
  net. Both placement stages now end with ``global_connect``.
* ``scan_en`` reached all 1,532 scan enables unbuffered (49 ns of slew at the
  ``SCE`` pins), because repair and port buffering skip a net that case analysis
  holds constant. Global placement now frees ``scan_en`` and ``test_mode``
  before repair.
* Legalisation left two SRAM address pins at 0.77 ns against the SDC's 0.75 ns.
  Repair now runs with a 10% slew margin, and once more after legalisation.

Results
-------

==================================  ========================  ================================
Figure                              Stand-in lane views        Lane abstract from its placement
==================================  ========================  ================================
Die (um)                            3,100 x 1,550             3,448.96 x 1,724.48
Setup WNS / TNS (ns)                +3.920 / 0                +3.893 / 0
Hold WNS (ns), ss / ff              +0.181 / +0.027           +0.179 / +0.027
Slew, cap, fanout violations        not recorded              0, 0, 0
Cells placed (no taps)              not recorded              9,039 (81,253 um2)
Utilization (cells, taps, macros)   72%                       70.4%
Global placement overflow           not recorded              0.0995
==================================  ========================  ================================

The worst setup paths are the half-cycle SRAM reads into ``read_data`` (+3.89 ns
at ``u_bank1``), the input register's ``beat_valid`` to the merger's row
bookkeeping (``u_merger.open_row``, +4.03 ns), which crosses from the west strip
to the channel, the framing error counter (+4.11 ns), the repeat match
(``u_merger.word_data`` to ``u_repeat_match.match_reject``, +4.48 ns) and the
merge step from the skid buffers to ``u_merger.word_data`` (+4.77 ns).
No RTL change is needed at this stage.

The lane's outline then changed again, to 1,645.88 x 369.92 um (134 rows), and the
tile's settings now read it from the lane's own settings. The rerun gave a die of
3,274.88 x 1,637.44 um, 92 um between the lanes and the banks, setup WNS +3.878 ns
(``u_bank3`` read data), TNS 0, hold WNS +0.189 ns at ss and +0.030 ns at ff, no
slew, capacitance or fanout violation, 9,016 cells and 70.4% utilization.

Sign-off's early run on the placed database passed (``SIGNOFF PARTIAL``, 32 s),
and its crossings, grid, macros, placement and structure checks passed on it.

Not checked
-----------

The lane abstract was written before the lane's clock tree and carries a
max_clock_tree_path of 8.96 ns, which makes the top read lane outputs 7.6 ns
early in ideal mode, so the lane boundary paths are not judged here (a
stand-in view with 1.5 ns clock-to-output and 1.0 ns setup gave them more than
5 ns of slack). No clock tree, routing or IR drop was run.
