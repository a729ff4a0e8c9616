grid-trial-1: M8 and M9 straps against the VDD drop
=================================================

Sign-off of closure-1 left one miss, the static drop on VDD: 3.69% (25.8 mV) at 770 MHz and 3.77% at 800 MHz,
at history slot 6 on the east edge. Before another full rebuild of about two and a half hours, we rebuilt only the
power grid of the closure-1 final database (commit ffb630d) and solved it again, to find a grid that meets the
limit and that the tools can build.

How the trial was run
=====================

Each trial loaded the closure-1 ``6_final.odb`` into OpenROAD, removed the grid with ``pdngen -ripup``, built it
again from a copy of flow/pdn.tcl with only the lines named below changed, and ran ``analyze_power_grid`` on one
net. Every instance drew the power that sign-off's own power run gave it in closure-1, the layer resistances were
the ones that sign-off sets, and the sources were the same 16 um pads on the bump lattice of the plan, placed on
whichever M9 straps of the net lie under each pad. The scripts were throwaway and are not in the repository.
These figures decide the next grid; they are not sign-off figures, and they rest on the typical-only SRAM views,
so they are estimates.

The unchanged grid gave 3.69% on VDD and 1.61% on VSS, the same as sign-off, so the set-up reproduces it.

Where the drop is
=================

Along the row of the worst SRAM, the drop of the standard cells climbs from 3 mV in the middle of the core to
9.4 mV at x = 140 um, just east of the last VDD bump column (pads over x = 119 to 135 um). It then jumps to
20.3 mV in the channel between the two history columns and to 25.8 mV at the outer column. The whole current of
both history columns, about 83 mA in the workload, reaches them eastward through the M8 VDD straps alone,
because M9 and M7 run north to south. A 1.6 um M8 strap every 5.4 um is 30% of the layer for each net, about
1.35 Ω a square for VDD, and 83 mA across 10 um of that sheet 120 um tall drops about 9 mV, close to the 11 mV
seen. Trial t4 below shows that the SRAM grids are not the cause. The VSS lattice has a bump column at
x = 152 um, so VSS does not see the same lateral run.

Trials
======

.. list-table::
   :header-rows: 1

   * - Trial
     - M8 straps
     - M9 straps
     - VDD
     - VSS
     - Result
   * - t0 (present grid)
     - 1.6 um, both nets, 5.4 um pitch
     - same
     - 3.69%
     - 1.61%
     - reproduces sign-off
   * - t1 (the planned change)
     - VDD 2.0 um and VSS 1.4 um, two calls with ``-nets``
     - same
     - 2.66%
     - no figure
     - not buildable: pdngen kept only the first strap definition of each layer, so VSS had no M8 or M9 straps
       and lost its pin. The same happened with the calls swapped (then VDD was lost) and with 1.4 um gaps
   * - t2
     - 0.48 um at a 1.08 um pitch, both nets
     - same
     - 2.58%
     - 1.30%
     - would break the deck's M8.S.8 and M9.S.8 rules, which ask for 1 um beside any shape with an edge over
       1 um (read from the KLayout deck; no DRC was run on it)
   * - t4
     - as t1
     - as t1
     - 2.63%
     - no figure
     - t1 with SRAM M7 straps at twice the density: 0.03% better, so the SRAM grids are not the cause
   * - t6
     - 2.0 um at a 9.0 um pitch, nets VDD, VDD, VSS
     - same
     - 2.27%
     - open
     - VSS of checkpoint SRAMs 0 and 4 unconnected: a 6 um SRAM can fall between VSS straps 7 um apart. Neither
       ``-extend_to_boundary`` on the SRAM M7 straps nor ``pdngen -skip_trim``, alone or together, connected them,
       and an M8 grid of the checkpoint SRAMs' own stopped pdngen (PDN-0179, a channel on M7 it could not repair)
   * - t8
     - 2.0 um at a 6.0 um pitch, both nets
     - same
     - 3.07%
     - 1.53%
     - connected and legal, over the limit
   * - t9
     - as t8
     - 2.0 um at a 9.0 um pitch, nets VDD, VDD, VSS
     - 2.84%
     - 2.12%
     - connected and legal, 1.1 mV under the limit at 770 MHz, about 0.7 mV at 800 MHz

What follows
============

* The planned change (wider VDD straps at the same pitch) cannot be built by pdngen, which takes one strap
  definition a layer. The trial grid of the earlier session had the same two calls, so its layout would have had
  no VSS mesh; it was stopped before sign-off and is dropped.
* Only a VDD-heavy M8, with two VDD straps to each VSS strap as in t6, clears the limit with margin. It needs every
  checkpoint SRAM to meet a VSS strap on M8. The next grid gives the checkpoint column its own M8 connection, or
  spaces the seven SRAMs 9 um apart so that each sits under the same phase of the M8 pattern, and is then run
  through the whole flow. t9 is the fallback; its margin is too small to rely on after routing changes the
  power of the cells.
* Until that run, the base and the 800 MHz revision keep the closure-1 grid, and the VDD drop stays in
  signoff/pending.
