#!/usr/bin/env python3
"""Copy a SPEF file without the nets listed in a file, one name a line, as odb spells them.

A listed name that the SPEF lacks is reported, and the run fails when none of the listed nets was found.
"""
import sys


def main():
    source, target, names_file = sys.argv[1:4]
    with open(names_file) as handle:
        wanted = {line.strip() for line in handle if line.strip()}
    dropped_ids = set()
    found = set()
    with open(source) as spef, open(target, "w") as out:
        in_map = False
        skipping = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                index, name = line.split(None, 1)
                name = name.strip().replace("\\", "")
                if name in wanted:
                    dropped_ids.add(index)
                    found.add(name)
            if line.startswith("*D_NET "):
                skipping = line.split()[1] in dropped_ids or line.split()[1].replace("\\", "") in wanted
                if skipping and not line.split()[1].startswith("*"):
                    found.add(line.split()[1].replace("\\", ""))
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    missing = sorted(wanted - found)
    print(f"spef_drop: {len(found)} of {len(wanted)} nets dropped, {len(missing)} not in the SPEF")
    if not found:
        sys.exit(1)


if __name__ == "__main__":
    main()
