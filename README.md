# Narva-PRN

Narva-PRN is the predicate rename unit of our server core. Each cycle it renames the predicate, first-fault and
condition-flag operands of a group of up to eight operations: decode hands a group over on a valid/ready link, and
four cycles later dispatch receives source, old-destination and new-destination tags with a ready bit for each
source. The reorder buffer commits and flushes groups, a checkpoint store of 64 snapshots restores the map after a
mispredicted branch, and a history buffer of old tags is walked on exceptions. An AXI4-Lite slave gives debug
readback. The block is hardened flat in ASAP7 with OpenROAD-flow-scripts and our own Tcl hooks, with 160 physical
predicate registers, 128 flag registers and 15 SRAM macros.

![Final layout of the 770 MHz base, run release-1](runs/release-1-base.png)

The final base layout of run release-1: the checkpoint SRAMs on the west edge, the two history columns on the east
edge and the sensor keep-out (dark square) north-east of centre. The ECO revisions keep every cell and wire of it in
place.

**Release 1.1: all three bins are signed off.** One `make signoff` on a build from a clean checkout gave SIGNOFF PASS
for the 770 MHz base, the 800 MHz revision and the 850 MHz revision, and every own script passed on the three final
layouts (run release-2, below).

## Targets and results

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

Closed:
- the specification (doc/interface.rst, doc/plan.rst), the integration notes (doc/integration.rst) and the design
  review table;
- the RTL at full size, frozen at 5c20bb8, with the reference model and the self-checking testbench (11 runs), which
  is now locked as released;
- the layout of the three bins to GDS and their sign-off from one `make signoff` (run release-2), with the own
  scripts on each final layout: four-state simulation, scan shift through every chain, the floorplan check and the
  final-layout check (keep-out and SLVT share), each seen to fail on a bad input;
- the 850 MHz revision: the base timed at 1.176 ns and its failing endpoints put in classes before the first round,
  then one round of 104 Vt swaps (runs eco850-classes and eco850-1); none of the 670 hold buffers on flop outputs
  ahead of logic lies on a failing path;
- the ECO round routes a resize or buffer round only when setup is met before routing (seen to stop once);
- the power grid (two VDD straps to each VSS strap on M8 and M9, run grid-2) and hold buffering (chains reordered
  by clock leaf, SRAM clocks one tree level higher, run hold-1);
- the hand-off views of the three bins (`make handoff`), the Liberty model check (worst port 8.6 ps against 15) and
  the abstract LEF compared with the GDS (`make check-handoff`, runs lef-gds-1 and release-2); the as-built outline
  and keep-out in the integration notes;
- CI (`.ci/run`) passed in a clean clone at 34b7437.

Open:
- the resize and buffer path of the ECO round is still not used by a released bin, since each revision needed only
  Vt swaps. On the released layout at 1.176 ns it routed clean (59 resized, 22 moved) but failed sign-off's data
  slew limit on 16 scan-enable pins of a net that it rerouted (325.8 ps against 320, run eco850-resize); keeping
  that net's wires stopped the router (202 violations), and repairing the slew after routing was not tried; the
  buffer move inserted nothing (RSZ-0075);
- one mutant survives (slot 5's history read enable held on); no bench can see it, because sign-off does not let a
  bench look inside the design (doc/design_review.rst, row M1);
- the flow's own shift-mode timing reads the stock clock-gate views, which stop the clock at a gate whose enable is
  held, so the flow leaves the registers behind such gates untimed in shift mode; sign-off and the hand-off sessions
  time them;
- 756 hold buffers stay on port inputs, because every input has a minimum delay of 0 at the mean clock arrival,
  kept as the hold budget for integration; 83 of them sit on the paths that failed at 1.176 ns before the round;
- the fast-corner hold margin is 2.3 ps in every bin, into checkpoint bank 6's write data;
- the fast early Liberty models read 3.1 to 3.3 ps less hold slack than sign-off at the core scan inputs (-0.6 ps
  against +2.8 ps), from the port drivers at the model's boundary, not from the model writer (run handoff-3); the
  integration notes give the figures and ask for flat timing below 8 ps through a model;
- the SRAM views are typical-only, and sign-off adds the locked SRAM power to their Liberty power, so the SRAMs count
  at 2.4 times the specification's figures in the power and IR-drop results; at the specification's SRAM powers the
  base would draw about 54 mW (an estimate: 104.0 mW less the 49.9 mW of the SRAM views' own Liberty power).

## Tools

The project needs, as installed on the build machine: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog and KLayout with its Python module. Only the
ASAP7 platform of OpenROAD-flow-scripts is used.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the flow through global placement with its own checks
(supply grid, unconstrained endpoints, constraints that match nothing, macros, floorplan and scan targets), the
final-layout check on a bad layout (it must fail), the four-state simulation,
`signoff run signoff/narva_prn.toml --only lock,design,bench,coverage,mutants` and `signoff run --early` on the
placed database.

| Target | What it does |
|---|---|
| `make synth` ... `make route`, `make final` | the flow stages, each restarting from the stage that changed; `route` includes the ECO round |
| `make signoff` | builds the three bins from the checkout, runs the own scripts on each final layout and `signoff` on each bin, and fails unless every verdict is SIGNOFF PASS |
| `make eco800`, `make eco850` | the 800 MHz and 850 MHz revisions from the final base layout (`signoff ... -D variant=eco800` or `eco850` signs each off) |
| `make eco850-classes` | the base timed at 1.176 ns, every setup endpoint in a class, and the hold buffers on failing paths |
| `make handoff` | GDS, netlist, SPEF, LEF, an SDC per mode, late and early Liberty models per mode and corner, the power model and a MANIFEST, of each bin (after `make signoff`) |
| `make check-handoff` | times the block through each Liberty model and compares the port slacks with sign-off's, and compares each LEF with its GDS (`check-handoff-selftest` and `check-lef-gds-selftest` show a bad model and a moved pin failing) |
| `make eco800-record`, `make eco850-record` | slack of each revision before and after its round, by mode and corner |
| `make check-floorplan`, `make check-final`, `make scan-sim` | the own checks on a database or GDS |
| `make ci` | the CI checks above |

Builds go to `build/`, which is best made a link to a folder outside the checkout. The thread count is pinned at 8
(`NUM_CORES`).
