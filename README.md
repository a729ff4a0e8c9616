# Narva-PRN

Narva-PRN is the predicate rename unit of our server core. Each cycle it renames the predicate, first-fault and
condition-flag operands of a group of up to eight operations: decode hands a group over on a valid/ready link, and
four cycles later dispatch receives source, old-destination and new-destination tags with a ready bit for each
source. The reorder buffer commits and flushes groups, a checkpoint store of 64 snapshots restores the map after a
mispredicted branch, and a history buffer of old tags is walked on exceptions. An AXI4-Lite slave gives debug
readback. The block is hardened flat in ASAP7 with OpenROAD-flow-scripts and our own Tcl hooks, with 160 physical
predicate registers, 128 flag registers and 15 SRAM macros.

**Release 1.3 (the compact derivative) is signed off: `make signoff-compact` gave SIGNOFF PASS for the 770 MHz
compact layout and its 800 MHz revision (run release-5, runs/release-5.rst), from the 1.2 netlist placed and routed
again in 80% of the die area. The three bins of release 1.2 stay as released and were signed off again (SIGNOFF
PASS on each, the same recorded figures).** The compact chain is not one unbroken clean run: its detailed route was
stopped by the kernel's OOM killer and the route of run compact-1 (same global-route result, command and thread
count) was copied in, and the five bins were
not built in one clone at one commit (both below, and in the Status list).

![The compact 770 MHz layout, run release-5](runs/compact-base.png)

The compact 770 MHz layout of run release-5 (`make picture-compact`): the checkpoint SRAMs on the west edge, the two
history columns on the east edge and the sensor keep-out (dark square) north-east of centre, in a 135.864 x
130.680 um die. The 16 buffers of its last-violation repair are marked in green; eight of them sit in the cluster
at (38 to 42, 112 to 116) um, near the north edge, where one BUFx10 drove 128 loads.

## Release 1.3

The figures come from run release-5 at commit fb3626f (flow files; later commits change records and documents
only), from sign-off's report of each bin.

| Target | Specification or plan | Compact, 770 MHz | Compact, 800 MHz |
|---|---|---|---|
| Verdict | SIGNOFF PASS | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) |
| Die area | at most 17,760 um2 (80% of 22,200) | 17,754.7 um2: die 135.864 x 130.680 um, core 131.544 x 126.360 um | same |
| Outline | about 1.04 to 1, 60% at global placement | 1.040 to 1, 59.8% (floorplan check 14 of 14) | same |
| Sensor keep-out | 12 x 12 um at 60% of the core, no cells, no M1 to M3 | (75.086, 71.976) to (87.086, 83.976) um, none in the GDS | none |
| Setup, SS | 1.2987 / 1.25 ns | +16.7 ps | +10.6 ps |
| Hold, FF | at or above 0, both modes | +4.6 ps | +4.6 ps |
| Equivalence | the 1.2 netlist | `equiv` 6 of 6 | `equiv` 6 of 6 |
| ECO | Vt swaps, sizing, buffering; at most 1,888 cells moved | 6 Vt swaps (closure), 16 repair buffers | 25 Vt swaps, 0 moved |
| Static IR drop | at most 3% per rail | VDD 2.44%, VSS 1.88% | VDD 2.50%, VSS 1.92% |
| SLVT share | at most 28% | 0.5% | 0.5% |
| Power, workload at TT | | 104.2 mW | 106.8 mW |
| Clock-pin slew, TT | at most 60 ps | 38.4 ps | 38.4 ps |
| Port-register skew, clk_core | sign-off limit 64.9 / 62.5 ps | 57.3 ps | 57.3 ps |
| Scan chains | chains 0 to 6 within one flop | 833 834 834 833 834 834 834, chain 7 68; shift simulation passed | same |
| Routing | signals M1 to M7 | 0 router violations, 33.4% of the tracks at global route (M2 54.6%), 451,524 um | same |
| Hand-off | models against sign-off, LEF against GDS | within 12.0 ps, LEF = GDS (1,024 pin rectangles) | same |

## Release 1.2

