"""Times the block through its hand-off Liberty models and compares the port slacks with sign-off's."""

import argparse
import math
import re
import subprocess
import sys
from pathlib import Path

# Sign-off's corner for each model corner
SIGNOFF_CORNER = {"slow": "SS", "fast": "FF"}

# Asynchronous resets are bounded by set_max_delay -ignore_clock_latency, which
# a clocked setup arc of the model cannot stand for.
SKIPPED_PORTS = {"rst_core_n", "rst_axi_n"}

# write_timing_model lists the supply pins as plain inputs. The wrapper leaves
# them open.
SUPPLY_PORTS = {"VDD", "VSS"}

GROUPS = ("dec", "disp", "rob", "wb", "axi", "scan")

# TOLERANCE
# Measured on the closure-1 base and the eco800-1 revision, both modes and
# corners: outputs within 9.8 ps of sign-off at every port, no input more than
# 5.9 ps above sign-off's record, and the worst of each group within 13.1 ps.
# The model lumps each port net into a pin capacitance, so long port nets set
# these: the 27 fF net of wb_pred_valid[3] reads 13 ps less slack through the
# model, and outputs clocked through the 18 fF clk_core net and driving long
# output nets (disp_group[4], 26 fF) read up to 10 ps more. 15 ps covers them
# and still fails an arc that is 50 ps off.
TOLERANCE_PS = 15.0


def fail(message):
    print(f"check_liberty_model: FAIL: {message}")
    sys.exit(1)


def group_of(port):
    prefix = port.split("_")[0]
    return prefix if prefix in GROUPS else "other"


def model_ports(library):
    """Port names and directions of the model, with bus ranges."""
    text = library.read_text()
    ranges = {}
    for name, body in re.findall(r'^  type \("(\w+)"\) \{(.*?)^  \}', text, re.S | re.M):
        high = re.search(r"bit_from : (\d+);", body)
        low = re.search(r"bit_to : (\d+);", body)
        if not high or not low:
            fail(f"{library}: bus type {name} has no bit range")
        ranges[name] = (int(high.group(1)), int(low.group(1)))
    ports = []
    for kind, name, body in re.findall(r'^    (bus|pin)\("(\w+)"\) \{\n(.*?direction : \w+;)', text, re.M | re.S):
        direction = re.search(r"direction : (\w+);", body).group(1)
        if name in SUPPLY_PORTS:
            continue
        if kind == "bus":
            if name not in ranges:
                fail(f"{library}: bus {name} has no type")
            ports.append((name, direction, ranges[name]))
        else:
            ports.append((name, direction, None))
    if not ports:
        fail(f"{library}: no ports found")
    return ports


