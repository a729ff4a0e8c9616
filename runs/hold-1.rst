hold-1: hold buffers by path class, scan order and SRAM clocks
==============================================================

Route-2 inserted 3,579 hold buffers after the clock tree and 197 more at global route, and the first-pass layout
carried 7,580 repair buffers in 63,606 cells. We counted the hold buffers of the grid-2 database at global route by
the class of path that each sits on (``scripts/hold_classes.tcl``), and timed each one's worst hold path at both
corners to read its clock skew. Every buffer's worst path was at the fast corner.

.. list-table::
   :header-rows: 1

   * - Path class
     - grid-2 (commit 2e9fe9f)
     - hold-1 (commit 93f9186)
   * - port input
     - 756
     - 756
   * - scan input (SI)
     - 1,398
     - 288
   * - SRAM input
     - 404
     - 213
   * - flop output ahead of logic
     - 701
     - 670
   * - flop D pin
     - 40
     - 43
   * - other
     - 90
     - 29
   * - total at global route
     - 3,389
     - 1,999
   * - inserted after the tree / at global route
     - 3,230 / 159
     - 1,906 / 93

Scan inputs
-----------

The chains were stitched by location after global placement, before the tree existed. Each chain runs in four
east-west lanes through a seventh of the core. Of the 5,816 scan hops, 2,979 joined flops on different leaf
buffers. On the paths that needed hold buffers, the capture clock arrived 31 to 55 ps after the launch clock (10th
to 90th percentile), against about 36 ps of clock-to-QN, with 5 ps of library hold, 8 ps of uncertainty and the
10 ps margin to cover. A hop within one leaf had no skew to cover::

    177.63 ^ core.checkpoints.checkpoint_slot[127]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    214.60 v core.checkpoints.checkpoint_slot[130]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
    ...
     23.79   slack (MET)

The chains are now reordered once the tree is built (``flow/scan_restitch.tcl``, from the clock tree hook). Each
chain keeps its flops and its first and last flop, and visits its flops one leaf net at a time, nearest flop
first::

    Scan chain 0: 822 flops in 82 leaf groups
    ...
    Scan hops between leaf nets: 2979 before, 701 after

The scan shift simulation passed on the reordered chains of the trial's global-route database (all eight chains,
96 s).

SRAM inputs
-----------

Each SRAM has its own clock buffer, which was fed from the net that feeds the nearest leaf buffer. It drives the
SRAM's clock pins more slowly than a leaf drives its flops (69 ps against about 35 ps at the slow corner), so the
SRAMs were clocked about 45 ps after the flops that feed them. The SRAM paths had setup slack to spare at global
route: 167.5 ps into the SRAMs and 186.1 ps out of them at the slow corner, and 150.0 ps of hold out of them. The
SRAM clock buffers are now fed one tree level higher.

Results and what stays open
---------------------------

The trial rebuilt the tree and global routing of grid-2 with both changes. Setup at global route was +3.12 ps
(grid-2 +1.68 ps), with TNS 0, no overflow (26.39% usage) and hold repaired to its 10 ps margin.

The port-input class did not change. Its cause is the minimum input delay of 0 at the mean clock arrival, which
the constraints give every input: a port register clocked later than the mean needs the difference as data delay.
It is kept as the hold budget that integration can rely on. The flop-output class sits on short core paths
between leaves, and was not traced further.
