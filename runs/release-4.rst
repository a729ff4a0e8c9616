release-4: release 1.2 again at f85b972, after the patch stage's scripts changed
===============================================================================

Run release-3 signed off release 1.2 at commit 5a98c7d. The commits after it change the patch stage's scripts (the
repair after routing in ``eco/patch_repair.tcl``, the shared procedures moved to ``eco/patch_procs.tcl``, the patch
check's list of misses) and the records. Release-4 repeats the release at f85b972, the first commit with all of
those, so that the layouts are built and signed off by the scripts as committed.

The run cloned the repository at commit f85b972 into an empty folder, with an empty build folder beside it and the
locked limits next to the clone, and ran ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``, then ``make handoff``,
``make check-handoff``, ``make check-handoff-selftest`` and ``make check-lef-gds-selftest``. The checkout stayed at
f85b972 throughout. A CI run (``.ci/run``, 4 threads) shared the machine for the first 17 minutes, and the repair
selftest repair-test-3 (6 threads) from the end of the patch's routing on, so the times below are longer than
release-3's.

Result
------

::

      cd build/narva_prn/results/asap7/narva_prn/base && sha256sum -c .../eco/base11.sha256
      6_final.v: OK
      6_final.def: OK
      PATCH CHECK PASS func
      PATCH CHECK PASS shift
      SIGNOFF PASS narva_prn-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
      SIGNOFF PASS narva_prn-eco800: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
      SIGNOFF PASS narva_prn-eco850: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
      make signoff: PASS

* ``--record`` wrote runs/signoff.csv again; the file is byte-identical to the one that release-3 recorded (``git
  status`` showed no change in the clone), so every recorded figure of the three bins equals release-3's: setup
  +17.7, +12.4 and +17.0 ps, hold +1.4 ps at FF, 976 cells added and none moved, 31 and 107 Vt swaps.
* The patch: 825 cells placed by the patch script (88 registers), 11 tie cells swept, 151 hold buffers, 1,810 nets
  given to the router, routed in 30.6 min (8 threads, 23.3 GB peak, 0 violations). The patch check listed no miss,
  so the repair did not run.
* Times: ``make`` at 14:30, synthesis to global routing 25 minutes, detailed routing of the 1.1 base 69 minutes
  (8 threads, 23.4 GB peak, 0 violations), the patch's final layout at 17:14, both revisions by 17:38, the last
  verdict at 18:25: 3 hours 55 minutes.

Hand-off
--------

``make handoff``, ``make check-handoff`` and both selftests ran next in the same clone and build (18:26 to 19:09),
with exit status 0 each. Each MANIFEST names commit f85b972 (with no local changes, since runs/signoff.csv was
written unchanged) and the release 1.2 line.

* Liberty models against sign-off: PASS on the three bins, worst 8.6 ps (``disp_group[5]``, func slow setup), limit
  15 ps. The fast models read 3.3 ps less hold than sign-off at the decode inputs, 3.4 ps at the reorder-buffer and
  scan inputs and 5.1 ps at the write-back inputs (base, func): pessimistic, as in release-3.
* LEF against GDS: PASS on the three bins, outline and 1,036 pin rectangles equal.
* Power model: 104.0, 106.6 and 111.0 mW; 148.6, 152.3 and 158.6 mA per rail. Largest bump currents, at the VDD bump at
  (126.6, 27.2) um: 37.02, 37.90 and 39.39 mA; at the VSS bump at (152.5, 52.2) um: 35.20, 36.00 and 37.37 mA. The
  same bumps and, to 0.1 mA, the same currents as release-3.
* Selftests, failing as they must::

      func slow setup disp_valid: model 412.1 ps, sign-off 454.9 ps
    check_liberty_model: FAIL: 1 port slacks differ from sign-off's by more than 15 ps
    check_lef_gds: FAIL: 3 mismatches (build/selftest/lef-gds/moved.lef against build/handoff/base/narva_prn.gds)

Not checked in this run
-----------------------

* The repair after routing as changed after f85b972 (load groups and nets near the limit, run repair-test-4) is
  not in this run; on this layout it does not run, since the patch check lists no miss.
* The SRAMs' timing and power rest on their typical-only views, as in release 1.1.
