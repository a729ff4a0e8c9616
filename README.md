# Narva-PRN

Narva-PRN is the predicate rename unit of our server core. Each cycle it renames the predicate, first-fault and
condition-flag operands of a group of up to eight operations: decode hands a group over on a valid/ready link, and
four cycles later dispatch receives source, old-destination and new-destination tags with a ready bit for each
source. The reorder buffer commits and flushes groups, a checkpoint store of 64 snapshots restores the map after a
mispredicted branch, and a history buffer of old tags is walked on exceptions. An AXI4-Lite slave gives debug
readback. The block is hardened flat in ASAP7 with OpenROAD-flow-scripts and our own Tcl hooks, with 160 physical
predicate registers, 128 flag registers and 15 SRAM macros.

**Release 1.4 is signed off in three bins: `signoff` gave SIGNOFF PASS for the 770 MHz layout of the standard outline, its
800 MHz revision, and the 770 MHz layout of the compact outline (run release-7, runs/release-7.rst), each proved
equivalent to the one netlist of the RTL with flush points compared by position. The compact 800 MHz revision failed
sign-off on setup (-5.1 ps at SS) and the 850 MHz revision does not close on the new layout, so release 1.4 has
neither (Status, Open).**

![The standard 770 MHz layout, run release-7](runs/standard-base.png)

The standard 770 MHz layout of run release-7 (`make picture-final`): the checkpoint SRAMs on the west edge, the two
history columns on the east edge and the sensor keep-out (dark square), in a 169.884 x 130.680 um die. The 5
buffers of its last-violation stage are marked in green, north-east of the keep-out at (113 to 114, 106 to 108) um.

![The compact 770 MHz layout, run release-7](runs/compact-base.png)

The compact 770 MHz layout of run release-7 (`make picture-compact`), 135.864 x 130.680 um, with the 33
buffers of its last-violation stage marked in green: 8 on a 105-load net near (41 to 48, 8 to 15) um on the south
side, and 24 at the recovery unit's registers between (92, 95) and (108, 111) um, north-east of the keep-out.

## Release 1.4

Release 1.4 carries one RTL change into every bin that it hands over: recovery compares flush points by their first undone position, so
that a flush of slot 7 of the group just before a keep-0 walk target is the target's own position and is ignored
(interface specification, Flush and Flush during recovery). Every bin is placed and routed anew from one netlist of
the checkout's RTL: the standard outline gives the 770 MHz base and its 800 MHz revision (its 850 MHz revision does
not close), the compact outline its 770 MHz base (its 800 MHz revision failed sign-off). The figures come from run release-7, one clone that started at
commit 80f5a8c and was brought forward to 92c0f8c as fixes to its later stages landed (runs/release-7.rst lists which
stage ran at which commit); later commits change the hand-off targets' list of bins, records and documents only. Timing is sign-off's, on its own
extraction, with 5% OCV; paths and power through the SRAMs rest on their typical-only views and are estimates.

