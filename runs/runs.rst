====
Runs
====

Each row is one run of the project flow, or a trial that decided something. WNS and TNS are setup figures at the
slow corner (SS, 0.63 V, 100 C) against 1.2987 ns unless a column says otherwise. Figures that rest on the SRAMs'
typical-only views are estimates. The records below the table give the cause and fix for each run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - synth-1
     - c924841
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,515 um2 (160 registers)
     - `synth-1 <synth-1.rst>`_
   * - trial-flush
     - before c924841
     - global placement (scratch script)
     - -527 at 1.25 ns, then -6.2
     - n/a
     - n/a
     - n/a
     - n/a
     - 165 x 125 um
     - `trial-flush <trial-flush.rst>`_
   * - place-1
     - 15b718d
     - detailed placement
     - -103.0 (-112.8 at 1.25 ns)
     - -275.6 (-304.8 at 1.25 ns)
     - n/a (ideal clocks)
     - 0.37% of tiles (placer estimate)
     - n/a
     - die 169.884 x 130.680 um, 47.2%
     - `place-1 <place-1.rst>`_
   * - place-2
     - 5c20bb8
     - detailed placement
     - +60.1 (+37.5 at 1.25 ns)
     - 0
     - n/a (ideal clocks)
     - n/a
     - n/a
     - die 169.884 x 130.680 um, 47%
     - `place-2 <place-2.rst>`_
   * - route-1
     - 5c20bb8
     - detailed route, stopped
     - +0.1 at global route
     - 0
     - -5.4 (fast corner, global route)
     - 0
     - 6 (M4 spacing)
     - 10,418 um2 cells, 50%
     - `route-1 <route-1.rst>`_
   * - route-2
     - 5a8492a
     - global route (detailed route not finished)
     - +0.28 at global route
     - 0
     - no violation (global route)
     - 0
     - not known
     - n/a
     - `route-2 <route-2.rst>`_
   * - first-pass
     - 5a8492a (sign-off at 73ea1f0)
     - GDS and full sign-off
     - -14.1 (sign-off)
     - -22.8 (sign-off)
     - -37.0 (shift, SS)
     - 0
     - 0 router violations, sign-off drc passes
     - 7,784 um2 cells, 49.5%
     - `first-pass <first-pass.rst>`_
   * - closure-1
     - 3b9bd12, f3a50e8 (sign-off at b5548bc)
     - GDS and full sign-off, 11 Vt swaps after routing
     - +18.3 (sign-off)
     - 0
     - +4.9
     - 0
     - 0, sign-off drc passes
     - 7,784 um2 cells, 49.5%
     - `closure-1 <closure-1.rst>`_
   * - eco800-1
     - 3b9bd12 (sign-off at b5548bc)
     - GDS and full sign-off at 1.25 ns, 57 Vt swaps
     - +13.3 at 1.25 ns (sign-off)
     - 0
     - +4.9
     - 0
     - 0 nets rerouted, sign-off drc passes
     - unchanged
     - `closure-1 <closure-1.rst>`_
   * - grid-trial-1
     - closure-1 layout, flow of ffb630d
     - power grid rebuilt and solved alone (scratch scripts)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - unchanged; VDD drop 2.27% to 3.69% by grid, estimates
     - `grid-trial-1 <grid-trial-1.rst>`_
   * - handoff-1
     - 2dc7ab6, on the closure-1 and eco800-1 layouts
     - hand-off views of both bins
     - +33.1 base, +19.0 at 1.25 ns (hand-off session, not sign-off)
     - n/a
     - +4.6 base, +4.9 at 1.25 ns (fast corner, hand-off session)
     - n/a
     - n/a
     - unchanged
     - `handoff-1 <handoff-1.rst>`_
   * - grid-2
     - 2e9fe9f
     - global route
     - +1.7
     - 0
     - 0 violations
     - 0
     - n/a
     - 47% at placement; VDD 2.30%, VSS 2.08% (estimates)
     - `grid-2 <grid-2.rst>`_
   * - hold-1
     - 93f9186 (trial from the grid-2 placement)
     - global route
     - +3.1
     - 0
     - +10.0 (flow); hold buffers 3,389 to 1,999
     - 0
     - n/a
     - 61,730 cells at global route (grid-2 63,120)
     - `hold-1 <hold-1.rst>`_
   * - closure-2
     - grid-2 layout (eaae849), signed off at e2ca667
     - GDS, sign-off of the base
     - +14.2 (sign-off)
     - 0
     - +3.7 (sign-off, FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - VDD 2.31%, VSS 2.10% (sign-off); FAIL only on the stale pending row
     - `closure-2 <closure-2.rst>`_
   * - release-1 (base)
     - built at 93f9186, checked at 25369eb
     - GDS, ``make signoff`` from an empty build
     - +16.9 (sign-off)
     - 0
     - +2.3 (sign-off, FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - 61,730 cells; VDD 2.31%, VSS 2.10%; SIGNOFF PASS
     - `release-1 <release-1.rst>`_
   * - eco800-2
     - release-1 base
     - ECO round at 1.25 ns, GDS, sign-off
     - +11.6 at 1.25 ns (sign-off)
     - 0
     - +2.3 (sign-off, FF)
     - n/a
     - 0 router violations, DRC and LVS pass
     - 16 Vt swaps, 0 moved; VDD 2.36%; SIGNOFF PASS
     - `eco800 <eco800.rst>`_
   * - eco-resize-1
     - closure-1 layout, scripts of this record
     - resize round at 1.25 ns, routed (not signed off)
     - +18.2 at 1.25 ns (round's extraction)
     - 0
     - +4.85 (round's extraction)
     - n/a
     - 0 router violations, all nets routed
     - 59 resized, 19 Vt swaps, 24 moved, 0 buffers added
     - `eco-resize-1 <eco-resize-1.rst>`_
   * - handoff-2
     - release-1 build, 25369eb
     - hand-off views, power models and model check of both bins
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - models within 8.6 ps of sign-off at every port (limit 15)
     - `handoff-2 <handoff-2.rst>`_
   * - lef-gds-1
     - release-1 build, 25369eb (views of handoff-2)
     - abstract LEF against GDS, both bins
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1036 pin RECTs and the outline equal the GDS exactly
     - `lef-gds-1 <lef-gds-1.rst>`_
   * - handoff-3
     - release-1 build, 25369eb
     - trace of the fast early model's hold at the scan inputs
     - n/a
     - n/a
     - +2.77 sign-off, -0.56 through the model (``scan_in[5]``, FF)
     - n/a
     - n/a
     - views unchanged; 3.3 ps from the port drivers at the model's boundary
     - `handoff-3 <handoff-3.rst>`_
   * - eco850-classes
     - release-1 base, 4e0164f
     - base timed at 1.176 ns, setup endpoints by class
     - -105.8 at 1.176 ns (flow's extraction)
     - -8,191.8
     - +2.3 (FF)
     - n/a
     - n/a
     - 309 failing endpoints, all in core-clock logic; no SRAM or port-budget class
     - `eco850 <eco850.rst>`_
   * - eco850-1
     - release-1 base, 4e0164f
     - ECO round at 1.176 ns, GDS, sign-off
     - +15.3 at 1.176 ns (sign-off)
     - 0
     - +2.25 (sign-off, FF)
     - n/a
     - 0 router violations, DRC and LVS pass
     - 104 Vt swaps, 0 moved; VDD 2.45%, VSS 2.22%; every check but ``record``
     - `eco850 <eco850.rst>`_
   * - eco850-resize
     - release-1 base, f4f16d1, ``ECO_SEQUENCE=sizeup,buffer,vt_swap``
     - resize round at 1.176 ns, routed, sign-off as a trial
     - +11.9 at 1.176 ns (sign-off)
     - 0
     - +2.29 (sign-off, FF)
     - n/a
     - 0 router violations, DRC and LVS pass
     - 59 resized, 48 Vt swaps, 22 moved, 0 buffers; FAIL on data slew (16 pins, 325.8 ps); a second trial that kept the slow net's wires did not route (202 violations)
     - `eco850-resize <eco850-resize.rst>`_
   * - release-2
     - built from cb40fd1 and f4f16d1, signed off at 9cacdbf
     - GDS of three bins, ``make signoff`` from an empty build, hand-off
     - +16.9, +11.6 and +15.3 at 1.2987, 1.25 and 1.176 ns (sign-off)
     - 0
     - +2.3 (sign-off, FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - SIGNOFF PASS on base, eco800 and eco850; models within 8.6 ps; LEF equals GDS
     - `release-2 <release-2.rst>`_
   * - bench-12
     - 869b38a
     - bench, coverage and mutants on the release 1.2 RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12 runs pass; coverage 100% / 100%; mutants 29 of 30 (M1); the walk case of row T1 found on the way
     - `stall-eco <stall-eco.rst>`_
   * - stall-eco-1
     - 7589c6e (patch files as in 9f67905 but the kept-wire rule)
     - functional ECO, detailed routing stopped
     - +16.9 (before routing)
     - 0
     - +2.3 (before routing)
     - 0
     - 26 violations at iteration 12 to 16, then 1,491 at iteration 37; stopped
     - kept wires over new cells: routed again from stall-eco-2 on
     - `stall-eco <stall-eco.rst>`_
   * - stall-eco-2
     - 9f67905
     - functional ECO routed and checked
     - +17.3 (flow extraction)
     - 0
     - +1.4 (FF)
     - 0
     - 0 router violations
     - patch check FAIL: 76 scan-enable pins over the slew limit (383.5 ps); one scan enable buffer a chain run since
     - `stall-eco <stall-eco.rst>`_
   * - stall-eco-3
     - b1aab07 (nets renamed as in dc72e18)
     - 770 MHz base of release 1.2 to GDS, signed off
     - +17.7 (sign-off)
     - 0
     - +1.4 (sign-off, FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - SIGNOFF PASS; 976 added, 0 moved, 1,776 nets rerouted
     - `stall-eco <stall-eco.rst>`_
   * - eco800-12, eco850-12
     - dc72e18
     - 800 and 850 MHz revisions from stall-eco-3, signed off
     - +12.4 at 1.25 ns, +17.0 at 1.176 ns (sign-off)
     - 0
     - +1.4 (sign-off, FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - SIGNOFF PASS on both; 31 and 107 Vt swaps, 0 moved
     - `stall-eco <stall-eco.rst>`_
   * - release-3
     - 5a98c7d (one clean clone, unchanged throughout)
     - 1.1 base rebuilt, patch, two revisions, three sign-offs, hand-off
     - +17.7, +12.4 and +17.0 at 1.2987, 1.25 and 1.176 ns (sign-off)
     - 0
     - +1.4 (sign-off, FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - SIGNOFF PASS on base, eco800 and eco850; 1.1 base equals release-2's checksums; models within 8.6 ps; LEF
       equals GDS
     - `release-3 <release-3.rst>`_
   * - repair-test-1
     - 0953e3f
     - patch without scan-enable buffers, routed and checked; repair stopped
     - +17.3 (flow extraction)
     - 0
     - +1.4 (FF)
     - 0
     - 0 router violations
     - patch check FAIL as intended (76 slew misses, 383.5 ps); the repair then found no pin for its buffer (bracket
       escapes) and stopped; fixed in dce8ea8
     - `stall-eco <stall-eco.rst>`_
   * - repair-test-2
     - dce8ea8
     - `make patch-repair-selftest`: patch without scan-enable buffers, check, repair, routing of the repair
     - +17.3 (flow extraction, before the repair)
     - 0
     - +1.4 (FF, before the repair)
     - 0
     - not reached: repair routing started (946 violations at its first iteration)
     - cut off: the machine was shut down while the repair was routed; no result
     - `stall-eco <stall-eco.rst>`_
   * - release-4
     - f85b972 (one clean clone, unchanged throughout)
     - release 1.2 again: 1.1 base, patch, two revisions, three sign-offs, hand-off
     - +17.7, +12.4 and +17.0 at 1.2987, 1.25 and 1.176 ns (sign-off)
     - 0
     - +1.4 (sign-off, FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - SIGNOFF PASS on base, eco800 and eco850; runs/signoff.csv byte-identical to release-3's; models within
       8.6 ps; LEF equals GDS
     - `release-4 <release-4.rst>`_
   * - repair-test-3
     - f85b972 (release-4's clone)
     - `make patch-repair-selftest`: patch without scan-enable buffers, check, repair, check again
     - +17.3 (flow extraction, after the repair)
     - 0
     - +1.0 (FF, after the repair)
     - 0
     - 0 router violations (patch and repair)
     - FAIL: the first check listed 76 slew misses per mode; after the repair (one buffer per net), 11 pins of a
       third net, rerouted by the repair, were up to 2.5 ps over the slew limit
     - `stall-eco <stall-eco.rst>`_
   * - repair-test-4
     - repair script after f85b972, on repair-test-3's routed patch
     - the repair steps only: repair with load groups and nets near the limit, routing, extraction, both checks
     - +17.3 (estimates before routing)
     - 0
     - +1.4 (estimates before routing)
     - 0
     - 7 router violations left after 64 iterations (48.2 min, 6 threads): shorts, end-of-line and cut spacing
       among patch nets beside the stall counters
     - FAIL: the repair's routing stopped the stage; extraction and the checks after it did not run
     - `stall-eco <stall-eco.rst>`_
   * - repair-test-5
     - ef92bea, on repair-test-3's routed patch
     - the repair steps only, with each buffer on a free site near its place
     - +17.3 (flow extraction, after the repair)
     - 0
     - +1.4 (FF, after the repair)
     - 0
     - 0 router violations (24.1 min, 6 threads, 21.9 GB)
     - PASS of the steps: both checks after the repair passed in both modes at both corners; 4 buffers moved 0 um,
       22 nets rerouted. Not yet the whole ``make patch-repair-selftest``
     - `stall-eco <stall-eco.rst>`_
   * - compact-1
     - 568f6e9 (working checkout)
     - sign-off preview of the compact 770 MHz layout
     - +17.3 (sign-off)
     - 0
     - +4.6 (sign-off, FF)
     - 0 after 9 extra global-route iterations (33.4% of tracks, M2 54.6%)
     - 0 router violations (59.2 min, 8 threads, 21.6 GB); V7.AUX.1 at 7 cuts in a drawn window
     - die 135.864 x 130.680 um (17,755 um2), 60% at global placement, 62,940 cells; FAIL: 72 pins over the data
       slew limit, one clock pin at 63.9 ps, V7.AUX.1
     - `compact-1 <compact-1.rst>`_
   * - release-5 (compact)
     - fb3626f (clone of 85e882c, restarted at dc7c663 and fb3626f)
     - `make signoff-compact NUM_CORES=8 SIGNOFF_ARGS=--record`: both compact bins to sign-off
     - +16.7 at 1.2987 ns, +10.6 at 1.25 ns (sign-off)
     - 0
     - +4.6 (sign-off, FF)
     - 0 (33.4% of tracks, M2 54.6%)
     - 0 router violations; the detailed route copied from compact-1 after the OOM killer stopped the run's own
     - die 17,754.7 um2, 62,956 cells, 62.2%; SIGNOFF PASS on compact and compact800; 16 repair buffers, 25 Vt swaps
       for 800 MHz
     - `release-5 <release-5.rst>`_
   * - release-5 (1.2 bins)
     - dc7c663, on release-4's layouts
     - `make signoff NUM_CORES=4 SIGNOFF_ARGS=--record` with the three final layouts taken as built
     - +17.7, +12.4 and +17.0 (sign-off)
     - 0
     - +1.4 (sign-off, FF)
     - as release-4
     - as release-4
     - SIGNOFF PASS on base, eco800 and eco850; runs/signoff.csv unchanged; check-base11 OK
     - `release-5 <release-5.rst>`_
   * - repair-test-6
     - 59e0c29, on release-4's 1.1 base
     - `make patch-repair-selftest NUM_CORES=6`: patch without scan-enable buffers, check, repair, check again
     - +17.3 (flow extraction, after the repair)
     - 0
     - +1.4 (FF, after the repair)
     - 0
     - 0 router violations (patch 37.3 min, repair 24.8 min, 6 threads)
     - PASS: 76 slew misses a mode at the first check, 4 repair buffers, both checks passed after the repair
     - `stall-eco <stall-eco.rst>`_
   * - release-6
     - 8479e10 (clone), CI trial at 59ed82c
     - `make synth`, then `make signoff` and `make signoff-compact` side by side; stopped at global routing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - FAIL: global placement left 19 cells over 1.07% of the keep-out (standard outline); the frame of 80f5a8c fixed it
     - `release-6 <release-6.rst>`_
   * - release-7 (standard)
     - 80f5a8c to 92c0f8c (one clone, brought forward as fixes landed)
     - `make synth`, `make signoff NUM_CORES=7` (sign-off steps of base and eco800 from a script, `--record`)
     - +22.0 at 1.2987 ns, +16.8 at 1.25 ns (sign-off); 850 MHz round -33.5, not closed
     - 0
     - +1.1 (sign-off, FF)
     - 0 (26.0% of tracks, M2 46.6%)
     - 0 router violations (56 min, 7 threads, 23.0 GB)
     - 22,200 um2, 62,145 cells, 49.0%; SIGNOFF PASS on base and eco800; 42 closure swaps, 1 mesh via removed, 5 repair
       buffers in two rounds, 70 Vt swaps for 800 MHz
     - `release-7 <release-7.rst>`_
   * - release-7 (compact)
     - 80f5a8c to 92c0f8c (the same clone)
     - `make signoff-compact NUM_CORES=7 SIGNOFF_ARGS=--record`, repair round 3 resumed by hand
     - +0.05 at 1.2987 ns, -5.1 at 1.25 ns (sign-off)
     - 0
     - +1.3 (sign-off, FF)
     - 0 (33.4% of tracks, M2 53.0%)
     - 0 router violations (57 min of routing, 7 threads, 20.8 GB)
     - 17,754.7 um2, 62,324 cells, 61.7%; SIGNOFF PASS on compact, SIGNOFF FAIL on compact800 (setup); 9 closure swaps, 2 mesh vias removed, 33 repair buffers in three
       rounds, 24 Vt swaps, 2 resized and 1 moved for 800 MHz
     - `release-7 <release-7.rst>`_
