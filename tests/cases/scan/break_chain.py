#!/usr/bin/env python3
# ==============================================================================
# break_chain.py  Stitched netlist with one scan cell or bypass broken
# ==============================================================================

import argparse
import re
import sys

FLOP = re.compile(r"^(\s*sg13g2_sdfr\w+\s+(\\\S+|\S+)\s*\()(.*?)(\)\s*;)", re.S | re.M)
GATE = re.compile(r"^(\s*sg13g2_slgcp_\w+\s+(\\\S+|\S+)\s*\()(.*?)(\)\s*;)", re.S | re.M)
BYPASS = re.compile(r"^(\s*sg13g2_mux2_\w+\s+(\\\S+\.g_bypass\[\d+\]\.u_bypass)\s*\()(.*?)(\)\s*;)", re.S | re.M)

# Pins tied in each mode. A gate gets GATE low as well as SCE high, so that
# it must stay closed in capture whatever the pattern leaves on its enable.
# A reset synchronizer's bypass gets its select low, so that its own copy
# register, which shifts with its chain, drives the reset of its loads.
TIES = {
    "scd": [("SCD", "1'b0")],
    "sce": [("SCE", "1'b0")],
    "gate": [("GATE", "1'b0"), ("SCE", "1'b1")],
    "bypass": [("S", "1'b0")],
}
CELLS = {"scd": FLOP, "sce": FLOP, "gate": GATE, "bypass": BYPASS}


def main():
    parser = argparse.ArgumentParser(description="Ties pins of one scan flop, scan clock gate or reset bypass")
    parser.add_argument("mode", choices=sorted(TIES))
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--skip", type=int, help="instances passed before the broken one (1000 flops, else none)")
    parser.add_argument("--instance", help="name of the instance to break, without its escape")
    arguments = parser.parse_args()
    skip = arguments.skip if arguments.skip is not None else 1000 if arguments.mode in ("scd", "sce") else 0

    with open(arguments.netlist) as source:
        text = source.read()

    # A flop is chosen that takes its scan input from another flop, not a port.
    seen = 0
    for match in CELLS[arguments.mode].finditer(text):
        connections = match.group(3)
        if arguments.instance and match.group(2).lstrip("\\") != arguments.instance:
            continue
        scan_input = re.search(r"\.SCD\(\s*(\\\S+|[^()\s]+)\s*\)", connections)
        if arguments.mode in ("scd", "sce") and (scan_input is None or scan_input.group(1).startswith("scan_in")):
            continue
        seen += 1
        if seen <= skip:
            continue
        broken = connections
        counts = []
        for pin, value in TIES[arguments.mode]:
            broken, count = re.subn(r"\.(" + pin + r")\(\s*(\\\S+|[^()\s]+)\s*\)", rf".\1({value})", broken)
            counts.append(count)
        if set(counts) != {1}:
            continue

        text = text[:match.start(3)] + broken + text[match.end(3):]
        print(", ".join(f"{pin} to {value}" for pin, value in TIES[arguments.mode]) + f" on {match.group(2)}")
        with open(arguments.output, "w") as out:
            out.write(text)
        return 0

    print(f"no instance to break in {arguments.netlist}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
