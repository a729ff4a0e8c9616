release-3: the three bins of release 1.2 from one clean clone, signed off
=======================================================================

The release run cloned the repository at commit 5a98c7d into an empty folder, with an empty build folder beside it
and the locked limits next to the clone, and ran ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` and then
``make handoff``, ``make check-handoff``, ``make check-handoff-selftest`` and ``make check-lef-gds-selftest``. The
checkout stayed at 5a98c7d from the first ``make`` to the last; its only local change is runs/signoff.csv, written by
``--record`` and committed from there. ``make signoff`` built, in order:

* the 1.1 base from the RTL frozen at 5c20bb8 (taken from the clone's history), through the flow and its closure
  round to the final layout, and compared its final netlist and DEF with release-2's checksums
  (``make check-base11``)::

      cd build/narva_prn/results/asap7/narva_prn/base && sha256sum -c .../eco/base11.sha256
      6_final.v: OK
      6_final.def: OK

* the changed RTL's netlist (``synth12``) and the functional ECO on that base (``base12``): 825 cells placed by the
  patch script (88 registers), 11 tie cells swept, 151 hold buffers, 1,810 nets given to the router, routed in 24.5
  min (8 threads, 23.1 GB peak, 0 violations); the patch check passed in both modes at both corners with no slew or
  capacitance miss, so no repair ran;
* the 800 and 850 MHz revisions from the patched base (31 and 107 Vt swaps);
* the own scripts on the three final layouts and ``signoff`` on each bin::

      SIGNOFF PASS narva_prn-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
      SIGNOFF PASS narva_prn-eco800: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
      SIGNOFF PASS narva_prn-eco850: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
      make signoff: PASS

Synthesis to global routing took 21 minutes, detailed routing of the 1.1 base 65 minutes (8 threads, 23.3 GB peak,
0 violations), its closure round and final layout 10 minutes, the patch 43 minutes, the two revisions 16 minutes and
the own scripts and three sign-offs 55 minutes: 3 hours 33 minutes from ``make`` to the last verdict. Every figure
of the three bins equals that of the development runs stall-eco-3, eco800-12 and eco850-12 to the digits below.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - 770 MHz base
     - 800 MHz revision
     - 850 MHz revision
   * - four-state simulation, counter wrap proof (``make formal-stall-wrap``)
     - PASS, PASS
     - (same RTL)
     - (same RTL)
   * - floorplan check (1.1 placed database)
     - 13 passed, chains 822 823 823 822 823 823 823 57
     - (same placement)
     - (same placement)
   * - 1.1 base against release-2's checksums
     - PASS (netlist and DEF)
     - (same start)
     - (same start)
   * - chain check, final layout
     - PASS, 833 834 834 833 834 834 834 68
     - PASS, same
     - PASS, same
   * - scan shift simulation, final netlist
     - PASS, every chain, 78 s
     - PASS, every chain, 78 s
     - PASS, every chain, 85 s
   * - final-layout check
     - PASS, keep-out clear, SLVT 267 of 62,695 (0.4%)
     - PASS, keep-out clear, SLVT 298 of 62,695 (0.5%)
     - PASS, keep-out clear, SLVT 374 of 62,695 (0.6%)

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
   * - Setup slack, func SS (ps)
     - +17.7
     - +12.4
     - +17.0
   * - Hold slack, func and shift, SS / TT / FF (ps)
     - +11.9 / +7.7 / +1.4
     - +11.9 / +7.7 / +1.4
     - +11.9 / +7.7 / +1.4
   * - ECO: added / removed / resized / moved (bound 1,851), nets rerouted (``frozen``)
     - 976 / 11 / 0 / 0, 1,776
     - 31 Vt swaps, 0 moved
     - 107 Vt swaps, 0 moved
   * - Equivalence (``equiv``, against the changed RTL's netlist)
     - 586 outputs, 5,906 registers, 1,411 macro inputs
     - same
     - same
   * - Static IR drop, VDD / VSS
     - 2.31% / 2.10%
     - 2.36% / 2.14%
     - 2.44% / 2.22%
   * - Power, workload at TT (mW); leakage at TT
     - 104.0; 2.004
     - 106.6; 2.004
     - 111.0; 2.005
   * - Data slew, SS (ps, limit 320)
     - 308.1 (a 1.1 scan enable pin)
     - 308.1
     - 308.1
   * - Clock-pin slew, TT (ps, limit 60)
     - 45.2 (``core.stalls.stall_other[19]``)
     - 45.2
     - 45.2
   * - Port-register skew, clk_core, SS (ps)
     - 28.3 (limit 64.9)
     - 28.3 (limit 62.5)
     - 28.3 (limit 58.8)

The fast-corner hold figure is the 1.1 path into checkpoint bank 6's write data (``wd_in[8]``), +2.25 ps in release
1.1; the patch rerouted nets on it. runs/signoff.csv holds the figures recorded by this run.

Hand-off views and model check
------------------------------

``make handoff``, ``make check-handoff`` and both selftests ran next in the same clone and build (30 minutes in
all).
Each bin's views are in ``build/handoff/base``, ``eco800`` and ``eco850``; each MANIFEST names commit 5a98c7d "with
local changes" (runs/signoff.csv) and the release line "release 1.2: stall counters STALL_FREE and STALL_OTHER,
CONFIG[31:28] = 1 (register map revision 1)". The views are build products and are not committed.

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
   * - Largest bump current, VDD / VSS
     - 37.0 / 35.2 mA
     - 37.9 / 36.0 mA
     - 39.4 / 37.4 mA

The fast early models read up to 3.4 ps less hold than sign-off at the scan, decode and reorder-buffer inputs and
up to 5.1 ps less at the write-back inputs: pessimistic for the integrator, and inside the 15 ps limit.

The selftests failed as they must::

      func slow setup disp_valid: model 412.1 ps, sign-off 454.9 ps
    check_liberty_model: FAIL: 1 port slacks differ from sign-off's by more than 15 ps
      pin disp_valid: LEF M5 RECT 79.028 0 79.052 0.192 has no GDS pin shape on 50/251

Not checked in this run
-----------------------

* The repair after routing (``eco/patch_repair.tcl``) came after 5a98c7d and is not in this run; it runs only where
  the patch check lists misses, and this run's patch check listed none. Its own runs are repair-test-2 and
  repair-test-3 (runs/stall-eco.rst).
* CI (``.ci/run``) was not run on this clone; it ran in clean clones of 14422cf and of later commits (README).
* The SRAMs' timing and power rest on their typical-only views, as in release 1.1.
