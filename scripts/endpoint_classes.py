#!/usr/bin/env python3
"""Classes the setup endpoints written by eco/endpoints.tcl and prints, for each
class, the endpoints, the failing ones, the worst slack and path, and the hold
buffers on failing paths with their class from scripts/hold_classes.tcl."""
import argparse
import collections
import re
import sys

SRAM = re.compile(r"^core\.(history\.slot|checkpoints\.bank)\[\d+\]\.memory\.memory/")
LAST_SLOT_MERGE = re.compile(
    r"^core\.(rename\.rename_old_tag\[(5[6-9]|6[0-3])\]|dispatch\.disp_old_tag\[(5[6-9]|6[0-3])\]"
    r"|dispatch\.disp_merge_ready\[7\])")

CLASSES = [
    "AXI crossing",
    "decode inputs",
    "reorder buffer and writeback inputs",
    "other inputs",
    "dispatch outputs",
    "other outputs",
    "SRAM pins",
    "last slot's merge source",
    "map and pop-window update (rename loop)",
    "prepare stage",
    "other register to register",
]


def name_of(text):
    kind, name = text.split(":", 1)
    return kind, name


def classify(start, end, start_clock, end_clock):
    start_kind, start_name = name_of(start)
    end_kind, end_name = name_of(end)
    if start_clock != end_clock and "none" not in (start_clock, end_clock):
        return "AXI crossing"
    if start_kind == "port":
        if start_name.startswith("dec_"):
            return "decode inputs"
        if start_name.startswith(("rob_", "wb_")):
            return "reorder buffer and writeback inputs"
        return "other inputs"
    if end_kind == "port":
        return "dispatch outputs" if end_name.startswith("disp_") else "other outputs"
    if SRAM.match(start_name) or SRAM.match(end_name):
        return "SRAM pins"
    if LAST_SLOT_MERGE.match(end_name):
        return "last slot's merge source"
    if re.match(r"^core\.(map\.|(pred|flag)_free_list\.window\[)", end_name):
        return "map and pop-window update (rename loop)"
    if end_name.startswith("core.prepare.prepare_"):
        return "prepare stage"
    return "other register to register"


def read_endpoints(path):
    rows = []
    period = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("# period_ps"):
                period = float(line.split()[2].rstrip(","))
                continue
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 9:
                sys.exit(f"endpoint_classes: {path}:{number}: cannot read line: {line.rstrip()}")
            slack, start, end, start_clock, end_clock, arrival, levels, first, holds = fields
            rows.append({
                "slack": float(slack), "start": start, "end": end, "start_clock": start_clock,
                "end_clock": end_clock, "levels": int(levels),
                "holds": [] if holds == "-" else holds.split(","),
            })
    if period is None:
        sys.exit(f"endpoint_classes: {path}: no period line")
    if not rows:
        sys.exit(f"endpoint_classes: {path}: no endpoint")
    return period, rows


def read_hold_classes(path):
    classes = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"endpoint_classes: {path}:{number}: cannot read line: {line.rstrip()}")
            classes[fields[0]] = fields[1]
    return classes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("endpoints")
    parser.add_argument("--hold-classes", help="name and class of each hold buffer, tab separated")
    args = parser.parse_args()

    period, rows = read_endpoints(args.endpoints)
    hold_class = read_hold_classes(args.hold_classes) if args.hold_classes else None
    by_class = collections.defaultdict(list)
    for row in rows:
        by_class[classify(row["start"], row["end"], row["start_clock"], row["end_clock"])].append(row)

    failing_total = sum(1 for row in rows if row["slack"] < 0)
    print(f"endpoint_classes: {len(rows)} endpoints at {period:.1f} ps, {failing_total} failing setup")
    print(f"{'class':42} {'endpoints':>9} {'failing':>7} {'worst ps':>9} {'TNS ps':>9}  worst path")
    for name in CLASSES:
        members = by_class.get(name, [])
        if not members:
            print(f"{name:42} {0:9d} {0:7d} {'-':>9} {'-':>9}")
            continue
        worst = min(members, key=lambda row: row["slack"])
        failing = [row for row in members if row["slack"] < 0]
        tns = sum(row["slack"] for row in failing)
        path = f"{worst['start'].split(':', 1)[1]} -> {worst['end'].split(':', 1)[1]} ({worst['levels']} stages)"
        print(f"{name:42} {len(members):9d} {len(failing):7d} {worst['slack']:9.1f} {tns:9.1f}  {path}")

    holds = collections.defaultdict(list)
    for row in rows:
        if row["slack"] < 0:
            for hold in row["holds"]:
                holds[hold].append(row["slack"])
    print(f"hold buffers on failing paths: {len(holds)}")
    for hold, slacks in sorted(holds.items(), key=lambda item: min(item[1])):
        kind = "" if hold_class is None else f" ({hold_class.get(hold, 'not in the class list')})"
        print(f"  {hold}{kind}: {len(slacks)} failing endpoints, worst {min(slacks):.1f} ps")
    if hold_class is not None:
        missing = [hold for hold in holds if hold not in hold_class]
        if missing:
            sys.exit(f"endpoint_classes: {len(missing)} hold buffers have no class")


if __name__ == "__main__":
    main()
