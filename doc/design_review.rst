=======================
Narva-PRN design review
=======================

The plan was checked against the requirements before design work began, in
independent reviews that worked concrete cases through it, recomputed its
budgets and reported only faults that could be shown. A second review of the
same kind covered the interface rules that settle what the plan
left open (S1 to S5). A third covered the later change that registers the
flush and checks it in the next cycle (F1 to F8), a fourth the change
that delays the internal core reset by two core edges (D1, D2), and a fifth
the plan of release 1.2, the stall counters made by a functional ECO (E1 to
E5), and a sixth the plan of release 1.3, the compact derivative (A1 to
A5). W1 to W4 come from the review of release 1.1, and T1 from the release
1.2 testbench. Each finding below is fixed
in the plan, in the interface specification or in the RTL, or was shown not
to hold on the RTL, except A5, which the release run met only in part. The
last row (M1) holds the one mutant that the sign-off
mutant check leaves alive, because no test can see it.

Bench runs are named by their plusargs (``+test=...``), and sign-off checks by
their group in ``signoff``. The result column is filled in from the run that
produced it. "Directed RTL test, handled" means that a directed test on the
RTL showed the case handled. For the F rows each such test was also seen to
fail once on a copy of the RTL with the fault put in, and the bench now holds
directed cases for them.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 16 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - At full rate a restore arrives while a younger group is already on
       ``disp_*``. Withdrawing it would need 55% in plus 45% out in one cycle,
       so it reaches dispatch, its tags are popped again after the head
       rewinds, and its writeback later clears the busy bit of the next owner.
     - high
     - The flush is checked in the next cycle, which squashes cycles 0 to 3
       at its end (see the F rows). The groups on ``disp_*`` in the flush
       cycle and the next are delivered and dropped by dispatch and the
       reorder buffer, and they are always younger than the flush point.
       Groups that reached the rename stage write their history rows.
     - ``+test=restore``
     - passes (``signoff`` bench, commit e48a088)
   * - R2
     - With 64 groups in flight, or three free flag tags, ``dec_ready`` is low
       and a walk to the youngest group with keep = 1 frees nothing. Commits
       were held until ``dec_ready`` returned, and nothing could move again.
     - high
     - Commit is a valid/ready transfer. ``rob_commit_ready`` is low during a
       walk and a core reset, and for one cycle after a flush that arrives
       during recovery or right behind another. A commit in the flush cycle is
       taken.
     - ``+test=walk``
     - passes (``signoff`` bench, commit e48a088)
   * - R3
     - A restore to (10, 3) with keep = 1 returns slots 4 to 7 of group 10
       through the head. A later, older walk still finds eight writers in row
       10 and moves the head back four too far, so live tags of group 8 are
       popped again. Squashed rows that were not written make it worse.
     - high
     - Undone slots have their write bits cleared through the history write
       mask, and each group that reached the rename stage writes its row,
       squashed or not, except as in F1. Its checkpoint write is dropped.
     - ``+test=walk``
     - passes (``signoff`` bench, commit e48a088)
   * - R4
     - One history column draws 17.1 mA a rail. Fed through stock M5 straps
       from both ends of its 112 um, it drops about 228 mV against a limit of
       21 mV.
     - high
     - Each SRAM gets M5 and M6 straps over its whole area, tied to its M4
       pins and to the mesh, with enough M6 tracks left for the east pins.
     - ``signoff`` grid and ir
     - grid passes; ir misses on VDD, 3.69% (25.8 mV) at the east history column, listed in signoff/pending (run first-pass)
   * - R5
     - A restore names group 20, which has no checkpoint. The valid bit comes
       from the SRAM a cycle after the squash must be decided. A flush outside
       the groups in flight, or a commit with none in flight, corrupts the
       lists.
     - medium
     - Checkpoint valid bit and slot in 64 x 4 flops, looked up in the flush
       cycle with the groups in flight and checked in the next. An invalid
       flush or commit is dropped whole and sets a sticky error bit readable
       over AXI.
     - ``+test=errors``
     - passes (``signoff`` bench, commit e48a088)
   * - R6
     - With 14 free flag tags and 8 owed, a group with no flag writer waited
       behind a fixed reservation of eight until older writers committed,
       although its registers were free. Latency from the handshake hid it.
     - medium
     - ``dec_ready`` judges the demand of the group held on the link in the
       cycle before, and eight only when no refused group was there. Latency
       counts from the first cycle with ``dec_valid`` high.
     - ``+test=lists``, ``FIGURE latency_cycles``
     - passes (``signoff`` bench, commit e48a088), largest latency 5
   * - R7
     - With 64 flag registers, eight flag writers a group and a commit
       distance of 10 need about 120 tags against 55 usable, which sustains
       about half of one group per cycle.
     - medium
     - 128 flag registers with 7-bit tags. The plan derives the sustained
       commit distance of both lists.
     - ``+test=flag_heavy``
     - passes, ``flag_group_rate_pct`` = 100 (``signoff`` bench, commit e48a088)
   * - R8
     - A netlist at -60 ps against 1.2987 ns passes a 5% gate and is at
       -109 ps against 1.25 ns, more than the ECO rounds can recover.
     - medium
     - The RTL is frozen only when placed slack at SS against 1.25 ns is
       -62.5 ps or better, with the 1.2987 ns figure beside it.
     - placed timing run in runs/
     - place-1 missed it (-112.8 ps at 1.25 ns on the AXI readies, core paths +23.0 ps); the AXI ready fix is in place-2
   * - R9
     - Ideal feed points on a 40 um grid on M9 hide the drop that the core's
       grid adds between its bumps and this block, and the levels' drops add.
     - medium
     - Each rail is fed only at bump sites, one point a rail on a 50 um pitch
       with VDD and VSS staggered. The 3% limit is this block's own drop, and
       the integration notes state the model.
     - ``signoff`` ir
     - misses on VDD, 3.69% with each bump as a 16 um pad, VSS 1.61% (run first-pass); listed in signoff/pending
   * - R10
     - The free-list banks are clock-gated by the push, which is off during
       reset. They keep stale tags while the map returns to tags 0 to 16, so
       the first pops can return a mapped tag.
     - low
     - Each clock-gate enable includes its domain's synchronous reset.
     - ``+test=reset_core``, ``+test=reset_both``, ``signoff`` gatesim
     - bench runs pass (commit e48a088); gatesim passes 22 of 22 on the synthesis and final netlists (run first-pass)
   * - R11
     - Slicing a flag tag bus as ``[8s+7:8s]`` puts slots 6 and 7 off the bus,
       and ``[5s+4:5s]`` contradicts source 3s+j.
     - low
     - A single rule, by which field i of a bus of W-bit fields is
       ``[W*i+W-1 : W*i]``.
     - ``+test=random``
     - passes (``signoff`` bench, commit e48a088)
   * - R12
     - A setup uncertainty of 38.9 ps is 0.06 ps under 3% of 1298.7 ps.
     - low
     - 39.0 ps on ``clk_core`` and 78.0 ps on ``clk_axi``, in the locked limits.
     - ``signoff`` sdc
     - passes (``signoff`` sdc, early run in CI at commit 12e2009)
   * - S1
     - After idle cycles on the link the demand term was zero. An
       eight-writer group arriving next could then be accepted with three
       free tags.
     - high
     - Eight writers are assumed unless a valid group was refused in the cycle
       before.
     - ``+test=lists``
     - directed RTL test, handled; bench run passes (commit e48a088)
   * - S2
     - An older walk arriving during a restore walked from the old youngest
       group and left mappings of squashed groups in the map.
     - high
     - The restore finishes its load, and a walk then runs from the restored
       group back to the new point, with commits held.
     - ``+test=walk``
     - directed RTL test, handled; bench run passes (commit e48a088)
   * - S3
     - A group waiting on the link when a flush arrives had no defined
       outcome. Its demand could be stale once recovery ended.
     - medium
     - A flush cancels an unaccepted group. Decode may withdraw or replace it
       in the next cycle, and eight writers are assumed until a group has been
       held on the link in a cycle with no flush or recovery.
     - ``+test=lists``
     - directed RTL test, handled; bench run passes (commit e48a088)
   * - S4
     - During a recovery to (G, k) with keep = 1, a flush of (G, k) with
       keep = 0 compared equal by group and slot and was dropped. Slots 0 to k
       of G stayed mapped.
     - high
     - Flushes are compared by their first undone position, which includes
       keep.
     - ``+test=walk``
     - directed RTL test, handled; bench run passes (commit e48a088)
   * - S5
     - ``rob_commit_ready`` stayed high during a core reset, so a commit sent
       then was taken by logic that discarded it.
     - medium
     - ``rob_commit_ready`` and ``dec_ready`` are masked by the internal core
       reset after their flops and are low from its first cycle.
     - ``+test=reset_core``
     - directed RTL test, handled; bench run passes (commit e48a088)
   * - F1
     - A restore (G, k) with k at most 6 at full rate. In the cycle after
       the check, the clear of the undone write bits of row G and the row
       write of the group renamed in the check cycle both need the one write
       port of register files k+1 to 7. If the row write won, a commit of G
       or a later walk across G would free or undo those slots a second time.
     - high
     - None needed. The clear wins the write port in all eight register
       files, and the row write is dropped. That group is squashed and its ID
       lies past the new tail, and its row is not read.
     - ``+test=restore``, ``+test=walk``
     - directed RTL test, handled; the bench's directed cases pass (commit e48a088)
   * - F2
     - A commit of G in the check cycle of its own restore or the next reads
       row G before the clear lands. It would free the old tag of an undone
       writer, which the restore maps again, or set bit 11 for a legal mask.
     - high
     - None needed. A read-correction register masks slots k+1 to 7 of such a
       read, and from the cycle after that the row is already cleared.
     - ``+test=restore``
     - directed RTL test, handled; the bench's directed cases pass (commit e48a088)
   * - F3
     - The target group of a restore commits during the restore, and the
       reorder buffer then flushes a younger group. Counted from the new
       oldest group, the younger flush looks older and would start a walk of
       about 63 stale rows.
     - high
     - None needed. The tail moves to the group after the target at the end
       of the check cycle. The younger group is then no longer in flight, and
       the flush sets bit 8 and is dropped. The target of a walk cannot
       commit, because ``rob_commit_ready`` is low throughout the walk.
     - ``+test=restore``
     - directed RTL test, handled; the bench's directed cases pass (commit e48a088)
   * - F4
     - A walk is extended by an older flush after it has read the row of its
       old target group. Nothing reads that row again, so the newly undone
       slots of that group stay mapped and their tags are lost.
     - high
     - None needed. The walk keeps its position as a row and a first slot,
       and an extension classified after the old target row was read reads
       that row again for the newly undone slots only.
     - ``+test=walk``
     - directed RTL test, handled; the bench's directed cases pass (commit e48a088)
   * - F5
     - An invalid restore arrives while the group in cycle 3 writes a
       snapshot. A snapshot read in the check cycle would take the single
       checkpoint port, and that group would keep its valid bit without its
       snapshot.
     - medium
     - None needed. The snapshot read in the check cycle is enabled only for
       a valid restore.
     - ``+test=errors``
     - directed RTL test, handled; the bench's directed cases pass (commit e48a088)
   * - F6
     - At 160 registers one eight-writer group a cycle holds only up to a
       commit distance of 8, not 12, and ``PRED_FREE`` reads 143 after reset,
       not 175, and ``CONFIG`` 160.
     - low
     - The plan and the interface specification give D = 8 for the predicate
       list and 6 for the flag list, 143 free tags and ``CONFIG`` 160. The
       sustained runs must keep their commit distance within these.
     - ``+test=workload``, ``+test=flag_heavy``, ``+test=axi``
     - passes (``signoff`` bench, commit e48a088)
   * - F7
     - A younger flush in F+1 to F+5 of a restore could be ignored or handled
       as a new flush. With ``dec_ready`` back in F+5, a group accepted then
       was squashed or kept, and decode could not tell which.
     - low
     - The interface specification gives the exact windows. A flush that
       arrives in F+1 or F+2 is compared with the target, one from F+3 on is
       a new flush, and no group is accepted before F+5.
     - ``+test=restore``
     - passes (``signoff`` bench, commit e48a088)
   * - F8
     - During recovery, a flush that names a group squashed by that recovery
       set bit 8 or not, depending on a tail-move cycle that was not stated.
       The interface specification called it legal and free of errors.
     - low
     - None needed in the RTL, which moves the tail at the end of each check
       cycle and always sets bit 8 for such a flush, at the end of the cycle
       after it arrives. The interface specification now states this rule.
     - ``+test=walk``, ``+test=errors``
     - directed RTL test, handled; the bench's directed cases pass (commit e48a088)
   * - D1
     - In shift mode ``test_mode`` is 1, so the reset pins reach the ready
       outputs through the reset bypass. The reset pins' maximum delay of
       1298.7 ps then meets the 3,000 ps shift output budget and misses by
       about 1.9 ns, on a path that only a tester drives.
     - medium
     - The maximum delay on the reset pins belongs to the functional mode,
       where it reaches only the synchronizers. In shift mode the tester
       holds both resets inactive, so the shift constraints hold the pins at 1.
       Giving them the 30% input budget instead (the first fix) left a hold
       miss of 37.0 ps from each pin into its synchronizer's first stage, a
       path that no shift cycle uses.
     - ``signoff`` slack and sdc in shift mode
     - first fix: shift setup and sdc passed, shift hold missed by 37.0 ps
       (run first-pass); with the pins held, see run closure-1
   * - D2
     - The flow's constraints leave ``test_mode`` free, so the flow times and
       repairs the reset bypass into ``axi_awready`` (-10.0 ps at 1.2987 ns
       after placement), a path that cannot occur in functional mode.
     - low
     - The flow's constraints hold ``test_mode`` at 0. ``scan_en`` stays
       free, so the scan enable tree is still timed and repaired.
     - next placement run in runs/
     - route-2 and first-pass were built with it; in first-pass sign-off's functional setup misses only at the
       writeback decoder, and shift-mode setup passes
   * - E1
     - With 64 groups in flight and no free flag tag, the oldest group
       commits in C and frees two flag tags. The RTL drops the in-flight
       count from C+1 and counts freed tags from C+3, so C+2 and C+3 are
       refused for the free list alone, while a model that takes the commit
       as late as the ranges allow splits them the other way.
     - medium
     - The sum of the two counters is exactly the refused cycles outside a
       reset, and the split is stated on the RTL's terms (in-flight count
       from C+1, freed tags from C+3, the flush and recovery cycles), a
       cycle of both kinds going to ``STALL_OTHER`` (interface
       specification, Stall counters).
     - ``+test=stalls``; every counter read in every run
     - handled: C+1 other, C+2 and C+3 free, C+4 accepted; every run checks
       every counter read exactly (run bench-12)
   * - E2
     - Copying the fan-in cones of the changed registers rebuilds the
       readback mux on the 136 map nets, and a cause flop copied the same
       way loads the decode inputs that missed by 46.1 ps at 850 MHz.
     - high
     - The patch keeps the 1.1 logic and adds to it: a counter select
       between the 1.1 D net of each readback register and its D pin, one
       cause flop fed from nets that already carry its terms, and a tapped
       net gains exactly one pin. ``equiv`` proves the result against the
       changed RTL's netlist.
     - the ECO record (taps, loads, nets rerouted); ``signoff`` equiv
     - taps and their loads in run stall-eco-1; no map net and no decode
       input other than ``dec_valid`` (one pin, after its port buffer) is
       tapped
   * - E3
     - Read-data bits 14, 15, 22 and 24 to 31 were 0 in every 1.1 register,
       so their readback and read data flops were removed and the outputs
       tied. They return as 11 core flops, 11 slave flops and 11 switching
       outputs.
     - medium
     - Every new flop is counted and named from the changed netlist. The
       slave's flops hang on its data clock and join chain 7, the 77 core
       flops join chains 0 to 6 (11 each), a port buffer goes on each output
       that starts switching, and the outputs leave the constant-output list.
     - chain check and scan shift simulation on each patched layout;
       ``signoff`` electrical (port buffers)
     - 88 new flops, 11 port buffers, 11 tie cells swept (run stall-eco-1)
   * - E4
     - The design description and the sign-off configurations name one RTL
       and one netlist, but the 1.1 start and the 1.2 bins need different
       ones.
     - medium
     - ``rtl/`` and the design description are release 1.2's. The 1.1 base
       is built from the RTL frozen at 5c20bb8, taken from the repository's
       history, in a folder where it sits at ``rtl/`` (plan, Stall counters
       by functional ECO).
     - ``make check-base11`` (final netlist and DEF against release-2's
       checksums)
     - handled: in run release-3 (a clean clone of 5a98c7d) the rebuilt
       base's final netlist and DEF matched release-2's checksums
       (``make check-base11``, within ``make signoff``). Since release 1.4
       every bin is built from the one RTL and netlist, and the 1.1 start,
       the patch and this check run only at commit 77f1c0f
   * - E5
     - Decode holds a valid group through a core reset. In the cycle that
       begins at H4 the internal reset is low but ``dec_ready`` is still 0
       by the reset rule, so a count gated by the reset net counts it.
     - medium
     - Each count is enabled by a flop that the core reset clears, and the
       counters never read the reset net for the enable.
     - ``+test=stalls`` (core reset with a group held throughout)
     - handled: both counters read 0 after the reset (run bench-12)
   * - W1
     - The review text said the plan was reviewed by people with no part in
       it, which the record cannot show.
     - low
     - The text now says what the reviews did.
     - this document
     - done
   * - W2
     - Run release-2 moved its checkout from cb40fd1 to f4f16d1 and 9cacdbf
       while it ran.
     - medium
     - The release 1.2 run is one clean clone at one commit, unchanged from
       ``make`` to the recorded runs/signoff.csv.
     - run release-3
     - done: one clone of 5a98c7d, unchanged from ``make signoff`` to the
       recorded runs/signoff.csv and the hand-off (runs/release-3.rst);
       repeated at f85b972 with the same record (run release-4)
   * - W3
     - A rerouted net can miss sign-off's data slew, as in run
       eco850-resize, and repair after routing was never tried.
     - medium
     - The patch stage ends with setup, hold, slew and capacitance checked
       in both modes at both corners on its own extraction
       (``eco/patch_check.tcl``), which lists every miss. On a slew,
       capacitance or hold miss ``eco/patch_repair.tcl`` buffers the pin by
       ``insert_buffer``, routes the change, and the check runs again and
       must pass; otherwise the flow stops.
     - ``make patch-repair-selftest`` (the patch without its scan-enable
       buffers, so that the first check fails on slew); ``signoff``
       electrical
     - done on the third attempt: ``make patch-repair-selftest`` passed at
       59e0c29 (run repair-test-6), with each buffer on a free site near its
       loads away from dense cells; 4 buffers, 0 router violations, both
       checks passed. Before it: repair-test-3, 11 pins of a rerouted net up
       to 2.5 ps over slew; repair-test-4, 7 router violations where a buffer
       was legalized into the stall counters (runs/stall-eco.rst). The same
       repair mended the compact layout (run release-5); its hold branch has
       not run in a routed case. The repair stays in the flow's
       last-violation stage of both outlines; its selftest builds the patch
       and runs only at commit 77f1c0f
   * - W4
     - The resizer's buffering inserted nothing on this layout (RSZ-0075).
     - medium
     - Every buffer of the patch is placed by the patch script: tap buffers,
       port buffers, and hold buffers by ``insert_buffer`` at their loads.
     - the ECO record
     - done: 20 tap, 11 port, 8 scan-enable and 151 hold buffers placed
       by the patch script (run release-3); the repair's buffers also by
       ``insert_buffer``
   * - T1
     - A walk that keeps slot 7 of its group G (keep 1) undoes nothing of G.
       The RTL then stops at row G+1, and a walk that undoes nothing reads
       no row, while the Walk section said that row G is read last. The walk
       ends a cycle early (three cycles for a walk that undoes nothing), so
       ``rob_commit_ready`` and ``dec_ready`` return earlier than stated.
     - low
     - The RTL, frozen since release 1.1, meets the Timing bounds there, so
       the Walk section and Flush during recovery now state the RTL's
       cycles, and the model follows them.
     - the bench's exact walk-end check (``+test=walk``, ``+test=restore``,
       ``+test=random``)
     - found by the release 1.2 bench, which failed these three runs on the
       old text; all 12 runs pass on the corrected one (run bench-12)
   * - A1
     - In the compact core the placer's free area is about 12,100 um². At
       the 1.2 density of 0.60 it takes about 7,280 um², but the 1.2 netlist
       needs about 8,300 um² at global placement, so global placement stops.
     - high
     - The derivative has its own target density of 0.68, set from the
       placer's free area (Narva-PRN plan, Compact outline).
     - the derivative's placement run, with the placer's free area and
       overflow in the record
     - done: free area 12,076 um², placed cell area 8,341 um² (minimum
       feasible density 0.68), overflow 0.099 at the end of global
       placement, 60% of the core; global routing without overflow, M2
       54.6% (run compact-1)
   * - A2
     - With the 1.2 mesh pattern (two VDD straps a period) the nearest VSS
       bump column lies 9 to 25 um west of the history columns' centres, and
       one VSS strap a period gives about 24 mV (3.5%) on VSS by a hand model
       calibrated on 1.2's VDD.
     - high
     - The derivative's M8 and M9 mesh has two VSS straps for each VDD strap,
       the VDD strap of each period centred on a checkpoint SRAM. The flow's
       grid analysis runs on the placed database before routing.
     - ``make grid-estimate`` on the placed compact layout with both patterns;
       ``signoff`` ir on both derivative bins
     - estimate on the placed layout (run compact-1): reversed pattern VDD
       2.26%, VSS 1.69%; 1.2 pattern VDD 1.35%, VSS 3.40%. The same estimate
       reads 2.08% and 1.95% on the 1.2 placed base, whose sign-off is 2.31%
       and 2.10%. Sign-off on the compact bins: VDD 2.44% and 2.50%, VSS
       1.88% and 1.92% (run release-5)
   * - A3
     - The common sign-off configuration fixes the 1.2 die width, core area
       and feed points, and included files cannot override each other, so a
       compact bin fails its width goal and its own feed points clash.
     - high
     - The outline goals and feed points moved into one file per outline
       (``signoff/outline_standard.toml``, ``signoff/outline_compact.toml``)
       that each variant's file includes. ``scripts/power_sources.py`` takes
       the core box and the mesh pattern.
     - ``make validate-signoff`` on all five variants (in CI); SIGNOFF PASS on
       the bins
     - done: all five configurations validate; a copy that includes both
       outline files fails validation (``power.sources.VDD is already set``);
       the generated 1.2 feed points equal the released ones; SIGNOFF PASS on
       the two compact bins at fb3626f and on the three 1.2 bins at dc7c663
       (run release-5), not at one commit
   * - A4
     - The floorplan check wants 1.3 to 1 and 46%, so ``make signoff`` fails
       on the compact outline.
     - medium
     - Each outline file gives its targets (ratio, utilization at global
       placement, largest die area), and the check takes those of the
       outline it is run with.
     - ``make check-floorplan`` on both outlines (CI);
       ``make check-floorplan-selftest`` (CI)
     - done: compact 14 of 14 pass (1.040 to 1, 17,754.7 um², 59.8%); the
       compact targets on the standard layout fail on ratio, die area and
       utilization (run compact-1)
   * - A5
     - Each detailed route peaks near 23 GB, and the two chains in series
       take about 6 h 50 min, too long for one run.
     - medium
     - The derivative has its own sign-off target
       (``make signoff-compact``), run in its own clean clone at the same
       commit as the 1.2 bins, with no two detailed routes at once and its
       thread count pinned on its own.
     - the release record
     - in part: ``make signoff-compact`` and ``make signoff`` ran in two
       clones with routes taken one at a time (``ROUTE_LOCK``), peaks 21.6
       and 20.6 GB; the compact route was stopped by the OOM killer when two
       sign-off runs shared the machine, and compact-1's identical route was
       copied in; the 1.2 bins were signed off again on release-4's layouts,
       not rebuilt (run release-5)
   * - M1
     - With slot 5's history read enable held at 1, that register file is
       read in every cycle. A history read is used in the next cycle only,
       and each commit and walk row makes its own read just before its use,
       so an extra read is overwritten before anything uses it. No port
       changes, only read power.
     - low
     - None in the RTL. A check on the register file's read enable against
       the read cycles of the plan (History buffer) cannot be written in the
       bench. Sign-off rejects a bench that reaches inside the design
       (``bench/inside``) and runs the bench on the flattened mutated RTL and
       on netlists, where the wrapper no longer exists.
     - no test; ``signoff`` mutants lists it
     - survivor; 29 of 30 over all modules and 20 of 20 in control logic
       caught (``signoff`` mutants, commit c0fef7a)
