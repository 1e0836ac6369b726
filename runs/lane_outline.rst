Lane outline
============

The plan's first outline, 128 rows of 2.72 um by 1,480 um, was sized for an
estimate of 220,000 um2 after scan insertion. The floorplan stage reports the
area of the scan-inserted netlist against the core, so the outline was checked
against the real netlist at the first synthesis of the complete RTL::

   floorplan: die 1483.16 x 353.60 um, core 512492 um2
   floorplan: cells 298700 um2 (58.3%), with taps 60.0%

At 58% the lane would reach about 67% after taps, clock tree, repair and
spares, over the plan's 52% (finding R6). The outline was grown to 142 rows
by 1,798.6 um, 43.0% for that netlist, keeping the tile at 2:1.

The lane RTL then dropped from 39,529 to 29,272 cells (223,109 um2) while it
was still being written, and the same outline read 36.9%. It was sized again
from that netlist by the plan's rule for the frozen outline: the height grows
by an even number of rows and the width by eight times the height's growth,
so that four stacked lanes keep the tile at 2:1.

* Scan-inserted area: 223,109 um2 plus 5,298 flops at 6.256 um2 each for the
  swap from ``dfxtp_1`` to ``sdfxtp_1``, or 256,250 um2.
* Core area at 43%: 256,250 / 0.43 = 595,930 um2.
* Growth: (1,480 + 8d)(348.16 + d) = 595,930 gives d = 18.3 um, or 6.7 rows;
  six rows keep the count even, so the core is 134 rows, 364.48 um high.
* Width: 595,930 / 364.48 = 1,635.0 um, rounded to 3,554 sites of 0.46 um,
  1,634.84 um. The rule alone gives 1,610.6 um and 43.7%.
* Die: one row of margin north and south and twelve sites west and east,
  1,645.88 x 369.92 um.

====================  ===============  ===============  ==================
Outline (core)        Core (um2)       Netlist (um2)    Cells, with taps
====================  ===============  ===============  ==================
1,472.12 x 348.16     512,492          298,700          58.3%, 60.0%
1,798.60 x 386.24     694,691          256,250          36.9%, 38.6%
1,634.84 x 364.48     595,866          256,250          43.0%, 44.7%
====================  ===============  ===============  ==================

With four such lanes and 27.2 um channels the lane stack is 1,561.3 um
instead of 1,474.2 um, so the tile die grows to about 3,266 x 1,637 um and
stays at 2:1. The tile's floorplan is not rebuilt here. The outline is sized
again if the RTL moves the scan-inserted area by more than a few percent, and
frozen from the routed lane's area at 52% as the plan says.
