release-7: release 1.4, every bin placed and routed anew from one netlist
=========================================================================

Release 1.4 carries the compare of flush points by position into every bin. One clone at
``/var/cache/narva-prn/rel17`` with an empty build folder and the locked limits beside it (from 14:23 on; the base's
full run before that found no lock, and ``signoff run ... --only lock`` then passed for it) ran the whole chain. It
started at commit 80f5a8c and was brought forward (``git pull``) six times while it ran (5c773f9 at 12:27, 7eca0ca
at 13:11, 27b5e10 at 14:07, 8894519 at 14:30, a24ead7 at 14:32, 92c0f8c at 15:13), each time to go on from the stage
that a fix changed; every stage before that point has inputs that the later commits leave unchanged, or, for
``eco/route_round.tcl``, a change that was shown not to touch it (below). The commits and what they changed are
below, in order. 7 threads a flow, both outlines side by side. The scripts named below as in the clone's folder
(``/var/cache/narva-prn``) are operating scripts of this run and are not in the repository.

Timeline
--------

* 10:38 clone of 80f5a8c, ``make synth NUM_CORES=7`` (1 min 57 s; the same netlist as run release-6, database sha1
  8f2919c5bf0e435fca62), then ``make signoff`` and ``make signoff-compact`` side by side from 10:40 with one lock
  file for routing steps.
* Global routing: standard 26.0% of the tracks (M2 46.6%), compact 33.4% (M2 53.0%), no overflow in either.
* 10:55 to 11:51: the standard detailed route, 3,370 s, peak 23.0 GB. At 10:57 the lock file was renamed, so that
  steps after the two detailed routes took a new lock and the standard closure did not wait an hour behind the
  compact route; the two detailed routes still ran one after the other.
* 11:51 to 13:40: the compact detailed route, 6,531 s of wall time of which 52 minutes stopped (SIGSTOP, 12:03 to
  12:14, 12:41 to 13:06 and 13:12 to 13:28) while a standard repair route ran, because both need about 21 GB of the
  machine's 47; peak 20.8 GB.

Standard outline
----------------

The closure round on the routed layout (40 s of timing on its own extraction)::

    ECO before: setup WNS -8.2 ps TNS -21.0 ps, hold WNS 1.1 ps TNS 0.0 ps
    ECO cells: 42 Vt swaps, no cell added, moved or resized
    ECO after, mode func: setup WNS 10.5 ps TNS 0.0 ps, hold WNS 1.1 ps TNS 0.0 ps

The last-violation stage removed the mesh via that releases 1.2 and 1.3 kept in the standard outline::

    grid vias: VDD via at (158.488, 122.010) removed
    grid vias: 463887 V7 and V8 cuts checked, 1 vias removed

and its first check listed three register clock pins over 60 ps at SS::

    PATCH CHECK func: 5921 clock pins, worst slew 68.1 ps, 3 over 60 ps
    func	clock_slew	slow	core.rename.rename_checkpoint_slot[0]$_DFF_P_/CLK	-7.98

The repair gave each a BUFx12 beside it (3 buffers, 58 nets rerouted, 14.9 min of routing, 0 violations), after
which every clock pin was within 60 ps (worst 50.0 ps), but the check listed a hold miss the round had made::

    PATCH CHECK func fast: setup WNS 220.8 ps, hold WNS -4.1 ps
    func	hold	fast	core.rename.rename_checkpoint_slot[1]$_DFF_P_/SI	-4.11

The buffer at slot 1's clock pin delays slot 1 against slot 0, which drives its scan input. At 80f5a8c the stage had
one round, so it stopped. Commit 5c773f9 gives it a second round for what the first round's check lists. The chain
was brought to 5c773f9 and ``make signoff`` started again at 12:27 from the closure stage: closure, checks and round 1
came out as before, and round 2 put two BUFx2 at the scan input, but its route left 5 of 21 nets unrouted::

    [WARNING ODB-0232] Net clknet_leaf_52_clk_core_regs is not routed.
    ECO route: 0 violations, every net routed: 0

