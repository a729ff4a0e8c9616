"""Writes a copy of a Liberty timing model with every table of one pin's timing arcs moved by a fixed delay."""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("model", type=Path)
parser.add_argument("output", type=Path)
parser.add_argument("--pin", required=True)
parser.add_argument("--ps", type=float, required=True)
arguments = parser.parse_args()

lines = arguments.model.read_text().splitlines()
inside, shifted = False, 0
for number, line in enumerate(lines):
    match = re.match(r'\s*pin\("([^"]+)"\) \{', line)
    if match:
        inside = match.group(1) == arguments.pin
    values = re.search(r'values\("([^"]*)"\)', line)
    if inside and values and not re.search(r"transition", lines[number - 2] + lines[number - 1]):
        moved = ",".join(f"{float(value) + arguments.ps:.5f}" for value in values.group(1).split(","))
        lines[number] = line[:values.start(1)] + moved + line[values.end(1):]
        shifted += 1
if not shifted:
    sys.exit(f"shifted_liberty_arc: no delay or check table of pin {arguments.pin} in {arguments.model}")
arguments.output.write_text("\n".join(lines) + "\n")
print(f"shifted_liberty_arc: moved {shifted} tables of {arguments.pin} by {arguments.ps:g} ps")
