#!/usr/bin/env python3
"""Plan the stall-counter patch: the patch cells that matter, the layout nets they tap, and the new flops' names.

Reads the synthesized patch, the start layout's netlist and the changed RTL's netlist, and writes a Tcl file for
eco/patch_insert.tcl. Each tap is found by its logic function in the start netlist (scripts/netlist_sim.py) or by
a named register pin. The run fails when a tap has no net, a needed patch input has no binding, or a new flop has
no register of the same name in the changed RTL's netlist.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from netlist_sim import Simulation, read_netlist  # noqa: E402

EXISTING = [bit for bit in range(32) if (0x00BF3FFF >> bit) & 1]
NEW = [bit for bit in range(32) if not (0x00BF3FFF >> bit) & 1]

CORE_RESET = '(P("test_mode") & ~P("rst_core_n") | ~P("test_mode") & Q("core_reset_delay.delayed_twice$_DFF_P_"))'
AXI_RESET = '(P("test_mode") & ~P("rst_axi_n") | ~P("test_mode") & Q("axi_reset_sync.second_stage$_DFF_P_"))'
CORE_OFFLINE = '(P("test_mode") & ~P("rst_core_n") | ~P("test_mode") & Q("axi_slave.core_reset_sampled$_DFF_P_"))'
RECOVERY_ACTIVE = ('(Q("core.recovery.restore_hold$_SDFF_PP0_") | Q("core.recovery.restore_load$_SDFF_PP0_")'
                   ' | Q("core.recovery.walk_active$_SDFF_PP0_"))')
RECOVERY_START = (f'(Q("core.recovery.flush_request$_SDFF_PP0_") & ~{RECOVERY_ACTIVE}'
                  ' & Q("core.recovery.flush_in_flight$_DFF_P_") & (Q("core.recovery.flush_walk$_DFF_P_")'
                  ' | Q("core.recovery.flush_keep$_DFF_P_") & Q("core.recovery.flush_checkpoint$_DFF_P_")))')
READY_NEXT = "core.admission.ready_next$_SDFF_PP0_"

# Patch input -> how its layout net is found. "target": a net with that function (the port itself excluded);
# "qn": the QN net of a register; "d": the net now on a register's D pin (the pin moves to the patch output).
# The anchor register says where a tap with several candidate nets should be taken.
TAPS = {
    "core_reset": ("target", CORE_RESET, READY_NEXT),
    "dec_valid": ("target", 'P("dec_valid")', READY_NEXT),
    "rob_flush_valid": ("target", 'P("rob_flush_valid")', READY_NEXT),
    "recovery_start": ("target", RECOVERY_START, READY_NEXT),
    "recovery_active": ("target", RECOVERY_ACTIVE, READY_NEXT),
    "ready_next_n": ("qn", READY_NEXT),
    "input_valid_n": ("qn", "core.prepare.input_valid$_SDFF_PP0_"),
    "prepare_valid_n": ("qn", "core.prepare.prepare_valid$_SDFF_PP0_"),
    "axi_reset": ("target", AXI_RESET, "axi_slave.ar_held$_SDFF_PP0_"),
    "not_accepting": ("target", f"{AXI_RESET} | {CORE_OFFLINE}", "axi_slave.ar_held$_SDFF_PP0_"),
    "ar_held_n": ("qn", "axi_slave.ar_held$_SDFF_PP0_"),
    "axi_rresp_next_old": ("d", "axi_slave.axi_rresp[1]$_SDFFE_PP0P_"),
}
for bit in range(7):
    TAPS[f"in_flight_n[{bit}]"] = ("qn", f"core.groups.in_flight[{bit}]$_SDFF_PP0_")
for bit in range(10):
    TAPS[f"readback_address_n[{bit}]"] = ("qn", f"axi_slave.readback_address[{bit}]$_SDFFE_PP0P_")
for bit in EXISTING:
    TAPS[f"readback_data_next_old[{bit}]"] = ("d", f"core.readback.readback_data[{bit}]$_SDFF_PP0_")
    TAPS[f"readback_data_n[{bit}]"] = ("qn", f"core.readback.readback_data[{bit}]$_SDFF_PP0_")
    TAPS[f"axi_rdata_next_old[{bit}]"] = ("d", f"axi_slave.axi_rdata[{bit}]$_SDFFE_PP0P_")

# Patch output -> where it goes: the D pin of a register, or an output port behind a new port buffer.
OUTPUTS = {"axi_rresp_next": ("d", "axi_slave.axi_rresp[1]$_SDFFE_PP0P_")}
for bit in EXISTING:
    OUTPUTS[f"readback_data_next[{bit}]"] = ("d", f"core.readback.readback_data[{bit}]$_SDFF_PP0_")
    OUTPUTS[f"axi_rdata_next[{bit}]"] = ("d", f"axi_slave.axi_rdata[{bit}]$_SDFFE_PP0P_")
for bit in NEW:
    OUTPUTS[f"axi_rdata[{bit}]"] = ("port", f"axi_rdata[{bit}]")

CLOCKS = {"clock": "clk_core", "data_clock": "axi_slave.axi_rdata[0]$_SDFFE_PP0P_"}


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patch", required=True)
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--changed", required=True, help="netlist of the changed RTL (files.synth)")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    problems = []

    # PATCH NETLIST
    cells, assigns, inputs, outputs = read_netlist(arguments.patch)
    if assigns:
        problems.append(f"patch netlist has {len(assigns)} assign statements")
    simulation = Simulation(arguments.start, arguments.liberty, seed=1)
    pins_of = {}
    for cell, name, connections in cells:
        pins_of[name] = (cell, {pin: net.lstrip("\\").strip() for pin, net in connections.items()})

    def direction(cell, pin):
        return simulation.functions[cell][pin][0]

    driver = {}
    for name, (cell, connections) in pins_of.items():
        for pin, net in connections.items():
            if direction(cell, pin) == "output":
                driver[net] = name

    # LIVE CELLS
    # Backwards from the bound outputs. A register is live when something live reads it.
    live = set()
    work = [net for net in OUTPUTS]
    for net in work:
        if net not in driver and net not in inputs:
            problems.append(f"patch output {net} is not driven")
    used_inputs = set()
    while work:
        net = work.pop()
        if net in inputs:
            used_inputs.add(net)
            continue
        name = driver.get(net)
        if name is None or name in live:
            continue
        live.add(name)
        cell, connections = pins_of[name]
        for pin, input_net in connections.items():
            if direction(cell, pin) == "input":
                work.append(input_net)
    for net in sorted(used_inputs):
        if net not in TAPS and net not in CLOCKS:
            problems.append(f"patch input {net} is needed and has no binding")

    # TAPS
    lines = ["# Generated by eco/patch_plan.py from the patch, start and changed netlists; do not edit."]
    lines.append("set patch_taps {")
    tap_report = []
    for port in sorted(used_inputs):
        if port in CLOCKS:
            continue
        kind, what, *rest = TAPS[port]
        if kind == "target":
            found = [(net, inverted) for net, inverted in simulation.matches(what) if not inverted]
            found = [net for net, _ in found if net not in simulation.values or simulation.driver.get(net)]
            if not found:
                problems.append(f"tap {port}: no net carries {what}")
                continue
            lines.append(f"  {tcl_word(port)} {{target {tcl_word(rest[0])} {{{' '.join(tcl_word(n) for n in found)}}}}}")
            tap_report.append(f"{port}: function, {len(found)} candidate nets")
        else:
            lines.append(f"  {tcl_word(port)} {{{kind} {tcl_word(what)}}}")
            tap_report.append(f"{port}: {kind} of {what}")
    lines.append("}")

    lines.append("set patch_outputs {")
    for port, (kind, what) in OUTPUTS.items():
        lines.append(f"  {tcl_word(port)} {{{kind} {tcl_word(what)}}}")
    lines.append("}")
    lines.append("set patch_clocks {")
    for port, what in CLOCKS.items():
        lines.append(f"  {tcl_word(port)} {tcl_word(what)}")
    lines.append("}")

    # NEW REGISTERS
    # Each takes the name of the changed netlist's register with the same name ahead of '$'.
    changed_registers = {}
    with open(arguments.changed) as handle:
        for match in re.finditer(r"^\s*DFF\w+\s+(\\\S+|\S+)\s*\(", handle.read(), re.M):
            name = match.group(1).lstrip("\\")
            changed_registers.setdefault(name.split("$")[0], []).append(name)
    start_registers = {name for name, pin in simulation.register_output}
    lines.append("set patch_cells {")
    registers = 0
    for name in sorted(live):
        cell, connections = pins_of[name]
        new_name = f"stall_patch_{name.strip('_')}"
        if cell.startswith("DFF"):
            base = name.split("$")[0]
            candidates = changed_registers.get(base, [])
            if len(candidates) != 1:
                problems.append(f"patch register {name}: {len(candidates)} registers {base} in the changed netlist")
                continue
            new_name = candidates[0]
            if new_name in start_registers:
                problems.append(f"patch register {new_name} exists in the start layout")
            registers += 1
        pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(connections.items()))
        lines.append(f"  {tcl_word(new_name)} {cell} {{{pins}}}")
    lines.append("}")
    new_in_changed = sorted(name for names in changed_registers.values() for name in names
                            if name not in start_registers)
    if len(new_in_changed) != registers:
        problems.append(f"the changed netlist has {len(new_in_changed)} registers that the start lacks, "
                        f"the patch {registers}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"patch plan: {len(cells)} patch cells, {len(live)} live, {registers} registers, "
          f"{len(used_inputs)} inputs used, {len(OUTPUTS)} outputs bound")
    for line in tap_report:
        print(f"patch plan: tap {line}")
    for problem in problems:
        print(f"patch plan: FAIL {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
