#!/usr/bin/env python3
# ==============================================================================
# swap_gate.py  Layout netlist with one AND gate made an OR
# ==============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description="Swaps one AND that drives a data register for an OR")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", default="data", help="part of the register's name")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    # AND gates by the net that they drive
    and_gates = {}
    flops = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = dict(PIN.findall(body))
        if cell == "sg13g2_and2_1" and "X" in pins:
            and_gates[pins["X"]] = match
        elif re.match(r"sg13g2_s?dfr", cell) and "D" in pins:
            flops.append((name, pins["D"]))

    # The first data register, by name, whose D input comes straight from an AND
    for name, data_net in sorted(flops):
        if arguments.register in name and data_net in and_gates:
            gate = and_gates[data_net]
            break
    else:
        print(f"no AND gate drives a register named *{arguments.register}* in {arguments.netlist}")
        return 1

    start = gate.start(1)
    text = text[:start] + text[start:gate.end(1)].replace("sg13g2_and2_1", "sg13g2_or2_1") + text[gate.end(1):]
    with open(arguments.output, "w") as out:
        out.write(text)
    print(f"{gate.group(2)} (D of {name}) changed from sg13g2_and2_1 to sg13g2_or2_1")
    return 0


if __name__ == "__main__":
    sys.exit(main())
