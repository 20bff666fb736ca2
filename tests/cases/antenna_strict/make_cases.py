#!/usr/bin/env python3
"""Writes the strict antenna check's test layouts (GDS, generated here rather than committed) into a folder."""

import pathlib
import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)

# One NMOS gate of 0.5 um2: GatPoly 0.5 um wide across 1 um of Activ, with a
# contact on the poly outside the Activ. The 300 um Metal1 wire on that contact
# gives a Metal1 ratio of about 300.
GATE = [(ACTIV, (0, 0, 2.5, 1)), (GATPOLY, (1, -0.5, 1.5, 2)), (CONT, (1.17, 1.5, 1.33, 1.66)),
        (METAL1, (1, 1.3, 1.5, 301.5))]

# A driver's drain, 1 x 1 um of Activ with a contact and a Metal1 pad of its own
DRAIN = [(ACTIV, (10, 10, 11, 11)), (CONT, (10.42, 10.42, 10.58, 10.58)), (METAL1, (10.2, 10.2, 10.8, 10.8))]


def write(folder, name, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    for (layer, datatype), (left, bottom, right, top_edge) in boxes:
        index = layout.layer(layer, datatype)
        top.shapes(index).insert(db.DBox(left, bottom, right, top_edge))
    layout.write(str(folder / f"{name}.gds"))


folder = pathlib.Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)

# The long wire alone on the gate, with no diode anywhere
write(folder, "long_wire", GATE)

# The drain joins the wire only through Via1 and Metal2. The kit's deck counts
# it as a diode on the whole net and passes the gate, but Metal1 stood alone
# on the gate until Metal2 was made.
LATE_DRIVER = GATE + DRAIN + [
    (VIA1, (10.405, 10.405, 10.595, 10.595)), (VIA1, (1.155, 100.155, 1.345, 100.345)),
    (METAL2, (1, 10.2, 10.8, 10.8)), (METAL2, (1, 10.2, 1.5, 100.5))]

# Beside it, 50 um to the east, the same gate with the drain joined on Metal1,
# which is protected from the first metal on and must pass
PROTECTED = [(layer, (left + 50, bottom, right + 50, top_edge))
             for layer, (left, bottom, right, top_edge) in GATE + DRAIN + [(METAL1, (1, 10.2, 10.8, 10.8))]]
write(folder, "late_driver", LATE_DRIVER + PROTECTED)

# A deck that no longer has the expressions that the strict copy replaces
(folder / "changed_deck.drc").write_text("# antenna rules without the diode expressions\n")
