#!/usr/bin/env python3
# ==============================================================================
# check_withdrawn.py  No instance of the withdrawn memory
# ==============================================================================

import argparse
import re
import sys

WITHDRAWN = "RM_IHPSG13_1P_1024x64_c2_bm_bist"


def netlist_instances(path):
    """Instances of the withdrawn macro in a structural Verilog netlist."""
    pattern = re.compile(r"^\s*" + WITHDRAWN + r"\s+(\\?\S+)")
    with open(path) as netlist:
        return [match.group(1) for match in map(pattern.match, netlist) if match]


def def_instances(path):
    """Components of the withdrawn macro in a DEF."""
    pattern = re.compile(r"^\s*-\s+(\S+)\s+" + WITHDRAWN + r"\b")
    found = []
    in_components = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = pattern.match(line)
                if match:
                    found.append(match.group(1))
    return found


def gds_instances(path):
    """References to a cell of the withdrawn macro's name in a GDS."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    found = []
    for cell in layout.each_cell():
        if cell.name.startswith(WITHDRAWN):
            for parent in cell.each_parent_inst():
                found.append(f"{layout.cell(parent.parent_cell_index()).name}/{cell.name}")
            if not found:
                found.append(cell.name)
    return found


def main():
    parser = argparse.ArgumentParser(description="Fails if a netlist, DEF or GDS holds " + WITHDRAWN)
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--def", dest="defs", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    arguments = parser.parse_args()

    inputs = [(path, netlist_instances) for path in arguments.netlist]
    inputs += [(path, def_instances) for path in arguments.defs]
    inputs += [(path, gds_instances) for path in arguments.gds]
    if not inputs:
        parser.error("nothing to check")

    failed = False
    for path, finder in inputs:
        found = finder(path)
        if found:
            failed = True
            print(f"FAIL {path}: {len(found)} instance(s) of {WITHDRAWN}: {', '.join(found[:5])}")
        else:
            print(f"pass {path}: no instance of {WITHDRAWN}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
