"""Holds the final GDS to the sensor keep-out and the SLVT share of the specification."""

import argparse
import sys

import klayout.db as kdb

# ASAP7 GDS layers from M1 up to M3, vias included
LOW_LAYERS = {19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3"}
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
SLVT_SUFFIX = "_ASAP7_75t_SL"

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--core", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
parser.add_argument("--slvt-max", type=float, default=28.0)
parser.add_argument("--slvt-plan", type=float, default=15.0)
args = parser.parse_args()

layout = kdb.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"check_final: FAIL, no cell {args.top} in {args.gds}")
dbu = layout.dbu

failed = 0


def check(name, ok, detail):
    global failed
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failed += 1


# KEEP-OUT BOX
# 12 x 12 um centred at 60% of the core width and height, as the floorplan draws it.
x1, y1, x2, y2 = args.core
centre_x = x1 + 0.6 * (x2 - x1)
centre_y = y1 + 0.6 * (y2 - y1)
keepout = kdb.DBox(centre_x - 6, centre_y - 6, centre_x + 6, centre_y + 6)
keepout_region = kdb.Region(keepout.to_itype(dbu))
print(f"keep-out {keepout.left:.3f} {keepout.bottom:.3f} {keepout.right:.3f} {keepout.top:.3f} um")

# CELLS
# A cell's extent is its boundary layer (100/0), since implant and well shapes
# reach past the row. Abutting the box edge is allowed; any overlap of area is
# not. Vias and macros are left out.
CELL_SUFFIXES = ("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R", "_ASAP7_75t_SRAM")
boundary_layer = layout.find_layer(100, 0)
total = 0
slvt = 0
inside = []
for instance in top.each_inst():
    name = instance.cell.name
    if not name.endswith(CELL_SUFFIXES):
        continue
    if boundary_layer is not None and not instance.cell.dbbox_per_layer(boundary_layer).empty():
        box = instance.cell.dbbox_per_layer(boundary_layer).transformed(instance.dcplx_trans)
    else:
        box = instance.dbbox()
    if box.overlaps(keepout):
        inside.append(name)
    if name.startswith(PHYSICAL_ONLY):
        continue
    total += 1
    if name.endswith(SLVT_SUFFIX):
        slvt += 1
check("keepout_cells", not inside, f"{len(inside)} standard cells overlap it {sorted(set(inside))[:5]}")

# LOW METAL
for number, layer_name in LOW_LAYERS.items():
    shapes = kdb.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number:
            shapes += kdb.Region(top.begin_shapes_rec_overlapping(index, keepout))
    overlap = shapes & keepout_region
    overlap.merge()
    area = overlap.area() * dbu * dbu
    check(f"keepout_{layer_name}", overlap.is_empty(), f"{overlap.count()} shapes, {area:.4f} um2 inside")

# SLVT SHARE
if total == 0:
    check("slvt_share", False, "no standard cells found")
else:
    share = 100.0 * slvt / total
    check("slvt_share", share <= args.slvt_max,
          f"{slvt} of {total} logic cells ({share:.1f}%, at most {args.slvt_max:g}%, planned {args.slvt_plan:g}% at the base)")

print(f"check_final: {'PASS' if failed == 0 else 'FAIL'}, {failed} failed")
sys.exit(1 if failed else 0)
