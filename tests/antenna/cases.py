"""Layouts that test the strict antenna check: one gate under a long Metal2 wire.

Writes three GDS files into the folder given as the first argument, each with a top
cell of the same name as the file:
  antenna_bare   the gate and its wire alone, ratio 500 against 200 on Metal2: fails
  antenna_diode  a diode joined to the wire on Metal2: passes
  antenna_late   the same diode joined only on Metal3, after the Metal2 wire is made:
                 fails, since the rule counts a diode from the layer that joins it

Generated at run time by this script; the layer numbers are the kit's drawing layers.
"""
import os
import sys

import klayout.db as db

LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0),
    "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0),
}


def box(cell, layout, name, x1, y1, x2, y2):
    layer = layout.layer(*LAYERS[name])
    cell.shapes(layer).insert(db.DBox(x1, y1, x2, y2))


def gate_and_wire(cell, layout):
    # Transistor gate 0.2 um x 1.0 um, poly pad with a contact, Metal1 pad, via to Metal2
    box(cell, layout, "Activ", 0.0, 0.0, 2.0, 1.0)
    box(cell, layout, "GatPoly", 0.9, -0.3, 1.1, 1.3)
    box(cell, layout, "GatPoly", 0.75, 1.3, 1.25, 1.85)
    box(cell, layout, "Cont", 0.92, 1.48, 1.08, 1.64)
    box(cell, layout, "Metal1", 0.8, 1.4, 1.2, 1.8)
    box(cell, layout, "Via1", 0.92, 1.52, 1.11, 1.71)
    # Metal2 wire of 200 um x 0.5 um: 100 um2 over 0.2 um2 of gate
    box(cell, layout, "Metal2", 0.8, 1.4, 200.8, 1.9)


def diode(cell, layout, x, joined_on):
    # Contacted n+ active of 1 um2 (no gate poly over it), stacked up to the wire
    box(cell, layout, "Activ", x, -3.0, x + 1.0, -2.0)
    box(cell, layout, "Cont", x + 0.42, -2.58, x + 0.58, -2.42)
    box(cell, layout, "Metal1", x + 0.2, -2.8, x + 0.8, -2.2)
    box(cell, layout, "Via1", x + 0.4, -2.6, x + 0.59, -2.41)
    if joined_on == "Metal2":
        box(cell, layout, "Metal2", x + 0.2, -2.8, x + 0.8, 1.9)
    else:
        # A Metal2 island over the diode and a Metal3 bridge to the wire's far end
        box(cell, layout, "Metal2", x + 0.2, -2.8, x + 0.8, -2.2)
        box(cell, layout, "Via2", x + 0.4, -2.6, x + 0.59, -2.41)
        box(cell, layout, "Metal3", x + 0.2, -2.8, x + 0.8, 1.9)
        box(cell, layout, "Via2", x + 0.4, 1.55, x + 0.59, 1.74)


def write(folder, name, joined_on):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)
    gate_and_wire(cell, layout)
    if joined_on:
        diode(cell, layout, 150.0, joined_on)
    layout.write(os.path.join(folder, name + ".gds"))


if __name__ == "__main__":
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    write(out, "antenna_bare", None)
    write(out, "antenna_diode", "Metal2")
    write(out, "antenna_late", "Metal3")
