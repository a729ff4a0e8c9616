#!/usr/bin/env python3
"""Tables for the ECO record from the patch's own record (patch_record.tsv of eco/patch_insert.tcl,
with the rows that eco/patch_repair.tcl appends where the routed patch was repaired)."""
import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("record")
    arguments = parser.parse_args()
    rows = collections.defaultdict(list)
    with open(arguments.record) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            rows[fields[0]].append(fields[1:])
    if not rows["cell"] or not rows["tap"]:
        sys.exit("patch_summary: the record has no cells or no taps")

    kinds = collections.Counter()
    for name, master, x, y in rows["cell"]:
        if master.startswith("SDFH"):
            kinds["registers"] += 1
        elif name.startswith("stall_patch_output_"):
            kinds["port buffers"] += 1
        elif name.startswith("stall_patch_tap_"):
            kinds["tap buffers"] += 1
        elif name.startswith("stall_patch_scan_enable_"):
            kinds["scan enable buffers"] += 1
        else:
            kinds["logic"] += 1
    kinds["hold buffers"] = len(rows["hold"])
    kinds["repair buffers"] = len(rows["repair"])
    print("Cells added")
    for kind in ("registers", "logic", "tap buffers", "port buffers", "scan enable buffers", "hold buffers",
                 "repair buffers"):
        print(f"  {kind:20s} {kinds[kind]:5d}")
    print(f"  {'total':20s} {sum(kinds.values()):5d}")
    for name, master, x, y, reason in rows["repair"]:
        print(f"  repair {name} {master} at ({x}, {y}): {reason}")
    print(f"Cells removed: {len(rows['swept'])} tie cells ({', '.join(name for name, in rows['swept'])})")

    print("\nTaps (layout net, pins before and after the patch, patch cells behind the new pin)")
    print("A register's 1.1 D net keeps its pin count: its D pin moves to the patch output and the patch reads it.")
    for port, net, pins, readers in sorted(rows["tap"], key=lambda row: row[0]):
        pins = int(pins)
        before = pins if port.endswith("_next_old") or "_next_old[" in port else pins - 1
        print(f"  {port:28s} {net:14s} {before:3d} -> {pins:3d}   {readers} reader(s)")

    leaves = collections.defaultdict(list)
    for name, leaf, distance in rows["clock"]:
        leaves[leaf].append(float(distance))
    print("\nClock leaves (new sinks, farthest new sink from the leaf driver in um)")
    for leaf, distances in sorted(leaves.items()):
        print(f"  {leaf:40s} {len(distances):3d} {max(distances):6.1f}")

    print("\nScan")
    for (text,) in rows["scan"]:
        print(f"  {text}")

    groups = collections.defaultdict(list)
    for name, master, x, y in rows["cell"]:
        group = re.sub(r"[\[\\].*", "", name) if not name.startswith("stall_patch_") else "patch logic"
        groups[group].append((float(x), float(y)))
    print("\nWhere the new cells sit (um)")
    for group, points in sorted(groups.items()):
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        print(f"  {group:40s} {len(points):4d}  x {min(xs):6.1f} to {max(xs):6.1f}  y {min(ys):6.1f} to {max(ys):6.1f}")


if __name__ == "__main__":
    main()
