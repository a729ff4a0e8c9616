=======================================
synth-1: first synthesis and tag count
=======================================

The first synthesis of the full RTL (commit c924841) decided the number of physical predicate registers. We ran the
ORFS synthesis of the project flow (ASAP7, LVT, ``ADDER_MAP_FILE`` empty, ``SYNTH_ARGS = -noabc``) twice on the same
RTL, once at the default and once with ``VERILOG_TOP_PARAMS="NUM_PHYS_PRED 192"``.

.. list-table::
   :header-rows: 1

   * - NUM_PHYS_PRED
     - All cells
     - Buffers
     - Ties
     - Logic cells
     - Flops
     - Cell area (um2)
   * - 160
     - 63,054
     - 8,396
     - 2
     - 54,656
     - 5,815
     - 9,515
   * - 192
     - 67,610
     - 9,238
     - 2
     - 58,370
     - 6,103
     - 9,985

The cell area column is Yosys's ``Chip area`` and includes the 15 SRAM macros (2,487 um2). Each register costs about
116 logic cells, more than the plan's estimate of 70, because every register adds a leg to the 32 busy read ports.
The specification asks for the legal value nearest 50,000 logic cells, so ``NUM_PHYS_PRED`` is 160. The count is
still about 9% over the estimate at the smallest legal value. Nothing was padded or cut to move it.

Not checked here: timing and placement. Both are in place-1.
