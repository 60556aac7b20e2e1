#!/usr/bin/env python3
"""Sum up flow/band_census.tcl's census of one or two layouts: standard-cell area of each unit south of the
soft-symbol row and north of it, and the signal nets whose pins lie on both sides.

    python3 flow/band_census.py CENSUS [REFERENCE_CENSUS]

A unit is the first level of the instance name; the lane loop's g_lane[N].u_X is named u_X_laneN, as the
units of release 1.2 were, so that layouts of both namings compare row by row."""
import re
import sys
from collections import defaultdict


def unit(name):
    name = name.replace("\\", "")
    name = re.sub(r"^(?:u_core\.)?g_lane\[(\d+)\]\.u_(\w+?)\.", lambda m: f"u_{m.group(2)}_lane{m.group(1)}.", name)
    name = re.sub(r"^u_core\.", "", name)
    return name.split(".")[0] if "." in name else "(top level)"


def read(path):
    soft = []
    cells = []
    crossing = 0
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "memory":
                if "u_soft_buf" in fields[1]:
                    soft.append((float(fields[3]), float(fields[5])))
            elif fields[0] == "cell":
                cells.append((fields[1], float(fields[3]), float(fields[4])))
            elif fields[0] == "crossing":
                crossing += 1
            else:
                raise SystemExit(f"{path}: unknown line kind '{fields[0]}'")
    if not soft or not cells:
        raise SystemExit(f"{path}: no soft-row memory or no cells in the census")
    low = min(lo for lo, _ in soft)
    high = max(hi for _, hi in soft)
    area = defaultdict(lambda: [0.0, 0.0])
    for name, y, a in cells:
        if y < low:
            area[unit(name)][0] += a
        elif y >= high:
            area[unit(name)][1] += a
        else:
            raise SystemExit(f"{path}: cell {name} lies inside the soft row at y = {y}")
    return area, crossing, (low, high)


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    layouts = [read(path) for path in sys.argv[1:]]
    names = sorted(set().union(*(area.keys() for area, _, _ in layouts)))
    heading = "unit".ljust(26) + "".join(f"{'south':>10}{'north':>10}" for _ in layouts)
    print("area in um2 south and north of the soft row, " + ", then ".join(sys.argv[1:]))
    print(heading)
    for name in names:
        row = name.ljust(26)
        for area, _, _ in layouts:
            south, north = area.get(name, (0.0, 0.0))
            row += f"{south:10.0f}{north:10.0f}"
        print(row)
    for path, (area, crossing, (low, high)) in zip(sys.argv[1:], layouts):
        south = sum(a[0] for a in area.values())
        north = sum(a[1] for a in area.values())
        print(f"{path}: soft row {low:.2f} to {high:.2f} um, {south:.0f} um2 south, {north:.0f} um2 north, "
              f"{crossing} nets crossing")


if __name__ == "__main__":
    main()
