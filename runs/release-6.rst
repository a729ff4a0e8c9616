release-6: first release 1.4 clone, stopped at global routing
=============================================================

Release 1.4 carries the compare of flush points by position (commit 8479e10) into every bin by a new run of both
outlines from one netlist. Before that commit the locked bench's new directed case failed on the RTL, as expected
(Verilator, ``+test=walk``)::

    BENCH FAIL cycle 5261: rob_commit_ready low in the cycle after a walk that ends in 5260 (flush in 5241 of group 12 slot 0 keep 0, 15 rows)
    BENCH FAIL: 12 model mismatches, 0 bench errors, 0 writeback visibility errors

and after it all 12 bench runs passed.

A clone of 8479e10 with an empty build folder ran ``make synth NUM_CORES=7`` (1 min 59 s), then ``make signoff`` and
``make signoff-compact`` side by side at 7 threads each with one lock file for routing steps. A CI trial in a second
clone of 59ed82c (``.ci/run``, ``NUM_CORES=2``, empty HOME) failed at the standard outline's floorplan check on the
global placement::

    FAIL keepout_cells: global placement: 19 cells cover 1.07% of it (under 1%) place9547 _095294_ _095330_ _095366_ _095402_
    check_floorplan: 13 passed, 1 failed, 0 skipped

The release clone's standard placement was the same (the same 19 cells; the compact one had 16 cells over 0.60%), so
both runs were stopped during global routing. Commit 80f5a8c adds a 1 um frame at 1% density around the keep-out
for global placement only. On the same floorplans it gave 9 cells over 0.61% (standard) and 6 cells over 0.24%
(compact), both checks 14 of 14, and the release was started again as run release-7.