Release 1.2 is the 1.1 base with the decode stall counters added by a functional ECO (picture of its base:
runs/stall-eco-base.png, `make picture-base12`). Run release-5 signed its three bins off again at dc7c663, on the
layouts of release-4, with SIGNOFF PASS on each and the same recorded figures; they were not rebuilt, and their
standard-outline flow files are unchanged in content (the standard floorplan database equals release-4's bit for
bit). The figures come from run release-3: a clean clone of commit 5a98c7d with an empty build folder, unchanged from
`make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` (which wrote runs/signoff.csv) to `make handoff check-handoff`. It
built the 1.1 base from the RTL frozen at 5c20bb8 (its final netlist and DEF matched release-2's checksums), the
patch, both revisions, the own scripts and the three sign-offs in 3 h 33 min on 8 threads. Every figure equals that
of the earlier development runs (stall-eco-3, eco800-12, eco850-12). Commits after 5a98c7d add the repair after
routing (`eco/patch_repair.tcl`) and move the patch's shared procedures to `eco/patch_procs.tcl`. Run release-4
repeated the release in a clean clone of f85b972 (`make signoff`, `make handoff`, `make check-handoff` and both
selftests): three SIGNOFF PASS, and the runs/signoff.csv that it recorded is byte-identical to release-3's. The
repair runs only where the patch check lists a miss, and this layout's check lists none; its changes after f85b972
(load groups, nets near the limit) come from its selftest runs repair-test-3 and repair-test-4
(runs/stall-eco.rst) and have not been through a release run, which would not run them on this layout.

| Target | Specification | 770 MHz base | 800 MHz revision | 850 MHz revision |
|---|---|---|---|---|
| Function | STALL_FREE, STALL_OTHER, CONFIG[31:28] = 1 | bench 12 runs, coverage 100% / 100%, mutants 29 of 30 (M1) | same netlist | same netlist |
| Verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Setup, SS | 1.2987 / 1.25 / 1.176 ns | +17.7 ps | +12.4 ps | +17.0 ps |
| Hold, FF | 8 ps uncertainty, at or above 0 | +1.4 ps (bank 6 `wd_in[8]`) | +1.4 ps | +1.4 ps |
| ECO | at most 1,851 cells moved | 976 added, 11 removed, 0 resized, 0 moved, 1,776 nets rerouted | 31 Vt swaps, 0 moved | 107 Vt swaps, 0 moved |
| Equivalence | against the changed RTL's netlist | `equiv` 6 of 6 | `equiv` passed | `equiv` passed |
| Scan chains | chains 0 to 6 within one flop | 833 834 834 833 834 834 834, chain 7 68 | same | same |
| SLVT share | at most 28% | 0.4% | 0.5% | 0.6% |
| Static IR drop | at most 3% per rail | VDD 2.31%, VSS 2.10% | VDD 2.36%, VSS 2.14% | VDD 2.44%, VSS 2.22% |
| Power, workload at TT | | 104.0 mW | 106.6 mW | 111.0 mW |
| Clock-pin slew, TT | at most 60 ps | 45.2 ps | 45.2 ps | 45.2 ps |
| Hand-off | models against sign-off, LEF against GDS | within 8.6 ps, LEF = GDS | same | same |

## Release 1.1

All figures come from run release-2 unless a cell names another run. It cloned the repository at commit cb40fd1 into
an empty build folder and ran `make final`. The checkout was brought to commit f4f16d1 while detailed routing ran,
before the closure round started; no file that an earlier stage reads differs between the two. `make signoff` then
ran at commit 9cacdbf (documentation changes only since f4f16d1): it built the 800 MHz and 850 MHz revisions, ran the
own scripts and sign-off on the three bins, and recorded runs/signoff.csv. The base layout is identical to
release-1's (same netlist, DEF and closure swaps). Commits after 9cacdbf change records and documents only. Timing
is sign-off's, on its own extraction, with 5% OCV. Paths and power through the SRAMs rest on their typical-only views
and are estimates.

| Target | Specification | 770 MHz base | 800 MHz revision | 850 MHz revision |
|---|---|---|---|---|
| Core clock | 770 MHz at freeze, 800 and 850 MHz by ECO revisions, SS, 0.63 V, 100 C | setup +16.9 ps at 1.2987 ns | setup +11.6 ps at 1.25 ns | setup +15.3 ps at 1.176 ns |
| Hold, both modes, SS/TT/FF | 8 ps uncertainty | +2.3 ps (FF) | +2.3 ps (FF) | +2.3 ps (FF) |
| RTL freeze gate | placed slack at 1.25 ns of -62.5 ps or better | +37.5 ps, RTL frozen at 5c20bb8 (run place-2) | | |
| Throughput, latency | one group a cycle, at most 5 cycles | `group_rate_pct` 100, `latency_cycles` 4 to 5 | same netlist | same netlist |
| Size | about 50,000 cells | 54,486 logic cells, 62,975 synthesized; 61,730 standard cells placed | 61,730 | 61,730 |
| Outline | about 1.3 to 1 at 46%, frozen at 22,201 um2 | die 169.884 x 130.680 um (22,200 um2), core 165.564 x 126.360 um | same | same |
| Sensor keep-out | 12 x 12 um, no cells, no M1 to M3 | none in the GDS (`make check-final`) | none | none |
| SLVT share | at most 28% | 0.4% (267 cells) | 0.5% (283 cells) | 0.6% (371 cells) |
| ECO round | Vt swaps, resizing, buffering; at most 3% of cells moved | | 16 Vt swaps, 0 moved, 0 added, equivalent to the frozen netlist | 104 Vt swaps, 0 moved, 0 added, equivalent |
| Routing | signals M1 to M7, power on M8 and M9 | 0 router violations, DRC and LVS pass | same | same |
| Static IR drop | at most 3% per rail | VDD 2.31%, VSS 2.10% | VDD 2.36%, VSS 2.14% | VDD 2.45%, VSS 2.22% |
| Power, sustained workload at TT | | 104.0 mW | 106.6 mW | 111.0 mW |
| Data slew, SS | sign-off limit 320 ps | 308.1 ps | 308.1 ps | 308.1 ps |
| Clock-pin slew, TT | sign-off limit 60 ps | 39.5 ps | 39.5 ps | 39.5 ps |
| Port-register skew, clk_core, SS | sign-off limit 64.9 ps (62.5 at 1.25 ns, 58.8 at 1.176 ns) | 28.0 ps | 28.0 ps | 28.0 ps |
| Coverage | 90% of lines and branches | 100% and 100% | | |
| Mutants | sign-off catch rates | 29 of 30, 20 of 20; one survivor (doc/design_review.rst, row M1) | | |

The SDC sets no `set_max_transition -clock_path`, so no own clock-slew script is needed; sign-off judges clock slew.

## Status

Closed in release 1.3 (run release-5, see above):
- the compact outline, selected by `OUTLINE=compact` (flow/outline_compact.mk) with its own work folder; every
  floorplan script finds its objects from the new core, and the 1.2 flow's results are unchanged (the standard
  floorplan database equals release-4's bit for bit);
- the outline drawn on the site grid (die 135.864 x 130.680 um, 17,754.7 um2), since the plan's 131.580 um core is
  cut back to 131.544 um by the rows (run compact-1);
- placement density 0.68 from the placer's free area of 12,076 um2 (A1); the M8 and M9 mesh reversed to two VSS
  straps for each VDD strap, with the grid estimate on the placed layout in the record (A2: VSS 3.40% with the 1.2
  pattern, 1.69% reversed; sign-off 1.88%); outline goals and feed points in one file per outline, the feed-point
  script taking the core box, all five configurations validated in CI (A3); the floorplan check taking the outline's
  own targets and failing on a bad outline (A4);
- a scripted last-violation stage on the routed compact layout: mesh vias outside their metal removed, both checks
  with every register clock pin held to 60 ps at SS, and the misses (72 slew pins on five nets, one clock pin)
  mended by `eco/patch_repair.tcl` with 16 buffers, checked again after routing;
- the 800 MHz revision of the compact layout by the release 1.1 round script (25 Vt swaps, none moved);
- chains, scan shift simulation, final-layout and floorplan checks on both compact layouts (`make signoff-compact`),
  and the integration notes' Compact derivative section;
- the repair after routing (W3), on its third attempt: each buffer on a free site near its loads, away from dense
  cells. `make patch-repair-selftest NUM_CORES=6` passed at 59e0c29 (run repair-test-6, on release-4's 1.1 base):
  the first check listed 76 slew misses a mode, the repair put in 4 buffers that moved 0 um and rerouted 22 nets,
  routed with 0 violations in 24.8 min, and both checks passed in both modes at both corners.

Closed in release 1.2 (run release-3, see above):
- the specification of the counters and the revision field (interface specification, Stall counters, Registers,
  Read values, Core reset), written before the RTL; the Walk section now states the RTL's cycles for a walk that
  keeps slot 7 of its group, which the new bench found (doc/design_review.rst, row T1);
- the RTL (`prn_stall_counters`, the cause flop, the counter select, the mapped range), the model and bench (12
  runs, a new `+test=stalls`, every counter read checked exactly in every run), coverage 100% of lines and branches,
  mutants 29 of 30 with M1 the only survivor, and the counters' wrap at 2^32 proved on the counter module
  (`make formal-stall-wrap`, seen to fail on a saturating copy);
- the functional ECO on the routed 1.1 base (`make base12`): patch synthesized alone, taps found by logic function,
  one pin per tapped net, 976 cells added and none moved, hold buffered and checked after routing for setup, hold,
  slew and capacitance in both modes at both corners; `equiv` proves the patched layout against the changed RTL's
  netlist, and `frozen` holds ports, pins, outline, clock tree and placement with the added sinks and swept ties
  listed;
- the 800 and 850 MHz revisions rebuilt from the patched base by the release 1.1 round script;
- the release run (W2), repeated at f85b972 after the patch stage's scripts changed (run release-4, same recorded
  figures): one clean clone of 5a98c7d through `make signoff SIGNOFF_ARGS=--record` (runs/signoff.csv),
  `make check-base11` (the rebuilt 1.1 base's final netlist and DEF equal release-2's checksums), `make handoff` and
  `make check-handoff` (models within 8.6 ps of sign-off at every compared port, each LEF equal to its GDS with 1,036
  pin rectangles, both selftests failed on their bad inputs);
- the patch check lists every miss: where it lists a slew, capacitance or hold miss,
  `eco/patch_repair.tcl` buffers by `insert_buffer`, routes the change, and the check runs again and must pass;
  `make patch-repair-selftest` builds the patch without its scan-enable buffers, so that the first check fails on
  slew (the repair passed it in release 1.3, above);
- the review findings E1 to E5, W1, W2 and W4 (doc/design_review.rst); the plan (Stall counters by functional ECO) and
  the integration notes (Registers, Pins, Scan) describe the change;
- the 1.1 base is built from the RTL frozen at 5c20bb8, taken from the repository's history; its synthesized
  database equals release-2's bit for bit.

Open:
- the compact chain of release-5 is not one unbroken clean run: the kernel's OOM killer stopped its detailed route
  while two preview sign-off runs shared the machine, and compact-1's route (same global-route result, command and
  thread count) was copied in; the run was restarted twice from the closure stage (after that kill, and after a
  missing free site, fixed in fb3626f). The five bins were not built at one commit: the compact bins at fb3626f, the 1.2 bins signed off at
  dc7c663 on release-4's layouts (A5 in part);
