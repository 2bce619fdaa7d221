# ==============================================================================
# gds.py  GDS of the routed block from its DEF and the cell layouts
# ==============================================================================
#
# klayout -zz -rd tech_file=LYT -rd def_file=DEF -rd lef_files="LEF ..."
#   -rd gds_files="GDS ..." -rd out_file=GDS -r flow/gds.py

import os
import re
import sys

import pya


def words(value):
    return [os.path.abspath(word) for word in value.split()]


lef_files = words(lef_files)
gds_files = words(gds_files)

# ------------------------------------------------------------------------------
# Routed block
# ------------------------------------------------------------------------------

# The LEF files and the layer map are named with whole paths, because the
# technology would look for them beside the DEF.
tech_file = os.path.abspath(tech_file)
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(os.path.dirname(tech_file), config.map_file)
config.lef_files = lef_files
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------

macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))

library = pya.Layout()
for path in gds_files:
    library.read(path)

# Each cell from a LEF macro gives up its abstract for the full layout.
replaced = 0
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in macros:
        continue
    source = library.cell(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1

if missing:
    sys.exit("no layout for " + ", ".join(sorted(missing)))

# Every structure gets zero dates in place of the time of writing, so that two
# builds from one commit give the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out_file, save_options)
print("GDS: %s, %d cells from their layouts, top %s" % (out_file, replaced, top.name))
