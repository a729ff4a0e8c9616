"""Writes the late and early Liberty models of one mode and corner from write_timing_model's nominal one."""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"handoff_liberty: FAIL: {message}")
    sys.exit(1)


def read_offsets(path):
    """{(port, edge): {"setup", "hold", "late", "early"}} in ps, None where the port has no path."""
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["port", "direction", "edge", "setup", "hold", "late", "early"]:
        fail(f"{path}: no header")
    offsets = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 7 or fields[2] not in ("rise", "fall"):
            fail(f"{path}: cannot read line: {line[:100]}")
        try:
            values = [float(field) if field else None for field in fields[3:]]
        except ValueError:
            fail(f"{path}: cannot read line: {line[:100]}")
        offsets[(fields[0], fields[2])] = dict(zip(("setup", "hold", "late", "early"), values))
    if not offsets:
        fail(f"{path}: no port")
    return offsets


def shifted(line, offset):
    numbers = re.search(r'values\("([^"]*)"\)', line)
    if not numbers:
        fail(f"cannot read values: {line.strip()[:100]}")
    values = ",".join(f"{float(value) + offset:.5f}" for value in numbers.group(1).split(","))
    return line[:numbers.start(1)] + values + line[numbers.end(1):]


def write_model(nominal, offsets, kind, origin, path):
    """Adds each port's OCV to its arcs.

    Setup and hold checks get the same offsets in both models. Clock-to-output
    tables get the late offset in the late model and the early one in the
    early model. Clock tree paths stay nominal."""
    out, counts, unclocked = [], {"checks": 0, "outputs": 0, "kept": 0}, set()
    ports = {port for port, _ in offsets}
    pin = timing_type = table = None
    nominal = re.sub(r'^  comment\s*:\s*"";', f'  comment : "{origin}";', nominal, count=1, flags=re.M)
    nominal = re.sub(r"^library \(narva_prn\) \{", f"library ({path.stem}) {{", nominal, count=1, flags=re.M)
    for line in nominal.splitlines():
        stripped = line.strip()
        match = re.match(r'pin\("([^"]+)"\) \{', stripped)
        if match:
            pin, timing_type = match.group(1), None
        match = re.match(r"timing_type : (\w+);", stripped)
        if match:
            timing_type = match.group(1)
        match = re.match(r"(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(", stripped)
        if match:
            table = match.group(1)
        if stripped.startswith("values(") and pin and timing_type:
            edge = "rise" if table in ("rise_constraint", "cell_rise", "rise_transition") else "fall"
            offset = offsets.get((pin, edge))
            if pin not in ports:
                # No budget in the SDC, such as the asynchronous resets
                unclocked.add(pin)
                counts["kept"] += 1
            elif timing_type.startswith(("setup_", "hold_")):
                key = "setup" if timing_type.startswith("setup_") else "hold"
                if offset is None or offset[key] is None:
                    fail(f"{pin} has a {timing_type} arc but no {key} offset")
                line = shifted(line, offset[key])
                counts["checks"] += 1
            elif timing_type in ("rising_edge", "falling_edge") and table in ("cell_rise", "cell_fall"):
                if offset is None or offset[kind] is None:
                    fail(f"{pin} has a {timing_type} arc but no {kind} offset")
                line = shifted(line, offset[kind])
                counts["outputs"] += 1
            elif table in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                counts["kept"] += 1
        out.append(line)
    if not counts["checks"] or not counts["outputs"]:
        fail("no check or clock-to-output arc found")
    path.write_text("\n".join(out) + "\n")
    return counts, sorted(unclocked)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stem", type=Path, help="views folder and name stem, e.g. build/handoff/base/narva_prn_func_slow")
    parser.add_argument("--source", required=True, help="what the views were built from, for the library comment")
    arguments = parser.parse_args()

    nominal_path = arguments.stem.parent / f"{arguments.stem.name}.nominal.lib"
    offsets_path = arguments.stem.parent / f"{arguments.stem.name}.ocv"
    for path in (nominal_path, offsets_path):
        if not path.is_file():
            fail(f"{path} is missing")
    nominal = nominal_path.read_text()
    if not re.search(r'^  comment\s*:\s*"";', nominal, re.M):
        fail(f"{nominal_path}: no library comment")
    offsets = read_offsets(offsets_path)

    _, mode, corner = arguments.stem.name.rsplit("_", 2)
    for key in ("setup", "hold", "late", "early"):
        values = [offset[key] for offset in offsets.values() if offset[key] is not None]
        print(f"{arguments.stem.name}: {key} offsets {min(values):.1f} to {max(values):.1f} ps over {len(values)} port edges")
    for kind in ("late", "early"):
        origin = (f"narva_prn, mode {mode}, corner {corner}, {kind} (read_liberty -{'max' if kind == 'late' else 'min'}): "
                  f"write_timing_model on the final layout with narva_prn_{mode}.sdc without driving cells, then each "
                  f"port's OCV from the SDC's derates (scripts/handoff_views.tcl, scripts/handoff_liberty.py, "
                  f"{arguments.source})")
        path = arguments.stem.parent / f"{arguments.stem.name}_{kind}.lib"
        counts, unclocked = write_model(nominal, offsets, kind, origin, path)
        print(f"{path.name}: {counts['checks']} check tables and {counts['outputs']} output tables with OCV, "
              f"{counts['kept']} other tables nominal ({', '.join(unclocked) or 'no port without a budget'})")
    nominal_path.unlink()
    offsets_path.unlink()


if __name__ == "__main__":
    main()