Their wires had been taken off, and the incremental global route had written no guides for them. Commit 7eca0ca
makes ``eco/route_round.tcl`` find such nets before routing and route the design globally again where there are any.
Run on the two databases that the router had started from, the new code found the 5 nets in round 2's and none in
round 1's, so round 1 routes as it did. To save its 25 minutes, the stage was resumed by hand at 13:12 from round 1's
routed database with round 2's commands of the 7eca0ca recipe (``resume_round2.sh`` in the clone's folder, the repair
record cut back to round 1's three lines first)::

    ECO route: 5 nets without wires or guides (_004837_ _005885_ clknet_leaf_52_clk_core_regs net10526 _057150_), global routing again
    ECO route: 21 nets to route, 62315 kept as routed
    patch repair route attempt 1: 14.4 min
    PATCH CHECK func fast: setup WNS 220.7 ps, hold WNS 1.1 ps
    PATCH CHECK func: 5921 clock pins, worst slew 50.0 ps, 0 over 60 ps
    PATCH CHECK PASS func
    PATCH CHECK PASS shift

and its result was copied to ``5_2_route.odb`` as the recipe does. ``make signoff`` then built the final layout and
the 800 MHz revision::

    ECO before: setup WNS -17.2 ps TNS -207.4 ps, hold WNS 1.1 ps TNS 0.0 ps
    ECO cells: 70 Vt swaps, no cell added, moved or resized
    ECO after, mode func: setup WNS 5.3 ps TNS 0.0 ps, hold WNS 1.1 ps TNS 0.0 ps

The 850 MHz round waited for the lock behind the compact closure's route; its wait was stopped at 13:55 and
``make signoff`` restarted with a lock of its own (``drt2.lock``). The round stopped before routing::

    ECO before: setup WNS -91.2 ps TNS -9285.4 ps, hold WNS 1.1 ps TNS 0.0 ps
    [INFO RSZ-0051] Resized 258 instances: 6 up, 0 up match, 0 down, 252 VT
    ECO repaired: setup WNS -33.5 ps TNS -131.1 ps, hold WNS 1.1 ps TNS 0.0 ps
    ECO STOP: setup is not met before routing, so the round is not routed

The worst endpoints are the prepare stage's map-select registers (``prepare_map_select[97]`` at -91.2 ps before the
round). A trial at 27b5e10 let the round size cells up first (``ECO_SEQUENCE=sizeup,vt_swap``)::

    [INFO RSZ-0100] Repair move sequence: SizeUpMove VTSwapSpeed
    [INFO RSZ-0051] Resized 236 instances: 111 up, 0 up match, 0 down, 125 VT
    ECO repaired: setup WNS -33.4 ps TNS -131.1 ps, hold WNS 1.1 ps TNS 0.0 ps

It gained nothing, so a24ead7 keeps the round at Vt swaps and takes the 850 MHz bin out of ``make signoff`` and
``make handoff``: release 1.4 has no 850 MHz bin.

