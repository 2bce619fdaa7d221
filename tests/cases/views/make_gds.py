#!/usr/bin/env python3
# ==============================================================================
# make_gds.py  Test layout with Metal5 that no obstruction covers
# ==============================================================================

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("mlppp")
top.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 100000, 80000))
top.shapes(layout.layer(67, 0)).insert(db.Box(45000, 30000, 47000, 50000))
layout.write(sys.argv[1])