- the 1.2 bins' GDS holds one V7 array (7 cuts) standing 3 to 6 nm outside its M8 strap at (158.3 to 158.7, 122.0)
  um, in a window that sign-off's deck (48 of 238 windows) did not draw; found by a search of every V7 and V8 cut
  (run compact-1). The compact bins have theirs removed; the 1.2 bins are left as released;
- the last-violation stage has one repair round: a miss left after it stops the flow; the V7 arrays it removes are
  still drawn by the grid script, which has not been changed, so that the 1.2 floorplan stays as released;
- the repair after routing keeps weaknesses that its runs showed: its estimates before routing read repaired nets'
  slews 40 to 90% below the routed figures, a near-limit net without patch loads is not taken, the site score
  counts cell area only, and its hold branch has not run in a routed case;
- fast-corner hold is +1.4 ps into checkpoint bank 6's write data (+2.25 ps in release 1.1): the patch rerouted nets
  on that path; it stays at or above zero but the margin shrank;
- the hold buffers of the patch are counted at 8 ps each, which over-buffers: the new endpoints keep 28 to 59 ps at
  FF after routing;
- CI builds its early flow (through global placement) from the checkout's RTL, not from the frozen 1.1 RTL that the
  ECO starts from, because a CI clone need not hold the history; `.ci/run` passed in a clean clone of 5c73556 with
  an empty HOME in 19.0 min (3 threads a flow, both outlines side by side);
