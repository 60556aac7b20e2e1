#!/usr/bin/env python3
"""A corner's SPEF from the nominal one, with every capacitance scaled through the file's capacitance unit."""

import os
import shutil
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_corner.py NOMINAL.spef CORNER.spef CAPACITANCE_SCALE")
    source, target, scale = sys.argv[1], sys.argv[2], float(sys.argv[3])
    partial = target + ".partial"
    with open(source) as reading, open(partial, "w") as writing:
        for line in reading:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                writing.write(f"*C_UNIT {float(fields[1]) * scale:g} {fields[2]}\n")
                break
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                sys.exit(f"spef_corner.py: {source} has no *C_UNIT line in its header")
            writing.write(line)
        else:
            sys.exit(f"spef_corner.py: {source} ends before its *C_UNIT line")
        shutil.copyfileobj(reading, writing, 1 << 24)
    os.replace(partial, target)


if __name__ == "__main__":
    main()
