grid-2: VDD-heavy M8 and M9, checkpoint SRAMs one power period apart
====================================================================

The grid chosen from run grid-trial-1, built through global routing with the flow of this commit. M8 and M9 carry
two VDD straps for each VSS strap (1.88 um straps, 1 um apart, an 8.64 um period). The seven checkpoint SRAMs sit
8.64 um apart instead of 6.48 um, so that each lies under the VSS strap of the same phase; pdn.tcl finds the phase
from the placed SRAMs. The column is now 60.5 um tall (y = 34.6 to 95.0 um), between the AXI and the test pins of
the west edge.

The first floorplan stopped in pdngen::

    [WARNING PDN-0178] Remaining channel (2.1600, 67.5520) - (18.7200, 68.0480) on M5 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

Rows had been cut into the 2.64 um gaps between the SRAMs, where no M5 strap can reach them. The row halo in y is
now 1.4 um, which keeps rows out of the gaps. The second floorplan was clean but for the warning that every layout
of this block has had (one M6 to M7 via at x = 158.2 um).

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - closure-1 grid (route-2 flow)
     - grid-2
   * - Global route setup WNS, slow corner (ps)
     - +0.28
     - +1.68
   * - Global route TNS, hold violations
     - 0, 0
     - 0, 0
   * - Global route overflow
     - 0
     - 0
   * - Routing usage, all layers and M7
     - 26.70%, 0.73%
     - 26.38%, 0.33%
   * - Placement utilization
     - 47%
     - 47%
   * - VDD / VSS drop, grid rebuilt on the closure-1 layout (estimate)
     - 3.69% / 1.61%
     - 2.29% / 1.98%
   * - VDD / VSS drop on the grid-2 placement (estimate)
     - n/a
     - 2.30% / 2.08%

The drop figures come from the trial set-up of grid-trial-1 (sign-off's instance powers of closure-1 and its layer
resistances, the pads of scripts/power_sources.py): 58,523 instances of the placement carry a power, and the clock
tree and hold buffers added later do not. They are estimates, not sign-off figures. The CI checks pass on this
floorplan: the flow's grid, constraint and floorplan checks (13 of 13) and ``signoff run --early`` on the global
placement.

Not run yet: detailed routing, the closure round, the final stages, sign-off of the base and the 800 MHz revision,
which starts again from the new base layout.

.. image:: grid-2-grt.png
   :width: 600
