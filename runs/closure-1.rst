==========================================================
closure-1: Vt-swap ECO on the routed layout, and eco800-1
==========================================================

The layout of run first-pass (flow of commit 5a8492a, RTL of 5c20bb8), with the closure stage of commit 3b9bd12
between detailed routing and fill and the shift constraints of f3a50e8. The same round at 1250 ps made the 800 MHz
revision (``make eco800``). Sign-off ran as ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` and as
``signoff run signoff/narva_prn.toml -D variant=eco800 --record``.

What was tried first
====================

* A hold-only round under the shift constraints added 17 buffers and rerouted the 75 nets on them and their
  neighbours. Its detailed routing stopped once on a pin without an access point (DRT-1231, handled by routing that
  net again) and then stayed at 551 violations for three iterations, so it was stopped. The hold miss it was meant
  to fix lies on a path that no shift cycle uses, and the shift constraints now hold both resets inactive (review
  row D1).
* Extraction inside the ECO session dropped the router's patches, and the detailed router then saw about a million
  violations. Extraction now runs in a session of its own (eco/extract.tcl).
* The resizer drops the wires of every net on a cell that it swaps (38 nets after 11 swaps). The round therefore
  writes the swaps down, and eco/apply_swaps.tcl makes them on the start database with odb, which keeps the wires:
  0 unrouted nets afterwards.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - first-pass
     - closure-1 (770 MHz)
     - eco800-1 (800 MHz)
   * - Setup WNS, ECO round's own extraction (ps)
     - -22.2
     - +10.2
     - -21.2 before, +10.5 after
   * - Sign-off setup slack (ps)
     - -14.1
     - +18.3
     - +13.3
   * - Sign-off hold slack (ps)
     - -37.0 (shift), functional +4.9
     - +4.9
     - +4.9
   * - Cells changed
     - n/a
     - 11 Vt swaps
     - 57 Vt swaps, 0 moved, 0 added, 0 nets rerouted
   * - SLVT share of logic cells
     - 0.4%
     - 0.4% (280 of 63,606)
     - 0.5% (280 and 57 more swaps, not measured by the own check)
   * - Sign-off verdict
     - FAIL (slack, ir)
     - FAIL: crossings (a shift-mode entry that no longer matched, since removed, and passing alone), ir open
     - every check passes but ir, open at 3.77% on VDD (26.4 mV); power is 106.8 mW with the workload at 1.25 ns

ECO round of the base, from the log::

    ECO before: setup WNS -22.2 ps TNS -110.6 ps, hold WNS 4.9 ps TNS 0.0 ps
    [INFO RSZ-0051] Resized 11 instances: 0 up, 0 up match, 0 down, 11 VT
    ECO after, mode func: setup WNS 10.2 ps TNS 0.0 ps, hold WNS 4.9 ps TNS 0.0 ps

Round 1 of the 800 MHz revision::

    ECO mode func, period 1250.000000 ps
    ECO before: setup WNS -21.2 ps TNS -134.4 ps, hold WNS 4.9 ps TNS 0.0 ps
    ECO cells: 57 Vt swaps, no cell added, moved or resized
    ECO after, mode func: setup WNS 10.5 ps TNS 0.0 ps, hold WNS 4.9 ps TNS 0.0 ps

Sign-off's frozen check on the revision against the 770 MHz final database: ports, logic, pins, pin order, outline
and clock tree unchanged; cells_resized 57, cells_moved 0, cells_added 0, nets_rerouted 0. Equivalence with the
frozen synthesized netlist passes.

Open
====

* Static IR drop on VDD, 3.69% at the east history column (signoff/pending). The trial grid with wider VDD straps
  on M8 and M9 was started in a separate build and stopped in detailed routing for lack of time and memory, so it
  has no figure yet.
* The hand-off views (``make handoff``) were not built in this run.
