# Narva-PRN

Narva-PRN is the predicate rename unit of our server core. Each cycle it renames the predicate, first-fault and
condition-flag operands of a group of up to eight operations: decode hands a group over on a valid/ready link, and
four cycles later dispatch receives source, old-destination and new-destination tags with a ready bit for each
source. The reorder buffer commits and flushes groups, a checkpoint store of 64 snapshots restores the map after a
mispredicted branch, and a history buffer of old tags is walked on exceptions. An AXI4-Lite slave gives debug
readback. The block is hardened flat in ASAP7 with OpenROAD-flow-scripts and our own Tcl hooks, with 160 physical
predicate registers, 128 flag registers and 15 SRAM macros.

**Release 1.2 (decode stall counters by functional ECO) is signed off: `make signoff` in one clean clone at commit
5a98c7d gave SIGNOFF PASS for the 770 MHz base with the change, the 800 MHz and the 850 MHz revision (run
release-3, runs/release-3.rst), and did again, with the same recorded figures, at commit f85b972 after the patch
stage's scripts changed (run release-4, runs/release-4.rst).** The counters went into the routed 1.1 base as 976 added cells with no cell moved,
and the two revisions were rebuilt from the patched base; `make handoff` and `make check-handoff` passed on the three
bins in the same clone.

![The 770 MHz base of release 1.2 with the added cells marked, run release-3](runs/stall-eco-base.png)

The 770 MHz base of run release-3 (`make picture-base12`): the checkpoint SRAMs on the west edge, the two history columns on the east edge
and the sensor keep-out (dark square) north-east of centre. The cells that the stall counters added are marked in
green: most sit beside the readback register and the AXI slave at the north-west, the cause flop and its logic
beside the decode flow control. The timing revisions keep every cell and wire of it in place.

## Release 1.2

The figures come from run release-3: a clean clone of commit 5a98c7d with an empty build folder, unchanged from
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
- the patch check lists every miss (W3, in part): where it lists a slew, capacitance or hold miss,
  `eco/patch_repair.tcl` buffers by `insert_buffer`, routes the change, and the check runs again and must pass;
  `make patch-repair-selftest` builds the patch without its scan-enable buffers, so that the first check fails on
  slew. The repair itself is open (below);
- the review findings E1 to E5, W1, W2 and W4 (doc/design_review.rst); the plan (Stall counters by functional ECO) and
  the integration notes (Registers, Pins, Scan) describe the change;
- the 1.1 base is built from the RTL frozen at 5c20bb8, taken from the repository's history; its synthesized
  database equals release-2's bit for bit.

Open:
- the repair after routing has not been seen to pass its selftest, so it is not closed. repair-test-3 (at f85b972):
  the first check listed the 76 slew misses as intended and the repair routed clean, but 11 pins of a third scan
  enable net, which the first check passed at 315.4 ps and the repair rerouted, missed the limit by up to 2.5 ps.
  The repair now also takes nets within 10% of the slew limit and puts at most 12 loads behind each buffer;
  repair-test-4, those repair steps on repair-test-3's routed patch, met every limit on estimates but left 7 router
  violations beside the stall counters, where one new buffer went in, and stopped. The hold branch has been run only
  without routing, on a miss made up for the purpose. The released layouts do not use the repair: their patch check
  lists no miss;
- fast-corner hold is +1.4 ps into checkpoint bank 6's write data (+2.25 ps in release 1.1): the patch rerouted nets
  on that path; it stays at or above zero but the margin shrank;
- the hold buffers of the patch are counted at 8 ps each, which over-buffers: the new endpoints keep 28 to 59 ps at
  FF after routing;
- CI builds its early flow (through global placement) from the checkout's RTL, not from the frozen 1.1 RTL that the
  ECO starts from, because a CI clone need not hold the history; `.ci/run` passed in a clean clone of 7088d63 with
  an empty HOME in 15.3 min (4 threads), as it did at f85b972;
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

The test command is `make ci BASE_RTL=checkout WORK_HOME=build/ci`, which `.ci/run` calls. It runs the flow from
the checkout's RTL through global placement with its own checks
(supply grid, unconstrained endpoints, constraints that match nothing, macros, floorplan and scan targets), the
final-layout check on a bad layout (it must fail), the four-state simulation,
`signoff run signoff/narva_prn.toml --only lock,design,bench,coverage,mutants` and `signoff run --early` on the
placed database.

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
| `make handoff` | GDS, netlist, SPEF, LEF, an SDC per mode, late and early Liberty models per mode and corner, the power model and a MANIFEST, of each bin (after `make signoff`) |
| `make check-handoff` | times the block through each Liberty model and compares the port slacks with sign-off's, and compares each LEF with its GDS (`check-handoff-selftest` and `check-lef-gds-selftest` show a bad model and a moved pin failing) |
| `make eco800-record`, `make eco850-record` | slack of each revision before and after its round, by mode and corner |
| `make check-floorplan`, `make check-final`, `make scan-sim` | the own checks on a database or GDS |
| `make ci` | the CI checks above |

Builds go to `build/`, which is best made a link to a folder outside the checkout. The thread count is pinned at 8
(`NUM_CORES`).
