#!/usr/bin/env python3
# ==============================================================================
# make_gds.py  Test layout holding the withdrawn memory
# ==============================================================================

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("bank_on_withdrawn")
memory = layout.create_cell("RM_IHPSG13_1P_1024x64_c2_bm_bist")
memory.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 784480, 191340))
top.insert(db.CellInstArray(memory.cell_index(), db.Trans(db.Trans.R90, 200000, 0)))
layout.write(sys.argv[1])
