===================================================
first-pass: routed layout, GDS and the full sign-off
===================================================

The first layout taken to GDS and through the whole sign-off, built by the flow of commit 5a8492a (the RTL of
5c20bb8). Detailed routing was resumed from the global-routed database of route-2 (``make route``, 8 threads) and
the final stage then wrote the fill, the GDS, the netlist and the SPEF (``make final``). Sign-off ran as
``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` with the configuration of commit 73ea1f0.

Layout
======

The detailed router needed four iterations and ended clean::

    [INFO DRT-0199]   Number of violations = 32446.
    [INFO DRT-0199]   Number of violations = 6542.
    [INFO DRT-0199]   Number of violations = 5106.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    Elapsed time: 1:08:49[h:]min:sec. ... Peak memory: 24234688KB.

The flow's own final report, with the SPEF read into each corner, gave setup WNS -10.58 ps and TNS -11.31 ps, and
hold WNS +4.88 ps. The layout has 63,606 standard cells (7,784 um2, 49.5% of the core with the SRAMs), 7,580
timing-repair buffers, 724 clock buffers and 496 clock inverters. Global routing had no overflow (route-2: 26.7%
of the capacity used, M2 at 47.0%).

.. image:: route-3-final.png
   :width: 800

Sign-off by class
=================

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Class
     - Result
     - Sign-off's line, or what the own script printed
   * - Setup
     - fail
     - ``setup/func/SS: -0.014121 ns (at least 0), wb_pred_tag[4] to core.pred_busy_table.busy[109]$_SDFF_PP0_/D;
       5 of 12772 endpoints miss, by 0.02283 ns in all``. TT, FF and shift mode pass.
   * - Hold
     - fail
     - ``hold/shift/SS: -0.03704 ns (at least 0), rst_core_n to core_reset_sync.first_stage$_DFF_P_/D; 2 of 12770
       endpoints miss``, and -26.4 ps at TT and -22.9 ps at FF. Functional hold passes at every corner.
   * - Slew, capacitance, fanout
     - pass
     - worst slew 310.8 ps against 320 ps (``place7539/A``, SS); worst load 15.4 fF against 23.0 fF
   * - Clocks
     - pass
     - clock pin slew 39.8 ps at TT (at most 60); ``clk_core`` port registers within 58.4 ps of the mean (at most
       64.9)
   * - Routing
     - pass
     - 0 router violations, 0 opens of 64,200 nets, 0 shorts, nothing above M7
   * - Antenna
     - N/A
     - ``the kit has no antenna rules``; the flow's own check found 0 net and 0 pin violations
   * - DRC
     - pass
     - 258 rules on 48 of the die's 238 windows; 33,183 markers in 16 rules that stock blocks break too, which
       sign-off does not judge
   * - LVS
     - pass
     - metal and vias traced to the cells' pins, 0 opens of 64,202 nets, 0 shorts; ASAP7 has no LVS deck, so no
       device was extracted
   * - IR drop
     - fail
     - ``drop/VDD: 5.4899 % (at most 3), 38.4 mV at core.history.slot[6].memory.memory``;
       ``drop/VSS: 3.1999 % (at most 3), 22.4 mV at core.history.slot[4].memory.memory``
   * - Power
     - pass
     - 104.2 mW on the workload at TT, of which 84.4 mW in the SRAMs
   * - Crossings
     - pass
     - the two reset synchronizers; ``clk_core`` and ``clk_axi`` are related and timed
   * - Equivalence
     - pass
     - ``equiv`` against synthesis and ``rtl`` against the RTL, with ``scan_en`` at 0
   * - Function
     - pass
     - bench 15 of 15, gate-level simulation 22 of 22 on both netlists, coverage, mutants (one survivor, 17)
   * - Own scripts
     - one fail
     - four-state simulation and the scan shift simulation through all eight chains of the final netlist pass; the
       floorplan check passes 13 of 13; the final-layout check failed (next section)

Diagnosis and fixes
===================

Setup. The five failing endpoints are busy-table flops behind the writeback tag decoder. ``wb_pred_tag[4]``
arrives at 55% of the period, its input buffer sits at the end of a 28.7 fF wire, and an ``AND3x1`` of the decoder
drives 16 loads with a 210 ps slew. The fix is a timing ECO round on the routed database (sizing, Vt swaps and
buffers), as a flow stage after detailed routing.

Hold in shift mode. In shift mode the reset pins are timed inputs with 30% of the period (review row D1). The first
stage of each reset synchronizer is clocked 150 to 180 ps after the mean arrival from which the input delay
counts, so the short path from the pin misses hold. The flow never saw it, because its constraints hold
``test_mode`` at 0 and take the reset pins as asynchronous (review row D2). The fix is a hold-only ECO round under
the shift constraints, before the functional round.

IR drop. The drop grows from about 10 mV under the bumps to 38 mV over the east history column, which lies 36 to
40 um east of the last column of VDD bumps. Two causes:

* Each bump was one 1.6 um source point on a 1.6 um M9 strap, so even under a bump the drop was 8 to 10 mV. A bump
  is a 16 um pad that lands on every M9 strap of its net beneath it. With the sources modelled so
  (scripts/power_sources.py) the drop is 3.69% on VDD (25.8 mV at the same SRAM) and 1.61% on VSS.
* Sign-off counts each SRAM at its Liberty power plus the specification's figure: 2.2 + 1.5 mW for a 64x28 and
  4.3 + 3.0 mW for a 64x64 in the workload, where the specification counts 1.5 and 3 mW. The history columns thus
  draw 2.4 times the current the specification gives them. This stays open in signoff/pending.

The remaining VDD drop is lateral, on the M8 straps from the bump column at x = 125.6 um to the history columns.
A trial grid with wider VDD straps on M8 and M9 (2.0 um for VDD, 1.4 um for VSS, at the same 5.4 um pitch) is the
next change to the power grid.

Own final-layout check. It counted 126 instances over the keep-out, all of them M8/M9 via cells and standard cells
whose implant shapes reach 0.022 um past their row. The check was wrong: it now takes each standard cell's boundary
layer and leaves vias out, and then passes (no cell and no M1 to M3 shape in the keep-out, SLVT 0.4% of the logic
cells). Its bad-layout test still fails as it should.

Not checked in this run: the hand-off views, and the 800 MHz revision.