- the fast early Liberty models read up to 3.4 ps less hold than sign-off at the scan, decode and reorder-buffer
  inputs and up to 5.1 ps less at the write-back inputs (runs release-3 and release-4): pessimistic, within the hand-off check's
  limit;
- from release 1.1, still open: the resize and buffer path of the timing round is not used by a released bin; one
  mutant survives (M1); the flow's own shift timing reads the stock clock-gate views; 756 port-input hold buffers;
  the SRAM views are typical-only and count at 2.4 times the specification's SRAM power.

## Tools

The project needs, as installed on the build machine: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys, SymbiYosys, Verilator, Icarus Verilog, KLayout with its Python module,
and git with the repository's full history (the 1.1 base is built from it). Only the
ASAP7 platform of OpenROAD-flow-scripts is used.

## Use

The test command is `make ci WORK_HOME=build/ci`, which `.ci/run` calls. It runs the flow of
both outlines side by side through global placement (the standard outline from the checkout's RTL, the compact one
from the 1.2 netlist) with their own checks (supply grid, unconstrained endpoints, constraints that match nothing,
macros, floorplan and scan targets), the floorplan check on a bad outline and the final-layout check on a bad layout
(both must fail), `signoff validate` on every configuration, the four-state simulation,
`signoff run signoff/narva_prn.toml --only lock,design,bench,coverage,mutants` and `signoff run --early` on both
placed databases.

