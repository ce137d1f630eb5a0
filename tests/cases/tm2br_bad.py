"""Writes the bad input of scripts/gds_tm2br.drc: TopMetal2 lines 200 um long,
12 um wide and 2 um apart (one marker expected), beside a pair 10.5 um wide and
5 um apart (none expected). Run with $PYTHON_EXE, which has the klayout module:
    $PYTHON_EXE tests/cases/tm2br_bad.py build/probe/tm2br_bad.gds
"""
import os
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("tm2br_bad")
topmetal2 = layout.layer(134, 0)
for bottom, top in ((0.0, 12.0), (14.0, 26.0), (40.0, 50.5), (55.5, 66.0)):
    cell.shapes(topmetal2).insert(db.DBox(0.0, bottom, 200.0, top))
os.makedirs(os.path.dirname(os.path.abspath(sys.argv[1])), exist_ok=True)
layout.write(sys.argv[1])
