import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("lef", type=Path)
parser.add_argument("output", type=Path)
parser.add_argument("--pin", required=True)
parser.add_argument("--dx", type=Decimal, default=Decimal(0), help="um")
parser.add_argument("--dy", type=Decimal, default=Decimal(0), help="um")
arguments = parser.parse_args()

lines = arguments.lef.read_text().splitlines()
inside, moved = False, None
for number, line in enumerate(lines):
    if re.match(rf"\s*PIN {re.escape(arguments.pin)}\s*$", line):
        inside = True
    elif re.match(rf"\s*END {re.escape(arguments.pin)}\s*$", line):
        inside = False
    match = re.match(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$", line)
    if inside and match and moved is None:
        left, bottom, right, top = (Decimal(value) for value in match.group(2, 3, 4, 5))
        corners = (left + arguments.dx, bottom + arguments.dy, right + arguments.dx, top + arguments.dy)
        lines[number] = match.group(1) + " ".join(str(value) for value in corners) + match.group(6)
        moved = (line.strip(), lines[number].strip())
if moved is None:
    sys.exit(f"moved_lef_pin: no RECT of pin {arguments.pin} in {arguments.lef}")
arguments.output.write_text("\n".join(lines) + "\n")
print(f"moved_lef_pin: {arguments.pin}: {moved[0]} -> {moved[1]}")
