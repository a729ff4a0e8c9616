#!/usr/bin/env python3
"""Offset allowed between the clk_axi and clk_core pins of one bin.

Reads the files of scripts/crossing_slack.tcl, one per corner, and prints the
worst setup and hold slack of the register-to-register paths in each direction
and the offset window that they allow. An offset d is the clk_axi edge's
arrival at the block's pin minus that of the clk_core edge that it meets
(positive: clk_axi late). A late clk_axi adds d to the setup slack of the core
to AXI paths and takes it from their hold slack, and the other way round for
the AXI to core paths, so

    d <= min(hold core->axi, setup axi->core)
    -d <= min(setup core->axi, hold axi->core)

Any missing file, direction or unparsed line fails."""

import argparse
import sys
from pathlib import Path

DIRECTIONS = [("clk_core", "clk_axi"), ("clk_axi", "clk_core")]
CHECKS = ["setup", "hold"]


def fail(message):
    print(f"crossing-offset: FAIL: {message}")
    sys.exit(1)


def read(path):
    if not path.is_file():
        fail(f"{path} is missing")
    slacks, ended = {}, False
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "corner" and len(fields) == 4 and fields[3]:
            continue
        if fields[0] == "crossing" and len(fields) == 7:
            key = (fields[1], fields[2], fields[3])
            if key in slacks:
                fail(f"{path}: {key} twice")
            try:
                slacks[key] = (float(fields[4]), fields[5], fields[6])
            except ValueError:
                fail(f"{path}: cannot read slack: {line[:100]}")
        elif fields[0] == "end" and len(fields) == 1:
            ended = True
        else:
            fail(f"{path}: cannot read line: {line[:100]}")
    if not ended:
        fail(f"{path} ends early")
    for source, target in DIRECTIONS:
        for check in CHECKS:
            if (source, target, check) not in slacks:
                fail(f"{path}: no {check} slack from {source} to {target}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bin", required=True)
    parser.add_argument("files", nargs="+", type=Path, help="CORNER=FILE")
    arguments = parser.parse_args()
    late_all, early_all = float("inf"), float("inf")
    for item in arguments.files:
        corner, _, name = str(item).partition("=")
        if not name:
            fail(f"{item}: expected CORNER=FILE")
        slacks = read(Path(name))
        value = {key: slacks[key][0] for key in slacks}
        late = min(value[("clk_core", "clk_axi", "hold")], value[("clk_axi", "clk_core", "setup")])
        early = min(value[("clk_core", "clk_axi", "setup")], value[("clk_axi", "clk_core", "hold")])
        for (source, target, check), (slack, start, end) in sorted(slacks.items()):
            print(f"{arguments.bin}\t{corner}\t{source} to {target}\t{check}\t{slack:.1f} ps\t{start}\t{end}")
        print(f"{arguments.bin}\t{corner}\tclk_axi may arrive up to {late:.1f} ps late and {early:.1f} ps early")
        late_all, early_all = min(late_all, late), min(early_all, early)
    if late_all < 0 or early_all < 0:
        fail(f"{arguments.bin}: no offset window (late {late_all:.1f} ps, early {early_all:.1f} ps)")
    print(f"{arguments.bin}\tall corners\tclk_axi may arrive up to {late_all:.1f} ps late and "
          f"{early_all:.1f} ps early")


if __name__ == "__main__":
    main()
