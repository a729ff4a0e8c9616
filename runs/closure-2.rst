closure-2: the grid-2 layout routed and signed off at 770 MHz
===============================================================

The grid-2 database at global route (flow of commit eaae849, bit-identical through global placement to that CI run)
was routed, closed by the flow's Vt-swap round and finished to GDS, and then signed off with the configuration of
commit e2ca667. It was run to judge the new power grid in sign-off before the release run, which rebuilds the layout
from a clean checkout with the later changes to the clock tree stage (runs hold-1 and release-1).

Detailed routing took 70 minutes at 8 threads and 24.1 GB, and ended clean::

    [INFO DRT-0199]   Number of violations = 32455.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 193.       (iteration 3)
    [INFO DRT-0199]   Number of violations = 0.
    Elapsed time: 1:10:11[h:]min:sec. ... Peak memory: 24120132KB.

The closure round found nothing to swap::

    ECO before: setup WNS 14.2 ps TNS 0.0 ps, hold WNS 3.7 ps TNS 0.0 ps
    ECO cells: 0 Vt swaps, no cell added, moved or resized

Sign-off passed every check but one item: the IR-drop row in signoff/pending had nothing left under it, which
sign-off fails until the row is removed::

    PASS  drop/VDD : 2.3073 % (at most 3), 16.2 mV at core.history.slot[6].memory.memory (163.544, 50.784)
    PASS  drop/VSS : 2.096 % (at most 3), 14.7 mV at core.checkpoints.bank[1].memory.memory (9.475, 80.496)
    FAIL  pending/drop/VDD : nothing fails under the pending row narva_prn:ir:drop/VDD: remove the row

The row was removed in commit 16608a4.

Voltage map
-----------

Sign-off's VDD map (ir/VDD.voltage.csv) has 2,818 of its 152,818 supply pins more than 1.5% down, all between
x = 148.9 and 167.7 um, that is, the two history columns and the channel between them. The worst points are the
history SRAMs of the east column (slots 4 to 7). Their current still comes east on M8 from the last VDD bump column
at x = 125 um, but two of every three M8 straps now carry VDD, against one of two before. On VSS only five pins
exceed 1.5%, the worst at checkpoint bank 1 on the west edge, where each checkpoint SRAM now meets a VSS strap.

PDN warning
-----------

Every floorplan of this block has logged one warning from pdngen::

    [WARNING PDN-0110] No via inserted between M6 and M7 at (158.2160, 122.0000) - (158.2920, 122.0000) on VDD

The database shows the two shapes. A core M6 strap in the channel between the history columns runs from x = 154.880
to 158.292 um at y = 121.713 to 122.001 um, clipped at the halo of slot 4. The core M7 strap above it starts at
y = 121.994 um, clipped at the same halo, and runs from x = 158.216 to 158.760 um. They overlap by 0.076 x 0.007 um,
which is too small for a V6 cut, so pdngen reports the touch and places no via. Both shapes are joined to the grid
by their other vias, and sign-off's grid check finds no floating supply shape (7 of 7 items).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless noted)
     - closure-1 (old grid)
     - closure-2 (grid-2)
   * - Setup slack, func, SS (ps)
     - +18.3
     - +14.2
   * - Hold slack, worst mode and corner (ps)
     - +4.9
     - +3.7 (FF, into checkpoint bank 6's write data)
   * - Worst data slew, SS (ps, limit 320)
     - 310.8 (first-pass)
     - 302.2, at a scan enable pin
   * - Clock-pin slew, TT (ps, limit 60)
     - 39.8 (first-pass)
     - 43.2
   * - Port-register skew, clk_core, SS (ps, limit 64.9)
     - 58.4 (first-pass)
     - 25.4
   * - Static IR drop, VDD / VSS
     - 3.69% / 1.61%
     - 2.31% / 2.10%
   * - Power, workload at TT (mW)
     - 104.2
     - 104.1
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - Verdict
     - FAIL (ir open)
     - FAIL only on the stale pending row

The 800 MHz revision of this layout was not signed off in this run. The clock tree and global routing of this
layout predate the changes of run hold-1, so it is not the layout that the release hands over.
