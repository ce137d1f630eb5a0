"""Writes the bad input of scripts/gds_antenna.sh: one gate of 0.4 um2 (GatPoly
over Activ) with 100 um2 of Metal1 on it through a contact and no diode, a
Metal1 ratio of 250 against the kit's 200. Run with $PYTHON_EXE:
    $PYTHON_EXE tests/cases/antenna_bad.py build/probe/antenna_bad.gds
"""
import os
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("antenna_bad")
shapes = {
    (1, 0): [(0.0, 0.0, 2.0, 2.0)],                               # Activ
    (5, 0): [(0.9, -0.5, 1.1, 2.3), (0.7, 2.3, 1.3, 2.9)],        # GatPoly, with a contact pad
    (6, 0): [(0.92, 2.52, 1.08, 2.68)],                           # Cont
    (8, 0): [(0.5, 2.3, 100.5, 3.3)],                             # Metal1, 100 um2
}
for (layer, datatype), boxes in shapes.items():
    index = layout.layer(layer, datatype)
    for box in boxes:
        cell.shapes(index).insert(db.DBox(*box))
os.makedirs(os.path.dirname(os.path.abspath(sys.argv[1])), exist_ok=True)
layout.write(sys.argv[1])
