"""Writes the GDS rule checks' bad inputs, two small layouts, into the folder given.

long_gate_wire.gds: one gate (GatPoly over Activ, 0.5 x 0.5 um) joined through a contact to a
100 x 1 um Metal1 wire, with no diode: a Metal1 antenna ratio of 400 against the kit's 200.
wide_topmetal2_pair.gds: two TopMetal2 lines 6 um wide and 60 um long, 4 um apart, against the
5 um that the kit recommends beside a line wider than 5 um over a run of more than 50 um.

Usage: python3 tests/cases/gds_rules/make_cases.py FOLDER
"""
import os
import sys

import klayout.db as db

# the kit's layer numbers (layer/datatype 0 = drawing)
ACTIV, GATPOLY, CONT, METAL1, TOPMETAL2 = 1, 5, 6, 8, 134


def write(path, shapes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    for layer, boxes in shapes.items():
        index = layout.layer(layer, 0)
        for x0, y0, x1, y1 in boxes:
            top.shapes(index).insert(db.DBox(x0, y0, x1, y1))
    layout.write(path)
    print(f"wrote {path}")


folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
write(os.path.join(folder, "long_gate_wire.gds"), {
    ACTIV: [(0.0, 0.0, 2.0, 0.5)],
    GATPOLY: [(0.75, -0.5, 1.25, 1.5)],
    CONT: [(0.91, 1.0, 1.07, 1.16)],
    METAL1: [(0.8, 0.9, 100.8, 1.9)],
})
write(os.path.join(folder, "wide_topmetal2_pair.gds"), {
    TOPMETAL2: [(0.0, 0.0, 60.0, 6.0), (0.0, 10.0, 60.0, 16.0)],
})
