release-2: three bins from a clean checkout, signed off (release 1.1)
=====================================================================

The release run cloned the repository at commit cb40fd1 into an empty folder with an empty build folder and ran
``make final``. While detailed routing ran, the checkout was brought to commit f4f16d1, which adds the 850 MHz
revision, the endpoint classes, the LEF check and the routing gate of the ECO round. None of the files that
synthesis, floorplan, placement, clock tree, global or detailed routing read differs between the two commits, and
the closure round and the final layout were then built from f4f16d1's scripts. The checkout was then brought to
9cacdbf (documentation only) and ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran. It built the 800 MHz and
850 MHz revisions from the final base layout, ran the own scripts on the three final layouts, and ran ``signoff`` on
each bin::

    SIGNOFF PASS narva_prn-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS narva_prn-eco800: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS narva_prn-eco850: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    make signoff: PASS

The locked limits stood beside the clone, so ``lock`` was judged in each bin this time (release-1 had it not
applicable). Synthesis to global routing took 22 minutes, detailed routing 69 minutes (8 threads, 23.6 GB peak, 0 violations), the
closure round and the final layout 10 minutes, and ``make signoff`` 65 minutes. runs/signoff.csv
holds the figures recorded by that run.

The base layout is the same as release-1's: the final netlist, the DEF and the closure round's swaps have the same
checksums. The 800 MHz revision was built again with the changed round script, since the routing gate is new in it,
and its sign-off figures are the same as release-1's to the last digit (setup +11.566 ps, hold +2.252 ps, VDD 2.358%,
106.6 mW), because the gate sits on the resize path only.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - 770 MHz base
     - 800 MHz revision
     - 850 MHz revision
   * - four-state simulation
     - PASS
     - (same RTL)
     - (same RTL)
   * - floorplan check (placed database)
     - 13 passed, chains 822 823 823 822 823 823 823 57
     - (same placement)
     - (same placement)
   * - scan shift simulation, final netlist
     - PASS, every chain, 112 s
     - PASS, every chain, 116 s
     - PASS, every chain, 99 s
   * - final-layout check
     - PASS, keep-out clear, SLVT 267 of 61,730 (0.4%)
     - PASS, keep-out clear, SLVT 283 of 61,730 (0.5%)
     - PASS, keep-out clear, SLVT 371 of 61,730 (0.6%)

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 770 MHz base
     - 800 MHz revision
     - 850 MHz revision
   * - Period (ns)
     - 1.2987
     - 1.25
     - 1.176
   * - Setup slack, SS (ps)
     - +16.9
     - +11.6
     - +15.3
   * - Hold slack, worst mode and corner (ps)
     - +2.3 (FF)
     - +2.3 (FF)
     - +2.3 (FF)
   * - Static IR drop, VDD / VSS
     - 2.31% / 2.10%
     - 2.36% / 2.14%
     - 2.45% / 2.22%
   * - Power, workload at TT (mW)
     - 104.0
     - 106.6
     - 111.0
   * - Leakage at TT (mW)
     - 2.002
     - 2.002
     - 2.003
   * - Cells moved (bound 1,851)
     - n/a
     - 0
     - 0
   * - Data slew, SS (ps, limit 320)
     - 308.1
     - 308.1
     - 308.1
   * - Port-register skew, clk_core, SS (ps)
     - 28.0 (limit 64.9)
     - 28.0 (limit 62.5)
     - 28.0 (limit 58.8)

Hand-off views and model check
------------------------------

``make handoff``, ``make check-handoff``, ``make check-handoff-selftest`` and ``make check-lef-gds-selftest`` then
ran on the same build (the checkout's only local change was runs/signoff.csv, written by ``--record``). The views of
each bin are in ``build/handoff/base``, ``eco800`` and ``eco850`` with their MANIFEST; they are build products and
are not committed.

.. list-table::
   :header-rows: 1

   * - Check
     - 770 MHz base
     - 800 MHz revision
     - 850 MHz revision
   * - Liberty models against sign-off (limit 15 ps)
     - PASS, worst 8.6 ps (``disp_group[5]``, func slow setup)
     - PASS, worst 8.6 ps (same port)
     - PASS, worst 8.6 ps (same port)
   * - LEF against GDS
     - PASS, outline and 1,036 pin rectangles equal
     - PASS, same
     - PASS, same
   * - Power model: total, current per rail
     - 104.0 mW, 148.6 mA
     - 106.6 mW, 152.3 mA
     - 111.0 mW, 158.6 mA

The selftests failed as they must::

      func slow setup disp_valid: model 405.2 ps, sign-off 448.6 ps
    check_liberty_model: FAIL: 1 port slacks differ from sign-off's by more than 15 ps
    check_lef_gds: FAIL: 3 mismatches (build/selftest/lef-gds/moved.lef against build/handoff/base/narva_prn.gds)
      pin disp_valid: LEF M5 RECT 79.028 0 79.052 0.192 has no GDS pin shape on 50/251

CI (``.ci/run``) passed in a clean clone at commit 34b7437 in 14 minutes.

Not checked
-----------

* The views were not run through a top-level timing run.
* The fast early models read 3.3 ps less hold slack than sign-off at the core scan inputs in every bin (run
  handoff-3), within the check's tolerance.
