"""Writes the power model of one bin from sign-off's power and IR-drop outputs: power by component and rail, and
the current at each bump feed point."""

import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

KINDS = ("internal", "switching", "leakage")
GROUPS = ("clock", "sequential", "combinational", "macro")
RAILS = ("VDD", "VSS")

# Feed points closer than this belong to one bump. A bump is a 16 um pad, and
# the bumps of one rail are 50 um apart.
BUMP_RADIUS_UM = 20.0


def fail(message):
    print(f"power_model: FAIL: {message}")
    sys.exit(1)


def lines_of(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text().splitlines()


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: cannot read number {text!r}")
    if not math.isfinite(value):
        fail(f"{where}: {text} is not a finite number")
    return value


def finished(path):
    if "SCRIPT FINISHED" not in lines_of(path):
        fail(f"{path} does not end with SCRIPT FINISHED")


def read_groups(path):
    """Instance groups and clocks from the power run's clock session."""
    groups, clocks = {}, []
    for line in lines_of(path):
        if line.startswith("GROUP "):
            fields = line.split(" ", 2)
            if len(fields) != 3 or fields[1] not in ("clock", "sequential"):
                fail(f"{path}: cannot read line: {line[:100]}")
            groups.setdefault(fields[2], set()).add(fields[1])
        elif line.startswith("CLOCK "):
            fields = line.split()
            if len(fields) != 4:
                fail(f"{path}: cannot read line: {line[:100]}")
            clocks.append((fields[1], number(fields[2], path) * 1e9, int(fields[3])))
    if not groups or not clocks:
        fail(f"{path} has no GROUP or CLOCK lines")
    return groups, clocks


def read_instances(path, groups, macros):
    """Power in mW by group and kind, and by SRAM type."""
    rows = lines_of(path)
    if not rows or rows[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: no header")
    table = {group: dict.fromkeys(KINDS, 0.0) for group in GROUPS}
    srams = {}
    for line in rows[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}: cannot read line: {line[:100]}")
        instance, cell = fields[0], fields[1]
        values = [number(field, path) * 1e3 for field in fields[2:]]
        if abs(sum(values[:3]) - values[3]) > 1e-6 * max(1.0, abs(values[3])):
            fail(f"{path}: {instance} does not add up")
        kinds = groups.get(instance, set())
        group = "macro" if cell in macros else "clock" if "clock" in kinds else \
            "sequential" if "sequential" in kinds else "combinational"
        for kind, value in zip(KINDS, values):
            table[group][kind] += value
        if cell in macros:
            count, total = srams.get(cell, (0, 0.0))
            srams[cell] = (count + 1, total + values[3])
    if len(rows) < 2:
        fail(f"{path} lists no instance")
    return table, srams


def read_rail(folder, net):
    """Supply voltage, worst drop and feed boxes (layer, x1, y1, x2, y2 in DBU) of one net."""
    log = folder / f"{net}.log"
    finished(log)
    text = log.read_text()
    voltage = re.search(r"^Supply voltage\s*:\s*(\S+) V", text, re.M)
    drop = re.search(r"^Worstcase IR drop\s*:\s*(\S+) V", text, re.M)
    percent = re.search(r"^Percentage drop\s*:\s*(\S+) %", text, re.M)
    if not voltage or not drop or not percent:
        fail(f"{log}: no IR report")
    script = folder / f"{net}.tcl"
    sources = re.search(r"^set ::so::sources \[list (.*)\]$", "\n".join(lines_of(script)), re.M)
    if not sources:
        fail(f"{script}: no sources")
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', sources.group(1))
    if not boxes or len(boxes) != len(re.findall(r'\[list "[A-Za-z]', sources.group(1))):
        fail(f"{script}: cannot read the sources")
    return {"volts": number(voltage.group(1), log), "drop_mv": number(drop.group(1), log) * 1e3,
            "drop_pct": number(percent.group(1), log),
            "boxes": [(layer, *(int(value) for value in corners)) for layer, *corners in boxes]}


def feed_currents(path, boxes, units):
    """Current in mA into the grid at each feed box, from the segments that leave it."""
    index = {}
    for number_, (layer, x1, y1, x2, y2) in enumerate(boxes):
        index.setdefault(layer, []).append((number_, x1 / units, y1 / units, x2 / units, y2 / units))

    def inside(layer, x, y):
        for number_, x1, y1, x2, y2 in index.get(layer, ()):
            if x1 - 1e-4 <= x <= x2 + 1e-4 and y1 - 1e-4 <= y <= y2 + 1e-4:
                return number_
        return None

    currents = [0.0] * len(boxes)
    touched = [False] * len(boxes)
    if not path.is_file():
        fail(f"{path} is missing")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                      "Node1 Y location", "Current"]:
            fail(f"{path}: no header")
        count = 0
        for row in reader:
            if len(row) != 7:
                fail(f"{path}: cannot read line {reader.line_num}")
            count += 1
            if row[0] not in index and row[3] not in index:
                continue
            first = inside(row[0], number(row[1], path), number(row[2], path))
            second = inside(row[3], number(row[4], path), number(row[5], path))
            for box in (first, second):
                if box is not None:
                    touched[box] = True
            if (first is None) == (second is None):
                continue
            box = first if first is not None else second
            currents[box] += abs(number(row[6], path)) * 1e3
    if not count:
        fail(f"{path} has no segment")
    # A feed box that overlaps another can carry nothing of its own: its
    # nodes are the other box's too, and the current leaves from there.
    for box, found in enumerate(touched):
        if not found:
            fail(f"{path}: feed point {boxes[box]} holds no node of the grid")
    return currents


def bumps_of(points):
    """Groups feed points (x, y in um) into bumps, by distance."""
    labels = list(range(len(points)))

    def root(item):
        while labels[item] != item:
            labels[item] = labels[labels[item]]
            item = labels[item]
        return item

    for first in range(len(points)):
        for second in range(first + 1, len(points)):
            if math.dist(points[first], points[second]) <= BUMP_RADIUS_UM:
                labels[root(first)] = root(second)
    roots = sorted({root(item) for item in range(len(points))},
                   key=lambda item: (min(points[other][1] for other in range(len(points)) if root(other) == item),
                                     min(points[other][0] for other in range(len(points)) if root(other) == item)))
    return [roots.index(root(item)) for item in range(len(points))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off output folder with power/ and ir/")
    parser.add_argument("--views", type=Path, required=True, help="hand-off folder of the bin")
    parser.add_argument("--bin", required=True, help="name of the bin, for the report")
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    arguments = parser.parse_args()

    power_folder, ir_folder = arguments.signoff / "power", arguments.signoff / "ir"
    report_path = arguments.signoff / "report.json"
    if not report_path.is_file():
        fail(f"{report_path} is missing")
    try:
        report = json.loads(report_path.read_text())
        check = report["checks"]["power"]
        figures = report["figures"]
    except (ValueError, KeyError) as error:
        fail(f"{report_path}: no power check or figures ({error})")
    if check["status"] != "pass":
        reasons = "; ".join(item["text"] for item in check["items"] if item["status"] != "pass")
        fail(f"sign-off's power check in {arguments.signoff} is {check['status']}: {reasons}")
    for key in ("power_mw", "macro_power_mw", "workload_ns"):
        if key not in figures:
            fail(f"{report_path}: no figure {key}")
    workload = next((item["text"] for item in check["items"] if item["name"] == "total"), None)
    if workload is None:
        fail(f"{report_path}: the power check names no workload")

    macros = set(json.loads(arguments.design.read_text())["macros"])
    finished(power_folder / "power.log")
    finished(power_folder / "clocks.log")
    groups, clocks = read_groups(power_folder / "clocks.log")
    table, srams = read_instances(power_folder / "instances.tsv", groups, macros)

    # SRAM ALLOWANCE
    # Sign-off adds power.macro_mw to each SRAM beyond its Liberty power, and
    # says so only in its total for the macros.
    liberty_srams = sum(table["macro"].values())
    allowance = figures["macro_power_mw"] - liberty_srams
    if allowance < -0.01:
        fail(f"the SRAMs' Liberty power {liberty_srams:.3f} mW exceeds sign-off's {figures['macro_power_mw']:.3f} mW")
    total = sum(sum(row.values()) for row in table.values()) + allowance
    if abs(total - figures["power_mw"]) > 0.01:
        fail(f"the tables give {total:.3f} mW, sign-off's total is {figures['power_mw']:.3f} mW")

    lef = arguments.views / "narva_prn.lef"
    units = re.search(r"DATABASE MICRONS (\d+)", "\n".join(lines_of(lef)))
    if not units:
        fail(f"{lef}: no database units")
    units = int(units.group(1))

    rails, feeds = {}, []
    for net in RAILS:
        rail = read_rail(ir_folder, net)
        currents = feed_currents(ir_folder / f"{net}.current.csv", rail["boxes"], units)
        points = [((x1 + x2) / 2 / units, (y1 + y2) / 2 / units) for _, x1, y1, x2, y2 in rail["boxes"]]
        bumps = bumps_of(points)
        for (layer, *_), point, bump, current in zip(rail["boxes"], points, bumps, currents):
            feeds.append((net, bump, layer, point, current))
        rail["currents"] = currents
        rail["bumps"] = bumps
        rails[net] = rail
    supply = rails["VDD"]["volts"]
    expected = figures["power_mw"] / supply
    for net, rail in rails.items():
        fed = sum(rail["currents"])
        if abs(fed - expected) > 0.05 * expected:
            fail(f"{net}'s feed points carry {fed:.1f} mA, the power {expected:.1f} mA: the feed points were not read right")

    # REPORT
    views = arguments.views
    out = [f"narva_prn power model, {arguments.bin}",
           f"From sign-off's run in {arguments.signoff}: {workload}, {figures['workload_ns']:.0f} ns of workload.",
           f"Written by scripts/power_model.py from power/instances.tsv, power/clocks.log, ir/*.current.csv and "
           f"report.json.",
           "The SRAM views are typical-only with a stated allowance, so every figure here is an estimate.",
           "",
           "Clocks: " + ", ".join(f"{name} {period:.4f} ns ({registers} registers)" for name, period, registers in clocks),
           "",
           "POWER BY COMPONENT (mW)",
           f"{'group':16}{'internal':>10}{'switching':>11}{'leakage':>9}{'total':>9}"]
    for group in GROUPS:
        row = table[group]
        name = "SRAMs (Liberty)" if group == "macro" else group
        out.append(f"{name:16}{row['internal']:10.3f}{row['switching']:11.3f}{row['leakage']:9.3f}"
                   f"{sum(row.values()):9.3f}")
    out.append(f"{'SRAM allowance':16}{'':10}{'':11}{'':9}{allowance:9.3f}")
    sums = {kind: sum(table[group][kind] for group in GROUPS) for kind in KINDS}
    out.append(f"{'total':16}{sums['internal']:10.3f}{sums['switching']:11.3f}{sums['leakage']:9.3f}{total:9.3f}")
    out.append("")
    out.append("SRAMs: " + ", ".join(f"{count} x {cell} {power / count:.3f} mW Liberty each"
                                     for cell, (count, power) in sorted(srams.items()))
               + f", plus {allowance:.3f} mW allowance in all")
    out.append("")
    out.append("POWER BY RAIL")
    out.append(f"{'rail':6}{'volts':>7}{'power mW':>10}{'P/V mA':>9}{'fed mA':>9}{'feeds':>7}{'bumps':>7}"
               f"{'worst drop':>12}")
    for net, rail in rails.items():
        out.append(f"{net:6}{rail['volts']:7.3f}{figures['power_mw']:10.3f}{expected:9.2f}{sum(rail['currents']):9.2f}"
                   f"{len(rail['currents']):7d}{max(rail['bumps']) + 1:7d}"
                   f"{rail['drop_mv']:7.1f} mV {rail['drop_pct']:.2f}%")
    out.append("Every cell and SRAM draws from VDD and returns through VSS. The Liberty models carry no power: "
               "write_timing_model writes timing arcs only.")
    out.append("")
    out.append("LARGEST BUMP CURRENTS (mA; bump centre in um, from the die origin)")
    for net, rail in rails.items():
        totals = {}
        for (net_, bump, _, point, current) in feeds:
            if net_ != net:
                continue
            entry = totals.setdefault(bump, [0.0, []])
            entry[0] += current
            entry[1].append(point)
        ranked = sorted(totals.items(), key=lambda item: -item[1][0])
        for bump, (current, points) in ranked[:5]:
            x = sum(point[0] for point in points) / len(points)
            y = sum(point[1] for point in points) / len(points)
            out.append(f"{net} bump {bump:2d} at ({x:6.1f}, {y:6.1f}): {current:6.2f} mA over {len(points)} feed points, "
                       f"largest {max(feed[4] for feed in feeds if feed[0] == net and feed[1] == bump):.2f}")
    (views / "narva_prn_power.rpt").write_text("\n".join(out) + "\n")

    with open(views / "narva_prn_bump_current.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["net", "bump", "layer", "x_um", "y_um", "current_ma"])
        for net, bump, layer, (x, y), current in feeds:
            writer.writerow([net, bump, layer, f"{x:.3f}", f"{y:.3f}", f"{current:.4f}"])
    print("\n".join(out))


if __name__ == "__main__":
    main()
