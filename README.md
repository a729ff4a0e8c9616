# Narva-PRN

Narva-PRN is the predicate rename unit of our server core. Each cycle it renames the predicate, first-fault and
condition-flag operands of a group of up to eight operations: decode hands a group over on a valid/ready link, and
four cycles later dispatch receives source, old-destination and new-destination tags with a ready bit for each
source. The reorder buffer commits and flushes groups, a checkpoint store of 64 snapshots restores the map after a
mispredicted branch, and a history buffer of old tags is walked on exceptions. An AXI4-Lite slave gives debug
readback. The block is hardened flat in ASAP7 with OpenROAD-flow-scripts and our own Tcl hooks, with 160 physical
predicate registers, 128 flag registers and 15 SRAM macros.

![Placed layout of run place-2](runs/placed.png)

The picture shows the placed design of run place-2: the checkpoint SRAMs on the west edge, the two history columns on
the east edge and the sensor keep-out (dark square) north-east of centre.

**The design is not signed off.** The full `signoff` run has not been made yet, and the 800 MHz ECO revision has not
been started.

## Targets and results

Figures come from the runs named: the function checks (`signoff run --only lock,design,bench,coverage,mutants`) at
commit `e48a088`, and the layout runs at the commits named in [runs/runs.rst](runs/runs.rst).

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, netlist freeze | 770 MHz (1.2987 ns) at SS, 0.63 V, 100 C | placed, ideal clocks: WNS +60.1 ps; not yet routed and extracted | place-2 |
| Core clock, ECO revision | 800 MHz (1.25 ns) | not started | |
| RTL freeze gate | placed slack at 1.25 ns of -62.5 ps or better | +37.5 ps (place-1 had missed it by the AXI readies, since fixed) | place-2 |
| Throughput | one group per cycle | `group_rate_pct` = 100 | signoff bench, workload run |
| Latency | at most 5 cycles | `latency_cycles` = 5 (largest over all runs) | signoff bench |
| Size | about 50,000 cells | 54,656 logic cells at 160 registers | synth-1 |
| Outline | about 1.3 to 1 at 46% | 169.884 x 130.680 um die, 1.300 to 1, 47.2% at global placement | place-1, place-2 |
| Sensor keep-out | 12 x 12 um, no cells, no M1 to M3 | in place, checked by the floorplan check | place-1 |
| SLVT share | at most 28% (15% planned at the base) | 0% | place-1 |
| Routing layers | signals M1 to M7, power on M8 and M9 | global route on M2 to M7 with no overflow; detailed route not clean yet | route-1, route-2 |
| Static IR drop | at most 3% per rail | not run | |
| Coverage | 90% of lines and branches | 100% and 100% | signoff coverage |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | signoff mutants |

## Status

Closed:
- the trial netlist: the full RTL, placed with scan flops and clock gates, meets the freeze gate at 1.25 ns;
- the specification (doc/interface.rst, doc/plan.rst), the integration notes and the design review table;
- the RTL at full size, with the reference model and the self-checking testbench (11 runs, all passing);
- coverage and mutants in the function checks, with one surviving mutant that no port can observe (listed in
  doc/design_review.rst);
- constraints for both modes, the floorplan, pins, power grid, scan swap and stitching, and the flow through
  placement, with its own floorplan and scan check.

Open:
- routing to a clean GDS: route-1 stopped in detailed routing at 6 M4 spacing errors that the SRAM stacking caused;
  route-2, with the SRAMs set apart and their clock pins buffered from the register tree, reached global route with
  no overflow, no setup or hold violation, and its detailed routing has not finished;
- the first full `signoff` run with its pending list, and the crossing entries of the sign-off configuration;
- static IR drop and the clock-pin slew check (the scan shift simulation passes on the placed database);
- RTL freeze: the trial netlist passes the freeze gate (place-2), and the freeze is declared after the first
  full pass;
- the 800 MHz ECO revision and the hand-off views.

## Tools

The project needs, as installed on the build machine: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog and KLayout. Only the ASAP7 platform of
OpenROAD-flow-scripts is used.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the flow through global placement with its own checks
(supply grid, unconstrained endpoints, constraints that match nothing, macros, floorplan and scan targets), the
four-state simulation, `signoff run signoff/narva_prn.toml --only lock,design,bench,coverage,mutants` and
`signoff run --early` on the placed database.

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow stages, each restarting from the stage that changed |
| `make check-floorplan` | the floorplan and scan check on a database (`ODB=...`) |
| `make ci` | the CI checks above |

Builds go to `build/`, which is best made a link to a folder outside the checkout.
