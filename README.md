# Narva-PRN

Narva-PRN is the predicate rename unit of our server core. Each cycle it renames the predicate, first-fault and
condition-flag operands of a group of up to eight operations: decode hands a group over on a valid/ready link, and
four cycles later dispatch receives source, old-destination and new-destination tags with a ready bit for each
source. The reorder buffer commits and flushes groups, a checkpoint store of 64 snapshots restores the map after a
mispredicted branch, and a history buffer of old tags is walked on exceptions. An AXI4-Lite slave gives debug
readback. The block is hardened flat in ASAP7 with OpenROAD-flow-scripts and our own Tcl hooks, with 160 physical
predicate registers, 128 flag registers and 15 SRAM macros.

![Routed layout of run first-pass](runs/route-3-final.png)

The picture shows the routed layout of run first-pass: the checkpoint SRAMs on the west edge, the two history
columns on the east edge and the sensor keep-out (dark square) north-east of centre.

**The design is not signed off.** Both the 770 MHz base and the 800 MHz revision pass every `signoff` check except
static IR drop on VDD, which stands open in signoff/pending (3.69% and 3.77% against 3%). The flow now builds a new
power grid against that drop (run grid-2: two VDD straps to each VSS strap on M8 and M9, the checkpoint SRAMs one
strap period apart). It has been run through global routing only (commit 2e9fe9f), with setup +1.7 ps, no overflow and an
estimated 2.3% on VDD; the sign-off figures below come from the earlier grid until the new layout is routed and
signed off.

## Targets and results

Sign-off figures come from `make signoff` and `signoff run signoff/narva_prn.toml -D variant=eco800` on the layout
of commit 3b9bd12 with the configuration of commit b5548bc (runs closure-1 and eco800-1, recorded in
runs/signoff.csv); the others from the runs named in [runs/runs.rst](runs/runs.rst).

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, netlist freeze | 770 MHz (1.2987 ns) at SS, 0.63 V, 100 C | met: setup +18.3 ps, hold +4.9 ps, both modes, SS/TT/FF | closure-1 |
| Core clock, ECO revision | 800 MHz (1.25 ns), same limits | met: setup +13.3 ps, hold +4.9 ps; 57 Vt swaps, no cell moved | eco800-1 |
| RTL freeze gate | placed slack at 1.25 ns of -62.5 ps or better | +37.5 ps; RTL frozen at 5c20bb8 | place-2 |
| Throughput | one group per cycle | `group_rate_pct` = 100 | signoff bench |
| Latency | at most 5 cycles | `latency_cycles` 4 to 5 over the runs | signoff bench |
| Size | about 50,000 cells | 54,486 logic cells, 62,975 synthesized | closure-1 |
| Outline | about 1.3 to 1 at 46% | die 169.884 x 130.680 um (1.300 to 1), core 165.564 x 126.360 um, 47.2% at placement | closure-1 |
| Sensor keep-out | 12 x 12 um, no cells, no M1 to M3 | no cell and no M1 to M3 shape in the final GDS (`make check-final`) | closure-1 |
| SLVT share | at most 28% (15% planned at the base) | 0.4% at the base (`make check-final`) | closure-1 |
| Routing layers | signals M1 to M7, power on M8 and M9 | met; 0 router violations, DRC and LVS pass | closure-1 |
| Static IR drop | at most 3% per rail | **open**: VDD 3.69% (3.77% at 800 MHz), VSS 1.61%; new grid estimated at 2.3% and 2.1%, not signed off | closure-1, eco800-1, grid-2 |
| Clock-pin slew, port skew | sign-off limits | 39.8 ps at TT (60); 58.4 ps (64.9) | first-pass |
| Coverage | 90% of lines and branches | 100% and 100% | signoff coverage |
| Mutants | sign-off catch rates | pass, one survivor (slot 5 history read enable held on) | signoff mutants |

The SDC sets no `set_max_transition -clock_path`, so no own clock-slew script is needed; sign-off judges clock slew.

## Status

Closed:
- the specification (doc/interface.rst, doc/plan.rst), the integration notes and the design review table;
- the RTL at full size, frozen at 5c20bb8, with the reference model and the self-checking testbench (11 runs);
- the layout to GDS: floorplan, power grid, scan swap and eight chains, clock trees, routing, fill, and a scripted
  Vt-swap ECO round after routing (eco/) that closes setup without moving a cell or a wire;
- sign-off of both bins on every check but IR drop, with the own scripts: four-state simulation, scan shift through
  every chain of the final netlist, the floorplan check and the final-layout check (keep-out and SLVT share), each
  seen to fail on a bad input;
- the 800 MHz revision as a sign-off variant with a frozen start, 0 moved cells and equivalence to the frozen
  netlist.

Open:
- static IR drop on VDD (signoff/pending): sign-off counts each SRAM at its Liberty power plus the specification's
  figure, 2.4 times the specification's SRAM current, and all the current of the history columns runs east on M8
  from the last column of VDD bumps. Run grid-trial-1 showed that wider VDD than VSS straps cannot be built by
  pdngen; grid-2 puts two VDD straps to each VSS strap on M8 and M9 and spaces the checkpoint SRAMs so that each
  meets a VSS strap. Detailed routing, the closure round, GDS and sign-off of both bins on that grid are not run;
- the hand-off views of both bins are built by `make handoff` (GDS, LEF, netlist, SPEF, the functional SDC of the
  final layout and a Liberty model per corner, run handoff-1 at commit 2dc7ab6); the shift-mode SDC is not among them yet, and the
  Liberty models have not been checked against sign-off timing;
- the ECO round's routing path (new or resized cells) did not converge in its one trial, so rounds use Vt swaps only.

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
| `make signoff` | builds both bins from the checkout, runs the own scripts on each final layout and `signoff` on each bin, and fails unless both verdicts are SIGNOFF PASS |
| `make eco800` | the 800 MHz revision from the final base layout (`signoff ... -D variant=eco800` signs it off) |
| `make handoff` | GDS, netlist, SPEF, SDC, LEF and a Liberty model per corner, of the base and the 800 MHz revision |
| `make check-floorplan`, `make check-final`, `make scan-sim` | the own checks on a database or GDS |
| `make ci` | the CI checks above |

Builds go to `build/`, which is best made a link to a folder outside the checkout. The thread count is pinned at 8
(`NUM_CORES`).