| Target | Specification or plan | Standard, 770 MHz | Standard, 800 MHz | Compact, 770 MHz | Compact, 800 MHz |
|---|---|---|---|---|---|
| Verdict | SIGNOFF PASS | SIGNOFF PASS (27 passed, lock passed in a run of its own) | SIGNOFF PASS (29 passed) | SIGNOFF PASS (28 passed) | **SIGNOFF FAIL** (28 passed; `slack` failed) |
| Equivalence | the netlist of the RTL | `equiv` 6 of 6 | `equiv` 6 of 6, `frozen` 0 changes | `equiv` 6 of 6 | `equiv` 6 of 6, `frozen` 0 changes |
| Die | 22,200 um2 at 1.3 to 1; compact at most 17,760 um2 at about 1.04 to 1 | 169.884 x 130.680 um, 49.0% used | same | 135.864 x 130.680 um (17,754.7 um2), 61.7% used | same |
| Setup, SS | 1.2987 / 1.25 ns | +22.0 ps | +16.8 ps | +0.05 ps (`rob_flush_group[0]` to `core.recovery.flush_checkpoint`) | **-5.1 ps** on the same input path, 2 endpoints |
| Hold, FF | at or above 0, both modes | +1.1 ps | +1.1 ps | +1.3 ps | +1.3 ps |
| Closure and ECO | Vt swaps, sizing, buffering; at most 3% of cells moved | 42 Vt swaps (closure); last-violation stage: 1 mesh via removed, 3 clock-pin and 2 hold buffers in two rounds | 70 Vt swaps, 0 moved | 9 Vt swaps (closure); last-violation stage: 2 mesh vias removed, 33 buffers in three rounds (8 clock-pin, 16 hold, 9 data-slew) | 24 Vt swaps, 2 resized, 1 moved, 249 nets rerouted |
| Static IR drop | at most 3% per rail | VDD 2.31%, VSS 2.09% | VDD 2.36%, VSS 2.14% | VDD 2.45%, VSS 1.88% | VDD 2.50%, VSS 1.92% |
| SLVT share | at most 28% | 0.5% (313 cells) | 0.6% (383 cells) | 0.5% (306 cells) | 0.5% (330 cells) |
| Power, workload at TT | | 104.1 mW | 106.7 mW | 104.1 mW | 106.7 mW |
| Clock-pin slew, TT | at most 60 ps | 44.7 ps | 44.7 ps | 46.2 ps | same |
| Port-register skew, clk_core, SS | sign-off limit 64.9 / 62.5 ps | 30.0 ps | 30.0 ps | 42.7 ps | same |
| Scan chains | chains 0 to 6 within one flop | 833 834 834 833 834 834 834, chain 7 68; shift simulation passed | same | 833 834 834 833 834 834 834, chain 7 68; shift simulation passed | same |
| Routing | signals M1 to M7 | 0 violations; global route 26.0% of tracks (M2 46.6%) | same | 0 violations; global route 33.4% of tracks (M2 53.0%) | same |
| Hand-off | models against sign-off, LEF against GDS | models within 8.7 ps of sign-off, LEF = GDS (1,036 pin rectangles) | same | models within 11.4 ps of sign-off, LEF = GDS (1,024 pin rectangles) | not handed over |


## Status

Closed in release 1.4 (run release-7):
- recovery compares flush points by position (`rtl/prn_recovery_control.v`): a flush that keeps slot 7 of the group
  just before a keep-0 target names the target's own first undone position and is ignored. The locked bench's
  directed case (`equal_position_pair` in `+test=walk`, second flush in F+W+1 to F+W+3) failed on the old RTL and
  passes; all 12 bench runs, coverage 100% of lines and branches, mutants 29 of 30 (M1 survives, as before), gate
  simulation and `rtl` equivalence pass in sign-off;
- the four bins built (standard 770 and 800 MHz, compact 770 and 800 MHz) placed and routed anew from one netlist of
  the checkout's RTL (`files.synth`), in one clone (run release-7), and each proved equivalent to it by sign-off; the 1.1 base, the stall-counter patch and its checks leave the
  build (section Earlier releases);
- the standard outline's mesh via outside its M8 strap at (158.5, 122.0) um, kept by releases 1.2 and 1.3, is
  removed by the last-violation stage, which now closes both outlines (1 via in the standard layout, 2 in the
  compact one);
- the last-violation stage runs up to three repair rounds, since a clock-pin buffer can make a hold miss (the
  standard layout: 3 clock-pin buffers, then 2 hold buffers at a scan input; the compact one: 16, 14 and 3 buffers);
  nets left without wires or guides after the incremental global route are routed globally again
  (`eco/route_round.tcl`);
- the closure round leaves hold to the last-violation stage, which buffers the failing pin, after the round's own
  hold repair put 126 buffers into the compact layout for one endpoint and its route did not converge;
- global placement keeps a 1 um frame at 1% density around the keep-out, after 19 cells covered 1.07% of it in the
  standard outline with the new netlist (floorplan check under 1%; now 0.61% and 0.24%);
