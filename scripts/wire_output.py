#!/usr/bin/env python3
# ==============================================================================
# wire_output.py  Netlist copy with one output made a wire
# ==============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Takes one output port off the top module of a netlist")
    parser.add_argument("--port", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    # The port list ends at the first ");" of the file.
    head, body = text.split(");", 1)
    port = re.escape(arguments.port)
    head = re.sub(r",\s*" + port + r"\b", "", head)
    body, count = re.subn(r"^(\s*)output\s+(\[[^\]]*\]\s*)?" + port + r"\s*;", r"\1wire \2" + arguments.port + ";",
                          body, count=1, flags=re.M)
    if count != 1:
        print(f"no output {arguments.port} in {arguments.netlist}")
        return 1

    with open(arguments.output, "w") as out:
        out.write(head + ");" + body)
    return 0


if __name__ == "__main__":
    sys.exit(main())