The steps of ``make signoff`` for the two standard bins then ran from a script with the same commands
(``standard_signoff.sh`` in the clone's folder), since ``make signoff`` still named the 850 MHz bin at 27b5e10::

    sim_four_state: PASS
    check_floorplan: 14 passed, 0 failed, 0 skipped              (global placement: 9 cells over 0.61% of the keep-out)
    PASS scan_chains: lengths 833 834 834 833 834 834 834 68;    (both layouts)
    sim_scan_shift: PASS, every chain shifts in 77 s             (both layouts)
    check_final: PASS, 0 failed                                  (SLVT 313 and 383 of 62145 logic cells)
    SIGNOFF PASS narva_prn-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS narva_prn-eco800: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    make signoff: PASS (base, eco800)

Both runs passed ``--record``, which wrote the two bins' rows of runs/signoff.csv. The base's run found no
``../shared/lock`` beside the clone, which was then linked; ``signoff run ... -D variant=base --only lock`` passed.

Compact outline
---------------

At 7eca0ca the compact closure round found one hold miss, at the register that samples ``rob_flush_walk``::

    ECO before: setup WNS 3.7 ps TNS 0.0 ps, hold WNS -5.3 ps TNS -5.3 ps
    core.recovery.flush_walk$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  223.08  217.73   -5.35 (VIOLATED)
    ECO cells: 9 Vt swaps, 0 resized, 126 buffers added, 0 removed, 0 moved, 0.19% of 64938 moved or added
    ECO nets rerouted: 821 (810 on 397 cells in the runs of 135 changed cells, 11 cut on a pin)

Its ``repair_timing -hold`` buffered every endpoint under the 10 ps margin, and the route of the 821 nets did not
converge: 637 violations from the 5th to the 64th iteration (468 end-of-line keep-out, 59 end-of-line spacing, 55
metal spacing, 48 shorts, 7 cut spacing), 44 minutes, after which the round stopped. Commit 8894519 runs the closure
round with a hold margin of -1000 ps, so that it swaps Vt only and leaves hold to the last-violation stage; the
standard closure had hold at +1.1 ps and never reached that repair. The clone was brought to 8894519 and
``make signoff-compact`` started again at 14:30 from the closure stage::

    ECO cells: 9 Vt swaps, no cell added, moved or resized
    ECO after, mode func: setup WNS 12.1 ps TNS 0.0 ps, hold WNS -5.3 ps TNS -5.3 ps
    grid vias: 377357 V7 and V8 cuts checked, 2 vias removed
    PATCH CHECK func fast: setup WNS 202.8 ps, hold WNS -5.3 ps
    PATCH CHECK func: 5921 clock pins, worst slew 62.5 ps, 5 over 60 ps
    PATCH CHECK FAIL func: hold at fast, 5 clock pins over 60 ps, 19 slew violations

Round 1 put in 16 buffers (8 on ``net8649``, a net of 105 loads, one on ``_000104_``, 2 at the hold pin and
5 beside clock pins of the recovery unit's ``apply_row`` and ``apply_slots`` registers), rerouted 133 nets and routed
in 13.7 min. Its check then listed 4 hold misses at registers whose clock pins it had buffered (worst
``core.recovery.apply_row[4]`` D, -8.6 ps) and 3 more clock pins at up to 66.2 ps. Round 2 put in 14 buffers, found
53 rerouted nets without guides and routed the design globally again (the fix of 7eca0ca), routed in 13.7 min, and
left one hold miss::

    PATCH CHECK func fast: setup WNS 203.6 ps, hold WNS -6.1 ps
    PATCH CHECK func: 5921 clock pins, worst slew 52.5 ps, 0 over 60 ps
    func	hold	fast	core.recovery.apply_slots[6]$_DFF_P_/SI	-6.11

At 8894519 the stage had two rounds, so it stopped. Commit 92c0f8c allows three. The clone was brought to 92c0f8c and
round 3 was resumed by hand at 15:13 from round 2's routed result with the recipe's round-3 commands
(``resume_compact_round3.sh`` in the clone's folder), the repair record holding rounds 1 and 2's 30 lines:
::

    patch repair: 3 buffers, 27 nets rerouted (14 kept wires crossed a buffer)
    ECO route: 10 nets without wires or guides (_003462_ _003467_ ...), global routing again
    patch repair route attempt 1: 14.3 min
    PATCH CHECK func slow: setup WNS 12.1 ps, hold WNS 13.0 ps
    PATCH CHECK func fast: setup WNS 203.5 ps, hold WNS 1.3 ps
    PATCH CHECK func: 5921 clock pins, worst slew 52.5 ps, 0 over 60 ps
    PATCH CHECK PASS func
    PATCH CHECK PASS shift

and its result was copied to ``5_2_route.odb``; ``make signoff-compact`` then built the final layout and the 800 MHz
revision:
::

    ECO before: setup WNS -9.8 ps TNS -27.6 ps, hold WNS 1.3 ps TNS 0.0 ps
    ECO cells: 24 Vt swaps, 2 resized, 0 buffers added, 0 removed, 1 moved, 0.00% of 64971 moved or added
    ECO nets rerouted: 249 (240 on 90 cells in the runs of 26 changed cells, 9 cut on a pin)
    ECO route: 240 nets without wires or guides (_000092_ _000481_ ...), global routing again
    ECO route: 0 violations, every net routed: 1
    ECO route attempt 1: 14.8 min
    ECO after, mode func: setup WNS 7.2 ps TNS 0.0 ps, hold WNS 1.3 ps TNS 0.0 ps

Two of the round's moves changed a footprint, so the round legalized and routed; 240 of its rerouted nets had no
guides after the incremental global route, and the fix of 7eca0ca gave them guides. When ``make signoff-compact``
reached its own scripts (15:57) it was stopped and started again with ``SIGNOFF_ARGS=--record``, because without it
the ``record`` check would have compared the new layouts with release 1.3's rows of runs/signoff.csv; it found both
layouts built and ran the own scripts and both sign-offs::

    check_floorplan: 14 passed, 0 failed, 0 skipped              (global placement: 6 cells over 0.24% of the keep-out)
    PASS scan_chains: lengths 833 834 834 833 834 834 834 68;    (both layouts)
    sim_scan_shift: PASS, every chain shifts in 62 s             (60 s on the 800 MHz layout)
    check_final: PASS, 0 failed                                  (SLVT 306 and 330 of 62324 logic cells)
    SIGNOFF PASS narva_prn-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  slack        35 of 36 items passed, 185 s
            fail setup/func/SS: -0.005121 ns (at least 0), rob_flush_group[1] to core.recovery.flush_checkpoint$_DFF_P_/D; 2 of 12948 endpoints miss, by 0.006699 ns in all
    SIGNOFF FAIL narva_prn-compact800 (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record
    make signoff-compact: FAIL: signoff:compact800

The 770 MHz layout's worst setup path at SS is the same input path, with +0.049 ps (``rob_flush_group[0]``), where
the flow's own check read +12.1 ps; at 1.25 ns the input's 55% budget takes 22 ps more of the path's time, and the
round, which read +7.2 ps, did not see the miss. The compact 800 MHz bin is therefore not handed over.

Hand-off and crossing offsets
-----------------------------

``make handoff-base handoff-eco800 handoff-compact``, ``check-handoff-*`` and ``check-lef-gds`` on the three bins
that signed off, and the three selftests::

    check_liberty_model: PASS: the models agree with sign-off within 15 ps at every compared port   (each bin)
    largest difference by port: 8.7 ps (standard, axi_arready setup at SS), 11.4 ps (compact, disp_group[0] setup at SS)
    check_lef_gds: PASS: ... 979 signal pins and VDD and VSS have 1036 RECTs equal to 1036 GDS pin shapes   (standard bins; compact 1024)
    check-handoff-selftest, check-lef-gds-selftest, crossing-offset-selftest: passed (each failed its bad input)

``make crossing-offset`` on the same three bins:

::

    base SS: clk_axi may arrive up to 188.3 ps late and 58.7 ps early
    base TT: clk_axi may arrive up to 135.9 ps late and 29.1 ps early
    base FF: clk_axi may arrive up to 104.5 ps late and 11.5 ps early
    eco800 SS: clk_axi may arrive up to 188.3 ps late and 58.7 ps early
    eco800 TT: clk_axi may arrive up to 135.9 ps late and 29.1 ps early
    eco800 FF: clk_axi may arrive up to 104.5 ps late and 11.5 ps early
    compact SS: clk_axi may arrive up to 172.3 ps late and 64.1 ps early
    compact TT: clk_axi may arrive up to 125.0 ps late and 35.4 ps early
    compact FF: clk_axi may arrive up to 96.2 ps late and 14.8 ps early

Where sign-off's own timing records the same path as the worst to its endpoint, the figures agree to its last digit:
``core_reset_sampled`` setup 974.5 ps at FF and 728.2 ps at SS, ``readback_data[1]`` setup 550.8 ps at SS (base).

