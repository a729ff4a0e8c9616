eco850-resize: the resize and buffer round at 1.176 ns, routed and signed off as a trial
=========================================================================================

The 850 MHz revision is released from a round of Vt swaps alone (run eco850-1). The round's other path, which
resizes and buffers and therefore legalizes and routes again, had routed once on the closure-1 layout (run
eco-resize-1) but had never been run on the released layout or signed off. This trial ran it on the same start as
eco850-1, the final 770 MHz layout of release-1, with the committed scripts at commit f4f16d1 and the Makefile's
own recipe, in a build folder of its own::

    ECO_SEQUENCE=sizeup,buffer,vt_swap make eco850 NUM_CORES=8

Sizing comes first in the sequence, so the resizer reaches for a larger cell before a faster threshold, and buffering
is tried on the high-fanout drivers (``prepare_valid`` to the pop windows, ``rob_commit_valid``) that the endpoint
classes point at. The result is not a released bin; it tells whether the path can carry a future grade.

Round
-----

From the round's log::

    ECO before: setup WNS -105.8 ps TNS -8191.8 ps, hold WNS 2.3 ps TNS 0.0 ps
    [INFO RSZ-0051] Resized 128 instances: 71 up, 0 up match, 0 down, 57 VT
    ECO repaired: setup WNS 10.7 ps TNS 0.0 ps, hold WNS 2.3 ps TNS 0.0 ps
    ECO cells: 48 Vt swaps, 59 resized, 0 buffers added, 0 removed, 22 moved, 0.03% of 64727 moved or added
    ECO nets rerouted: 577 (565 on 238 cells in the runs of 107 changed cells, 12 cut on a pin)
    ECO route: 0 violations, every net routed: 1
    ECO route attempt 1: 28.8 min
    ECO after, mode func: setup WNS 8.4 ps TNS 0.0 ps, hold WNS 2.3 ps TNS 0.0 ps

Setup was met before routing (+10.7 ps on the start's extraction with estimates on the changed nets), so the new
routing gate let the round go on. Detailed routing ran once, in 28.8 minutes at 8 threads with a peak of 22.3 GB, and
ended with 0 violations. No DRT-1231 came up.

The buffer move inserted nothing. The resizer printed ``RSZ-0075 makeBufferedNet failed`` 66 times, among them for
``prepare_valid``, the driver of the pop windows' worst paths, as it did at 1.25 ns in run eco-resize-1. The same
warning is reported against OpenROAD in the issue titled "Investigate [WARNING RSZ-0073] and [WARNING RSZ-0075]"
for incremental repair after global routing. We did not trace it in the resizer's sources.

Sign-off
--------

``signoff run signoff/narva_prn.toml -D variant=eco850`` on the trial's build failed on one group besides
``record`` (which wants a released row)::

    FAIL  electrical   9 of 13 items passed
            fail slew/func/SS: 16 pins over; worst core.prepare.input_src_index[108]$_DFF_P_/SE 0.3258 ns (at most 0.32)
            fail slew/func/FF: 18 pins over; worst core.prepare.input_src_index[108]$_DFF_P_/SE 0.3297 ns (at most 0.32)
    SIGNOFF FAIL narva_prn-eco850 (not signed off): 28 passed; failed: electrical, record

Every other group passed: setup +11.9 ps at SS, hold +2.29 ps at FF, equivalence to the synthesized netlist, the
frozen table with 0 changes, 22 cells moved against the bound of 1,851, 0 router violations, DRC and LVS, and IR drop
VDD 2.45% and VSS 2.22%.

The failing pins are the scan enables of prepare-stage flops on one branch of the ``scan_en`` tree, ``net9905``,
which a BUFx10 drives into 74 loads. At the base the worst data slew in the block is 308.1 ps (run release-1), 11.9 ps
under the limit, on the same kind of pin. Its driver is unchanged. The net either reaches a changed cell or a
row of abutting cells that holds one (we did not check which), so the round took its wires off and routed it again. Its wire came out
longer (the router's length figure went from 1794 to 1814) and the slew at its far pins passed 320 ps. The round
repairs setup and hold only, and it does not time slew after routing, so nothing caught it before sign-off.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure at 1.176 ns
     - Vt-swap round (eco850-1, released)
     - Resize round (this trial)
   * - Setup WNS, round's extraction (ps)
     - +10.0
     - +8.4
   * - Setup / hold, sign-off (ps)
     - +15.3 / +2.25
     - +11.9 / +2.29
   * - Cells changed
     - 104 Vt swaps
     - 48 Vt swaps, 59 resized, 0 buffers
   * - Cells moved or added
     - 0
     - 22 (bound 1,851)
   * - SLVT share (``make check-final``)
     - 0.6% (371)
     - 0.5% (323)
   * - Nets rerouted
     - 0
     - 577
   * - Sign-off
     - every check but ``record``
     - fails data slew on 16 pins (325.8 ps)

The Vt-swap round is better on every count here and moves nothing, so it stays the released round. The resize path
now routes clean on the released layout, but it is not signed off: it rerouted a high-fanout scan-enable net whose
slew had little margin, and it has no slew repair after routing.

Not done
--------

* The slew miss was not repaired. Two changes would address it, and neither was tried: keep the wires of a net
  whose own pins did not move or change, or run ``repair_design`` on the rerouted nets and route again.
* No buffer was inserted, so routing after buffering is still untried on this layout.
* The trial's slack before and after by mode and corner was not recorded with ``eco850-record``.
