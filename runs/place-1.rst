=====================================
place-1: first placement of the design
=====================================

First run of the project flow on the full design, from a clean build folder with 8 threads: RTL of commit 689fcd0,
flow of commit 15b718d (``make clean``, ``make ci-flow``, ``make place``). The outline was fixed from the
synthesis of this run at 160 registers (7,154 um2 of cells and 2,487 um2 of SRAMs at 46%, 1.3 to 1).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die, core
     - 169.884 x 130.680 um, 165.564 x 126.360 um
   * - utilization at global placement
     - 47.2% (cells 7,388 um2, macros 2,487 um2)
   * - placed standard cells
     - 58,698 (3,820 buffers, 289 ties), plus 2,991 taps and 15 SRAMs
   * - scan chains
     - 822, 822, 823, 822, 823, 822, 823 (clk_core) and 56 (clk_axi)
   * - WNS / TNS at 1.2987 ns
     - -103.0 / -275.6 ps, 3 endpoints
   * - WNS / TNS at 1.25 ns
     - -112.8 / -304.8 ps, 3 endpoints
   * - worst clk_core path at 1.25 ns
     - +23.0 ps
   * - SLVT cells
     - 0

The floorplan check passed all 13 items (outline 1.300 to 1, keep-out at 60% of the core with its M1 to M3
blockages and no cell or rail inside, 979 pins on their sides, SRAM orientations, the 6.28 um channel between the
history columns, eight chains, M7 as the top routing layer).

The only failing paths run from the core reset to the AXI ready outputs::

    Startpoint: core_reset_sync.second_stage$_DFF_P_ (clocked by clk_core)
    Endpoint: axi_awready (output port clocked by clk_axi)
       83.9 1333.9 v core_reset_sync.second_stage$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       ...
        0.5 1534.8 v axi_awready (out)
                            1422.0   data required time
                            -112.8   slack (VIOLATED)

The slave gates ``axi_awready``, ``axi_arready`` and ``axi_wready`` with the core reset, a clk_core flop that can
change in the middle of a clk_axi cycle. The path then has 172 ps at 1.25 ns (2,422 ps less the 1,000 ps output
budget and the 1,250 ps launch) against 285 ps of clock-to-output, gates and the output buffer. The fix belongs in
the RTL: the readies must come from clk_axi flops, which see the core reset early enough to stay low while it lasts.

The worst core path starts at ``rob_flush_group`` (55% input budget) and ends at the registered flush check in the
recovery control, with 23 ps to spare at 1.25 ns. The placer's congestion estimate showed 0.37% of tiles overflowed
at the end of global placement.

Not run here: clock tree, routing, hold, IR drop. The trial netlist misses the freeze gate (-62.5 ps at 1.25 ns)
until the AXI ready fix is in.