- the interface specification's gaps: `STATUS` and `IN_FLIGHT` reads, the squash of G at keep 0, a writeback against
  its allocation in cycles 2 and 3, the walk extension past a keep-1 k-7 target, decode counting commits from C+5,
  when a write is held, SLVERR `STATUS` writes, the readies after an AXI reset; the reset pins' constraint stated as
  1.2987 ns in the plan and integration notes; the offset allowed between the two clock pins of each bin in the
  integration notes (`make crossing-offset`);
- CI (`.ci/run`, empty HOME, 2 threads a flow) passed in a clean clone of 80f5a8c in 17 min, and again in a clean
  clone of 92c0f8c, the last commit that changes the flow, in under 20 min, and in a clean clone of b803eca (4 threads
  a flow; later commits change the README only).

Open:
- the 850 MHz revision does not close on the release 1.4 standard layout: its round stops before routing at
  -33.5 ps with Vt swaps and at -33.4 ps with sizing first, on the prepare stage's map-select registers. Release 1.4
  has no 850 MHz bin, and release 1.2's 850 MHz bin lacks the RTL change, so it is not handed over either;
- the compact 800 MHz revision failed sign-off: setup -5.1 ps at SS on two paths from `rob_flush_group` into
  `core.recovery.flush_checkpoint` (its round read +7.2 ps on the flow's own timing, 12 ps better than sign-off);
  the compact 770 MHz bin meets setup on the same path by +0.05 ps. Release 1.3's compact 800 MHz bin lacks the
  RTL change, so no compact 800 MHz bin is handed over, and `make signoff-compact` fails on it;
- run release-7 is one clone, but not one unbroken run at one commit: it was brought forward from 80f5a8c six times
  to go on from the stage that a fix changed (5c773f9, 7eca0ca, 27b5e10, 8894519, a24ead7, 92c0f8c); the standard
  layout's second repair round and the compact layout's third were each resumed by hand from the round before's
  routed result with the recipe's commands; the compact sign-off was stopped at its own scripts and started again
  with `--record`; the compact detailed route was stopped (SIGSTOP) for 52 minutes while a standard repair route ran; the standard
  bins' sign-off steps ran from a script with `make signoff`'s commands; the base's sign-off run found no locked
  limits beside the clone, and a lock-only run then passed (runs/release-7.rst);
- `CONFIG[31:28]` still reads 1, so software cannot tell release 1.4's recovery from release 1.2's;
- the last-violation stage needs its rounds because a clock-pin buffer delays its register and makes hold misses that
  the repair's estimates before routing do not show (estimated +1.1 ps, routed -4.1 ps in the standard layout);
  the compact layout needed all three rounds, and a clock-pin buffer that makes a hold miss in the last round would
  stop the flow; the incremental global route leaving rerouted nets without guides is worked round by a full global
  route, not understood;
- fast-corner hold is +1.1 ps in the standard bins and +1.3 ps in the compact ones, at or above zero with little margin;
- the fast early Liberty models read up to 3.2 ps less hold than sign-off at `scan_in` (pessimistic, within the
  hand-off check's limit);
- from release 1.1, still open: one mutant survives (M1); the flow's own shift timing reads the stock clock-gate
  views; the port-input hold buffers; the SRAM views are typical-only and count at 2.4 times the specification's SRAM
  power; the timing round's sizing path gained nothing at 850 MHz (above) and is used by no released bin;
- runs/signoff.csv keeps release 1.2's rows for the 850 MHz bin, which `--record` did not rewrite.

## Earlier releases

Releases 1.1 to 1.3 are recorded in runs/release-1.rst to runs/release-5.rst and runs/runs.rst. Release 1.2 put the
stall counters into the routed 1.1 layout by a functional ECO; since release 1.4 no bin is built that way. Its
scripts stay in the tree, outside the build and CI: `eco/stall_patch.v`, `eco/patch_synth.tcl`, `eco/patch_plan.py`,
`eco/patch_insert.tcl`, `scripts/netlist_sim.py`, `scripts/patch_summary.py` and `eco/base11.sha256`. They run at
commit 77f1c0f (`make base12`, `make patch-repair-selftest`, `make check-base11`, `make picture-base12`, with the 1.1
base built from the RTL frozen at 5c20bb8). `eco/patch_check.tcl`, `eco/patch_repair.tcl` and `eco/patch_procs.tcl`
stay in the flow, in its last-violation stage.

## Tools

The project needs, as installed on the build machine: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys, SymbiYosys, Verilator, Icarus Verilog, KLayout with its Python module,
and git. Only the ASAP7 platform of OpenROAD-flow-scripts is used.

## Use

The test command is `make ci WORK_HOME=build/ci`, which `.ci/run` calls. It synthesizes the netlist once, runs the
flow of both outlines from it side by side through global placement with their own checks (supply grid,
unconstrained endpoints, constraints that match nothing, macros, floorplan and scan targets), the floorplan check on
a bad outline and the final-layout check on a bad layout (both must fail), the counters' wrap proof and its selftest,
`signoff validate` on every configuration, the four-state simulation,
`signoff run signoff/narva_prn.toml --only lock,design,bench,coverage,mutants` and `signoff run --early` on both
placed databases.

| Target | What it does |
|---|---|
| `make synth` ... `make route`, `make final` | the standard outline's 770 MHz layout, each stage restarting from the stage that changed; `synth` writes the netlist of every bin (`files.synth`), and `route` includes the closure round and the last-violation stage |
| `make eco800`, `make eco850` | the 800 MHz and 850 MHz revisions from the 770 MHz layout (`signoff ... -D variant=eco800` or `eco850` signs each off); the 850 MHz round stops on the release 1.4 layout |
| `make signoff` | builds the 770 and 800 MHz bins of the standard outline from the checkout, runs the own scripts on each final layout and `signoff` on each bin, and fails unless every verdict is SIGNOFF PASS |
| `make OUTLINE=compact ...` | any stage of the compact outline, in build/compact, from the standard work folder's netlist (`make compact`, `make compact800` build its two bins) |
| `make signoff-compact` | builds the two compact bins, runs the own scripts on each and `signoff` on each, and fails unless both verdicts are SIGNOFF PASS (it fails in release 1.4: the 800 MHz bin misses setup) |
| `make formal-stall-wrap` | the counters' wrap at 2^32, proved with SymbiYosys (`formal-stall-wrap-selftest` must fail) |
| `make check-chains` | the scan chains of a final layout (`ODB=`) |
| `make check-floorplan`, `make check-final`, `make scan-sim` | the own checks on a database or GDS |
| `make eco850-classes` | the base timed at 1.176 ns, every setup endpoint in a class, and the hold buffers on failing paths |
| `make eco800-record`, `make eco850-record` | slack of each revision before and after its round, by mode and corner |
| `make handoff` | GDS, netlist, SPEF, LEF, an SDC per mode, late and early Liberty models per mode and corner, the power model and a MANIFEST, of each of the three bins that signed off in release 1.4 (after `make signoff` and `make signoff-compact`) |
| `make check-handoff` | times the block through each Liberty model and compares the port slacks with sign-off's, and compares each LEF with its GDS (`check-handoff-selftest` and `check-lef-gds-selftest` show a bad model and a moved pin failing) |
| `make crossing-offset` | the offset allowed between the `clk_axi` and `clk_core` pins of each bin, from its sign-off run (`crossing-offset-selftest` drops one figure and must fail) |
| `make grid-estimate` | static IR drop per rail of the placed layout from the sign-off feed points |
| `make validate-signoff` | `signoff validate` on the configuration of every variant |
| `make picture-final`, `make picture-compact` | the pictures above, from each outline's final 770 MHz layout |
| `make ci` | the CI checks above |

Builds go to `build/`, which is best made a link to a folder outside the checkout. The thread count is pinned at 8
(`NUM_CORES`). A detailed route peaks near 22 GB: on a 48 GB machine, runs side by side must share a lock file
(`ROUTE_LOCK=`), and no two sign-off runs should share the machine with a route.
