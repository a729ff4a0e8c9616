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
warning is reported in OpenROAD's bug tracker, in the report titled "Investigate [WARNING RSZ-0073] and [WARNING RSZ-0075]"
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

Second trial: keeping the slow net's wires
-----------------------------------------

The miss came from a net whose own pins did not change, so the second trial kept the wires of every such net on a
changed run whose worst slew at the start was within 10% of the 320 ps limit, and left it to the router's retry to
take one back in if a pin lost its access point. This change was run from the trial's own checkout and is not in
the repository; it was, against commit e460d5d::

    diff --git a/eco/timing_round.tcl b/eco/timing_round.tcl
    index be629a4..6581d24 100644
    --- a/eco/timing_round.tcl
    +++ b/eco/timing_round.tcl
    @@ -226,15 +226,38 @@ proc reroute {net} {
     foreach name $touched {
       foreach iterm [[$block findInst $name] getITerms] { reroute [$iterm getNet] }
     }
    +# A net that only passes along such a run, with no pin on a changed cell,
    +# keeps its wires when its slew is within 10% of ASAP7's 320 ps limit, because
    +# a new route can come out longer. The router's retry takes it back in if a pin
    +# of it loses its access point.
    +set slew_keep 288.0
    +set kept_for_slew {}
    +proc worst_slew {net} {
    +  set worst 0.0
    +  foreach iterm [$net getITerms] {
    +    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    +    if {$pin eq ""} continue
    +    set slew [get_property $pin slew_max]
    +    if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
    +  }
    +  return $worst
    +}
     foreach name [dict keys $affected] {
       set inst [$block findInst $name]
       if {$inst eq "NULL"} continue
       foreach iterm [$inst getITerms] {
         set net [$iterm getNet]
    -    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { reroute $net }
    +    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $rerouted [$net getName]]} continue
    +    if {[dict exists $kept_for_slew [$net getName]]} continue
    +    if {[worst_slew $net] > $slew_keep} {
    +      dict set kept_for_slew [$net getName] 1
    +      continue
    +    }
    +    reroute $net
       }
     }
     set run_nets [dict size $rerouted]
    +puts "ECO nets kept for slew: [dict size $kept_for_slew] on the runs, worst slew above $slew_keep ps"
     
     # The first iteration of the detailed router splits a wire at the edges of its
     # routing windows. A piece cut on top of a pin, with a truncated end on a

The repair was the same as in the first trial. One net was kept (576 rerouted instead of 577)::

    ECO nets kept for slew: 1 on the runs, worst slew above 288.0 ps
    ECO nets rerouted: 576 (564 on 238 cells in the runs of 107 changed cells, 12 cut on a pin)

Detailed routing did not converge. The violations fell to 3 by the 18th iteration and then rose again as the router
ripped up more widely, to 127, 286 and finally 202 after all 64 iterations, most of them end-of-line keep-outs on M2
(114) and M3 (18)::

    Error: route_round.tcl, 79 ECO: detailed routing left 202 violations, every net routed: 1
    ECO route attempt 1: 33.9 min

The kept net's fixed wires next to the changed cells' pins leave the router no legal way in, which is what the run
rule was written for (run eco-resize-1). So the rule stays, and a slew miss on a rerouted net has to be repaired
after routing, for example by sizing up its driver in a second round, which was not tried.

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

* The slew miss was not repaired. Keeping the net's wires (second trial) stopped the router; repairing the slew
  after routing, with ``repair_design`` or a larger driver in a second round, was not tried.
* No buffer was inserted, so routing after buffering is still untried on this layout.
* The trial's slack before and after by mode and corner was not recorded with ``eco850-record``.