def write_wrapper(ports, path):
    lines = [f"module narva_prn_model ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, bits in ports:
        width = f" [{bits[0]}:{bits[1]}]" if bits else ""
        lines.append(f"  {direction}{width} {name};")
    connections = ", ".join(f".{name}({name})" for name, _, _ in ports)
    lines.append(f"  narva_prn block ({connections});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def read_reference(path, signoff_references):
    """Libraries and each clock's reference arrivals from the reference session."""
    if not path.is_file():
        fail(f"{path} is missing: run the reference session first")
    libraries, arrivals, technology = [], {}, None
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "libraries":
            libraries = fields[1:]
        elif fields[0] == "technology" and len(fields) == 2:
            technology = fields[1]
        elif fields[0] == "reference" and len(fields) == 5:
            clock, pin, early, late = fields[1], fields[2], float(fields[3]), float(fields[4])
            if signoff_references.get(clock) != pin:
                fail(f"{path}: {clock} counts from {pin}, sign-off from {signoff_references.get(clock)}")
            arrivals[clock] = (early, late)
        else:
            fail(f"{path}: cannot read line: {line[:80]}")
    if not libraries or not technology or set(arrivals) != set(signoff_references):
        fail(f"{path}: libraries, technology or clocks missing")
    return libraries, technology, arrivals


DELAY = re.compile(r"^(set_input_delay|set_output_delay) (-?[\d.]+) -clock \[get_clocks \{(\w+)\}\] (-min|-max) "
                   r"-add_delay -reference_pin \[get_pins \{[^}]*\}\] (.*)$")


def write_model_sdc(source, arrivals, path):
    """The hand-off SDC with each reference register replaced by its arrival.

    A budget counts from the reference register's late clock arrival for
    setup and from its early one for hold, at inputs and outputs alike."""
    lines, count = [], 0
    for line in source.read_text().splitlines():
        if "-reference_pin" not in line:
            lines.append(line)
            continue
        match = DELAY.match(line)
        if not match:
            fail(f"{source}: cannot read: {line[:100]}")
        command, value, clock, side, ports = match.groups()
        arrival = arrivals[clock][1 if side == "-max" else 0]
        value = float(value) + (arrival if command == "set_input_delay" else -arrival)
        lines.append(f"{command} {value:.4f} -clock [get_clocks {{{clock}}}] {side} -add_delay {ports}")
        count += 1
    if not count:
        fail(f"{source}: no port budget found")
    path.write_text("\n".join(lines) + "\n")


def read_signoff(folder, mode, corner, inputs):
    """Worst setup and hold slack of each port in sign-off's timing (ps).

    Sign-off records the worst path to each endpoint. An output is an endpoint
    itself. An input counts where it starts the worst path to some endpoint."""
    table = folder / "timing" / mode / SIGNOFF_CORNER[corner] / "sta.tsv"
    if not table.is_file():
        fail(f"{table} is missing")
    slacks, references, ended = {}, {}, False
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7:
                fail(f"{table}: cannot read line: {line[:100]}")
            side, role, at_port, slack, end, start = fields[1:]
            check = "setup" if side == "max" else "hold"
            port = end if at_port == "1" else start if start in inputs else None
            if port is None:
                continue
            value = float(slack) * 1000.0
            key = (port, check)
            slacks[key] = min(value, slacks.get(key, value))
        elif fields[0] == "reference":
            references[fields[1]] = fields[2]
        elif fields[0] == "end":
            ended = True
    if not ended:
        fail(f"{table} ends early")
    if not slacks:
        fail(f"{table} has no port slack")
    return slacks, references


def time_model(models, libraries, lefs, wrapper, sdc, work, openroad):
    script = work / "model.tcl"
    result = work / "ports.tsv"
    reads = "\n".join([f"read_lef {lef}" for lef in lefs] + [f"read_liberty {library}" for library in libraries])
    script.write_text(f"""{reads}
read_liberty -max {models[0]}
read_liberty -min {models[1]}
read_verilog {wrapper}
link_design narva_prn_model
read_sdc {sdc}
set_timing_derate -cell_delay -early 1.0 [get_cells block]
set_timing_derate -cell_delay -late 1.0 [get_cells block]
set out [open {result} w]
foreach port [get_ports *] {{
  puts $out "[get_full_name $port]\\t[get_property $port slack_max]\\t[get_property $port slack_min]"
}}
close $out
""")
    log = work / "model.log"
    with open(log, "w") as output:
        status = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", "-threads", "4", str(script)],
                                stdout=output, stderr=subprocess.STDOUT)
    if status.returncode or not result.is_file():
        fail(f"the model session stopped, see {log}")
    slacks = {}
    for line in result.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"{result}: cannot read line: {line[:100]}")
        for check, value in (("setup", fields[1]), ("hold", fields[2])):
            if value in ("INF", "-INF", ""):
                continue
            try:
                slacks[(fields[0], check)] = float(value)
            except ValueError:
                fail(f"{result}: cannot read slack {value}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True, help="hand-off folder of one bin")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off output folder of the same layout")
    parser.add_argument("--work", type=Path, required=True, help="folder of the reference sessions")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--models", type=Path, nargs=2, metavar=("LATE", "EARLY"),
                        help="models to check in place of the hand-off ones (one mode and corner)")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS)
    parser.add_argument("--openroad", default="openroad")
    arguments = parser.parse_args()

    failures = []
    print(f"{'mode':6} {'corner':6} {'group':6} {'side':4} {'check':6} {'ports':>5} {'sign-off':>9} {'model':>9} "
          f"{'diff':>7} {'by port':>7}  port")
    for mode in arguments.modes:
        for corner in arguments.corners:
            models = arguments.models or [arguments.views / f"narva_prn_{mode}_{corner}_{kind}.lib"
                                          for kind in ("late", "early")]
            sdc = arguments.views / f"narva_prn_{mode}.sdc"
            for path in (*models, sdc):
                if not path.is_file():
                    fail(f"{path} is missing")
            work = arguments.work / f"{mode}_{corner}"
            work.mkdir(parents=True, exist_ok=True)

            ports = model_ports(models[0])
            inputs = {f"{name}[{bit}]" if bits else name
                      for name, direction, bits in ports if direction == "input"
                      for bit in (range(bits[1], bits[0] + 1) if bits else [None])}
            signoff, references = read_signoff(arguments.signoff, mode, corner, inputs)
            libraries, technology, arrivals = read_reference(arguments.work / f"{mode}_{corner}.reference", references)
            write_wrapper(ports, work / "wrapper.v")
            write_model_sdc(sdc, arrivals, work / "model.sdc")
            lefs = [technology, arguments.views / "narva_prn.lef"]
            timed = time_model(models, libraries, lefs, work / "wrapper.v", work / "model.sdc", work, arguments.openroad)

            rows = {}
            for (port, check), slack in sorted(signoff.items()):
                if port in SKIPPED_PORTS:
                    continue
                if (port, check) not in timed:
                    failures.append(f"{mode} {corner} {check} {port}: sign-off times it, the model does not")
                    continue
                model_slack = timed[(port, check)]
                side = "in" if port in inputs else "out"
                row = rows.setdefault((group_of(port), side, check),
                                      {"ports": 0, "signoff": math.inf, "model": math.inf, "worst": 0.0, "port": ""})
                row["ports"] += 1
                row["signoff"] = min(row["signoff"], slack)
                row["model"] = min(row["model"], model_slack)

                # Sign-off keeps the worst path to each endpoint, so an input's
                # slack there can be higher than the input's own worst, where a
                # register path to the same endpoint is worse still. At an input
                # only a model that reads more slack than sign-off is wrong.
                difference = model_slack - slack
                judged = difference if side == "in" else abs(difference)
                if judged > row["worst"]:
                    row["worst"], row["port"] = judged, port
                if judged > arguments.tolerance:
                    failures.append(f"{mode} {corner} {check} {port}: model {model_slack:.1f} ps, "
                                    f"sign-off {slack:.1f} ps")
            for (group, side, check), row in sorted(rows.items()):
                difference = row["model"] - row["signoff"]
                if abs(difference) > arguments.tolerance:
                    failures.append(f"{mode} {corner} {check} worst of {group} {side}: model {row['model']:.1f} ps, "
                                    f"sign-off {row['signoff']:.1f} ps")
                print(f"{mode:6} {corner:6} {group:6} {side:4} {check:6} {row['ports']:5d} {row['signoff']:9.1f} "
                      f"{row['model']:9.1f} {difference:7.1f} {row['worst']:7.1f}  {row['port']}")

    if failures:
        for line in failures[:20]:
            print(f"  {line}")
        fail(f"{len(failures)} port slacks differ from sign-off's by more than {arguments.tolerance:g} ps")
    print(f"check_liberty_model: PASS: the models agree with sign-off within {arguments.tolerance:g} ps at every compared port")


if __name__ == "__main__":
    main()
