=====================================================
route-1: first clock tree and route, stopped at 6 DRC
=====================================================

First run past placement: RTL of commit 5c20bb8 (the same synthesis and placement as place-2), with the clock tree,
global and detailed routing stages that commit 5a8492a adds, before that commit's two fixes below. 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - clock tree
     - 3:05
     - setup +4.53 ps, hold +10.00 ps (flow constraints), 3,946 hold buffers
   * - global route
     - 7:44
     - 0 overflow, 26.3% usage (M2 46.6%, M3 42.8%), 567 mm of wire, 635 more hold buffers, no antenna
       violation
   * - detailed route
     - stopped after about 63 minutes
     - 6 violations left after iteration 10

At global route the design held 64,106 standard cells (9,120 buffers, 293 SLVT, which is 0.5%), 10,418 um2 and 50%
utilization. Setup was +0.1 ps at the slow corner and +122 ps at the fast one. Hold was +29.3 ps at the slow corner
and -5.4 ps at the fast one, on ``core.history.slot[7]`` ``waddr_in[2]``.

The detailed router went from 31,563 violations after iteration 0 to 5,901, 5,050, 193 and 14, and then stayed at 6
from iteration 5 to 10. All six are M4 spacing errors at x = 16.75 um, one at each checkpoint SRAM but the lowest,
between the SRAM's lowest pin (``rd_out[0]``) and the obstruction of the SRAM abutted below it. The floorplan caused
them, so the run was stopped. Commit 5a8492a sets the checkpoint SRAMs 0.48 um apart, on the M4 track pitch.

The hold miss came from the SRAM clock pins. Hung straight on the nearest leaf net of the register tree, each 25 fF
pin sat at the end of a 20 to 36 um branch: the write clock of ``slot[7]`` arrived at 354.6 ps against about 200 ps at
the flops. Commit 5a8492a gives each SRAM its own buffer beside its clock pins, fed from the net that feeds the nearest
leaf buffer, so that the SRAM is one more leaf at the flops' depth.

At the crossing registers the core clock arrived at 88.0 ps and the AXI clock at 107.5 ps. The 19.5 ps offset is
left, because the AXI clock is the later one and the flow adds delay only to the earlier tree.

Not run: fill, GDS, extraction and sign-off. Neither fix has been through a run yet.
