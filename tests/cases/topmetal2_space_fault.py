"""A small GDS with two TopMetal2 lines 10 um wide, 4 um apart over 100 um: a case of the kit's rule TM2.bR.

    $PYTHON_EXE tests/cases/topmetal2_space_fault.py OUT.gds
"""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("topmetal2_space_fault")
topmetal2 = layout.layer(134, 0)
top.shapes(topmetal2).insert(db.DBox(0.0, 0.0, 100.0, 10.0))
top.shapes(topmetal2).insert(db.DBox(0.0, 14.0, 100.0, 24.0))
layout.write(sys.argv[1])
