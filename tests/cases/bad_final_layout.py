"""Writes a small layout that breaks every rule of scripts/check_final.py."""

import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.00025
top = layout.create_cell("narva_prn")
m1 = layout.layer(19, 0)
m2 = layout.layer(20, 0)
boundary = layout.layer(100, 0)

# Four LVT inverters and two SLVT ones, a third of the logic cells in SLVT
cells = {}
for name in ("INVx1_ASAP7_75t_L", "INVx1_ASAP7_75t_SL", "TAPCELL_ASAP7_75t_L"):
    cell = layout.create_cell(name)
    cell.shapes(m1).insert(kdb.DBox(0, 0, 0.216, 0.27))
    cell.shapes(boundary).insert(kdb.DBox(0, 0, 0.216, 0.27))
    cells[name] = cell
placements = [("INVx1_ASAP7_75t_L", 10, 10), ("INVx1_ASAP7_75t_L", 20, 10), ("INVx1_ASAP7_75t_L", 30, 10),
              ("INVx1_ASAP7_75t_L", 40, 10), ("INVx1_ASAP7_75t_SL", 50, 10), ("TAPCELL_ASAP7_75t_L", 60, 10),
              ("INVx1_ASAP7_75t_SL", 101.0, 77.5)]
for name, x, y in placements:
    top.insert(kdb.DCellInstArray(cells[name].cell_index(), kdb.DTrans(x, y)))

# An M2 wire across the keep-out
top.shapes(m2).insert(kdb.DBox(90.0, 78.0, 110.0, 78.018))
layout.write(sys.argv[1])
