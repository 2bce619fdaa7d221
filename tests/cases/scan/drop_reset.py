#!/usr/bin/env python3
# ==============================================================================
# drop_reset.py  RTL copy with the reset of axil_bvalid removed
# ==============================================================================

import os
import sys

RESET_LINE = "      axil_bvalid <= 1'b0;\n"


def main():
    if len(sys.argv) != 3:
        print("usage: drop_reset.py RTL_FILE OUTPUT_FOLDER")
        return 1
    source, folder = sys.argv[1:]
    with open(source) as rtl:
        lines = rtl.readlines()

    # The first assignment is the one under the reset branch.
    if lines.count(RESET_LINE) < 1 or "if (!rst_n)" not in lines[lines.index(RESET_LINE) - 1]:
        print(f"{source}: no reset of axil_bvalid found")
        return 1
    del lines[lines.index(RESET_LINE)]

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, os.path.basename(source)), "w") as copy:
        copy.writelines(lines)
    print(f"reset of axil_bvalid removed from {os.path.basename(source)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
