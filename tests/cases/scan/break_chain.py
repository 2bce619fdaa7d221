#!/usr/bin/env python3
# ==============================================================================
# break_chain.py  Stitched netlist with one scan flop broken
# ==============================================================================

import argparse
import re
import sys

FLOP = re.compile(r"^(\s*sg13g2_sdfr\w+\s+(\\\S+|\S+)\s*\()(.*?)(\)\s*;)", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description="Cuts the scan input or the scan enable of one flop")
    parser.add_argument("mode", choices=["scd", "sce"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--skip", type=int, default=1000, help="scan flops passed before the broken one")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    # The chosen flop takes its scan input from another flop, not a port.
    pin = re.compile(r"\.(" + arguments.mode.upper() + r")\(\s*(\\\S+|[^()\s]+)\s*\)")
    seen = 0
    for match in FLOP.finditer(text):
        connections = match.group(3)
        scan_input = re.search(r"\.SCD\(\s*(\\\S+|[^()\s]+)\s*\)", connections)
        if scan_input is None or scan_input.group(1).startswith("scan_in"):
            continue
        seen += 1
        if seen <= arguments.skip:
            continue
        broken, count = pin.subn(r".\1(1'b0)", connections)
        if count != 1:
            continue
        text = text[:match.start(3)] + broken + text[match.end(3):]
        print(f"{arguments.mode.upper()} of {match.group(2)} tied low")
        with open(arguments.output, "w") as out:
            out.write(text)
        return 0

    print(f"no scan flop to break in {arguments.netlist}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
