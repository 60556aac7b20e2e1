#!/usr/bin/env python3
"""The current-density check on copies of sign-off's segment currents with a rail and a via over their limits, a via
segment moved away from every via, and an unreadable value."""

import argparse
import csv
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from faults import CHECKS, ROOT, Faults, require  # noqa: E402
from lefdef import design_top  # noqa: E402


def worst_place(log, item):
    """The place and limit that the check gave for an item: ((x, y) of both ends or of the via, limit in mA)."""
    for line in open(log):
        if line.startswith(f"PASS  {item}: "):
            points = [(float(x), float(y)) for x, y in re.findall(r"\(([-\d.e]+), ([-\d.e]+)\)", line)]
            limit = float(re.search(r"% of ([\d.]+) mA", line).group(1))
            return points, limit
    print(f"FAIL  input: the real input gives no passing '{item}' line")
    sys.exit(1)


def planted(source, target, change):
    with open(source, newline="") as reading, open(target, "w", newline="") as writing:
        rows = csv.reader(reading)
        out = csv.writer(writing, lineterminator="\n")
        out.writerow(next(rows))
        hits = 0
        for row in rows:
            new = change(row)
            hits += new is not row
            out.writerow(new)
    if hits != 1:
        print(f"FAIL  input: the fault matched {hits} segments of {source}, not one")
        sys.exit(1)


def near(value, text):
    return abs(value - float(text)) < 0.0006


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", default=os.path.join(ROOT, "build", "flow", "6_final.def"))
    parser.add_argument("--ir", default=os.path.join(ROOT, "build", "signoff", design_top(), "ir"))
    options = parser.parse_args()
    real_def = require(options.def_file)
    real = {net: require(os.path.join(options.ir, f"{net}.current.csv")) for net in ("VDD", "VSS")}
    faults = Faults("current")
    check = os.path.join(CHECKS, "current_density.py")
    _, baseline, baseline_log = faults.run([check, real_def, "--ir", options.ir], "real")

    def copy_with(name, net, change):
        folder = faults.path(name)
        os.makedirs(folder, exist_ok=True)
        for other, path in real.items():
            if other != net:
                shutil.copyfile(path, os.path.join(folder, f"{other}.current.csv"))
        planted(real[net], os.path.join(folder, f"{net}.current.csv"), change)
        return folder

    # the rail segment that carries the most current, at one and a half times its limit
    (start, end), limit = worst_place(baseline_log, "VDD Metal1")

    def rail(row):
        if row[0] == row[3] == "Metal1" and near(start[0], row[1]) and near(start[1], row[2]) \
                and near(end[0], row[4]) and near(end[1], row[5]):
            return row[:6] + [f"{1.5 * limit * 1e-3:.4e}"]
        return row

    folder = copy_with("rail", "VDD", rail)
    faults.expect("VDD rail at 150% of its limit", baseline, [check, real_def, "--ir", folder], ["VDD Metal1"])

    # the Via1 array that carries the most current, the same way
    (place,), limit = worst_place(baseline_log, "VSS Via1")

    def via(row):
        if {row[0], row[3]} == {"Metal1", "Metal2"} and near(place[0], row[4]) and near(place[1], row[5]):
            return row[:6] + [f"{1.5 * limit * 1e-3:.4e}"]
        return row

    folder = copy_with("via", "VSS", via)
    faults.expect("VSS Via1 at 150% of its limit", baseline, [check, real_def, "--ir", folder], ["VSS Via1"])

    # the first TopVia1 segment of VDD moved 40 um east, away from every via, where no shape can take it
    moved = {"done": False}

    def stray(row):
        if not moved["done"] and {row[0], row[3]} == {"Metal5", "TopMetal1"}:
            moved["done"] = True
            return [row[0], f"{float(row[1]) + 40:.4f}", row[2], row[3], f"{float(row[4]) + 40:.4f}", row[5], row[6]]
        return row

    folder = copy_with("stray", "VDD", stray)
    faults.expect("VDD TopVia1 segment 40 um from its via", baseline, [check, real_def, "--ir", folder],
                  ["VDD segments read"])

    # a current that is no number
    state = {"done": False}

    def unreadable(row):
        if not state["done"]:
            state["done"] = True
            return row[:6] + ["n/a"]
        return row

    folder = copy_with("unreadable", "VDD", unreadable)
    faults.expect("VDD current 'n/a'", baseline, [check, real_def, "--ir", folder], [], appearing=["input"])

    faults.finish()


if __name__ == "__main__":
    main()
