=============================================
place-2: placement with the delayed core reset
=============================================

Second placement, after the AXI ready fix of place-1: RTL of commit 5c20bb8, placement flow of commit 15b718d,
synthesis and placement from scratch with 8 threads. The outline is unchanged (169.884 x 130.680 um). Synthesis gave
62,990 cells (9,510 um2 with the SRAMs), and detailed placement reported 47% utilization.

We timed the placed database (``3_place.odb``) with ``scripts/freeze_gate.tcl``: the functional constraints at the slow
corner, ideal clocks and parasitics estimated from placement, at the base period and at the ECO revision's period.
The constraints were the functional ones of the commit that adds the script, which take the core period from
``CORE_PERIOD_PS``. The placement itself was made with the earlier flow constraints, which left ``test_mode`` free.

.. list-table::
   :header-rows: 1

   * - Period
     - WNS
     - TNS
     - Worst endpoint
   * - 1.2987 ns
     - +60.1 ps
     - 0
     - ``core.recovery.commit_ready_next`` from ``rob_flush_group[1]``
   * - 1.25 ns
     - +37.5 ps
     - 0
     - the same path

The worst path is the registered flush check, from a reorder-buffer input at 55% of the period::

    714.29  714.29 v input external delay
      ...
      0.00 1090.14 ^ core.recovery.commit_ready_next$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                    140.60   slack (MET)    (ideal wires)
                     60.13   slack (MET)    (placement parasitics)

The core-reset-to-``axi_awready`` path of place-1 is gone: the AXI readies now come from clk_axi flops, and the worst
path into the slave's reset flop (``core_reset_delay.delayed_twice`` to ``axi_slave.core_reset_sampled``) has about
1 ns to spare. The trial netlist therefore passes the freeze gate of the specification (-62.5 ps or better at
1.25 ns) with 37.5 ps of positive slack. The check was seen to fail on the same database with its gate raised to
+50 ps.

``make scan-sim`` shifted a pattern through all eight chains of this database at gate level: chains 0 to 6 of 822
or 823 flops on clk_core and chain 7 of 57 flops on clk_axi, 5,816 scan flops in all, every chain back at its traced
length and polarity.

Not judged here: clocks after the tree, hold, routing. These are in the route-1 run.
