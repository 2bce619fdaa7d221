#!/usr/bin/env python3
# ==============================================================================
# swap_operator.py  RTL copy with one OR made an AND
# ==============================================================================

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copies the RTL with the first OR of one assignment made an AND")
    parser.add_argument("file_list", help="RTL files, one a line, relative to the current folder")
    parser.add_argument("output", help="folder for the copies and their file list")
    parser.add_argument("--file", default="rtl/tx_egress.sv")
    parser.add_argument("--signal", default="advance")
    arguments = parser.parse_args()

    with open(arguments.file_list) as source:
        files = [line.strip() for line in source if line.strip()]
    if arguments.file not in files:
        print(f"{arguments.file} is not in {arguments.file_list}")
        return 1

    os.makedirs(arguments.output, exist_ok=True)
    copies = []
    changed = None
    for name in files:
        with open(name) as source:
            text = source.read()
        if name == arguments.file:
            statement = re.compile(r"^(\s*assign\s+" + re.escape(arguments.signal) + r"\s*=)([^;]*?)\|([^;]*;)", re.M)
            text, count = statement.subn(r"\1\2&\3", text, count=1)
            if count != 1:
                print(f"no OR in an assignment of {arguments.signal} in {name}")
                return 1
            changed = statement.pattern
        copy = os.path.join(os.path.abspath(arguments.output), os.path.basename(name))
        with open(copy, "w") as out:
            out.write(text)
        copies.append(copy)

    with open(os.path.join(arguments.output, "files.f"), "w") as out:
        out.write("\n".join(copies) + "\n")
    print(f"{arguments.file}: first OR of {arguments.signal} changed to an AND")
    return 0 if changed else 1


if __name__ == "__main__":
    sys.exit(main())