| Target | What it does |
|---|---|
| `make synth` ... `make route`, `make final` | the 1.1 base from the RTL frozen at 5c20bb8 (the ECO's start), each stage restarting from the stage that changed; `route` includes the closure round |
| `make synth12` | the changed RTL's netlist, `files.synth` of the release 1.2 bins |
| `make base12` | the functional ECO: the stall counters added to the routed 1.1 base, checked after routing |
| `make check-base11` | the rebuilt 1.1 base's final netlist and DEF against release-2's checksums (`check-base11-selftest` changes one byte and must fail) |
| `make formal-stall-wrap` | the counters' wrap at 2^32, proved with SymbiYosys (`formal-stall-wrap-selftest` must fail) |
| `make check-chains` | the scan chains of a final layout (`ODB=`) |
| `make picture-base12` | the picture above, from the patched base's final layout |
| `make signoff` | builds the three bins from the checkout, runs the own scripts on each final layout and `signoff` on each bin, and fails unless every verdict is SIGNOFF PASS |
| `make eco800`, `make eco850` | the 800 MHz and 850 MHz revisions from the patched base layout (`signoff ... -D variant=eco800` or `eco850` signs each off) |
| `make eco850-classes` | the base timed at 1.176 ns, every setup endpoint in a class, and the hold buffers on failing paths |
| `make handoff` | GDS, netlist, SPEF, LEF, an SDC per mode, late and early Liberty models per mode and corner, the power model and a MANIFEST, of each of the five bins (after `make signoff` and `make signoff-compact`) |
| `make check-handoff` | times the block through each Liberty model and compares the port slacks with sign-off's, and compares each LEF with its GDS (`check-handoff-selftest` and `check-lef-gds-selftest` show a bad model and a moved pin failing) |
| `make eco800-record`, `make eco850-record` | slack of each revision before and after its round, by mode and corner |
| `make check-floorplan`, `make check-final`, `make scan-sim` | the own checks on a database or GDS |
| `make OUTLINE=compact ...` | any stage of the compact outline, in build/compact (`make compact`, `make compact800` build its two bins) |
| `make signoff-compact` | builds the two compact bins, runs the own scripts on each and `signoff` on each, and fails unless both verdicts are SIGNOFF PASS |
| `make grid-estimate` | static IR drop per rail of the placed layout from the sign-off feed points |
| `make validate-signoff` | `signoff validate` on the configuration of every variant |
| `make picture-compact` | the picture above, from the compact base's final layout |
| `make ci` | the CI checks above |

Builds go to `build/`, which is best made a link to a folder outside the checkout. The thread count is pinned at 8
(`NUM_CORES`). A detailed route peaks near 22 GB: on a 48 GB machine, runs side by side must share a lock file
(`ROUTE_LOCK=`), and no sign-off run should share the machine with a route.
