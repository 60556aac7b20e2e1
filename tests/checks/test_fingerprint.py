#!/usr/bin/env python3
"""The base fingerprint on the layout it was written from, on copies with a standard cell moved one site in the DEF
or in the GDS, an Activ box or a Metal2 box in the top cell, every contact removed, and an unreadable component."""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from faults import CHECKS, ROOT, Faults, edit_lines, move_component, require  # noqa: E402

SITE = 0.48
DEF_FIGURES = ("def units", "def components", "def components sha256")


def read_def(path):
    """Design name, DEF units and the first placed standard cell that is no filler, with its location."""
    design = units = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["-"] and len(words) > 2 and words[2].startswith("sg13g2_") and "fill" not in words[2] \
                    and "PLACED" in words:
                at = words.index("PLACED")
                return design, units, words[1], words[2], int(words[at + 2]), int(words[at + 3])
    print(f"FAIL  input: no placed standard cell in {path}")
    sys.exit(1)


def figures(log):
    found = {}
    for line in open(log):
        match = re.match(r"(MATCH|DIFFERS) {2,}([^:]+): ", line)
        if match:
            found[match.group(2)] = match.group(1)
    return found


class Fingerprint(Faults):
    def expect_status(self, label, arguments, status, differing=(), matching=(), texts=()):
        """The compare must exit with status, the differing figures must differ, the matching ones match, and each
        text must be in its output. Matching=None asks every figure to match."""
        code, _, log = self.run(arguments, label)
        found = figures(log)
        output = open(log).read()
        problems = []
        if code != status:
            problems.append(f"exit {code}, not {status}")
        if status != 2 and not found:
            problems.append("no figure lines")
        for key in differing:
            if found.get(key) != "DIFFERS":
                problems.append(f"'{key}' is {found.get(key, 'absent')}, not DIFFERS")
        for key in found if matching is None else matching:
            if key not in differing and found.get(key) != "MATCH":
                problems.append(f"'{key}' is {found.get(key, 'absent')}, not MATCH")
        for text in texts:
            if text not in output:
                problems.append(f"no '{text}' in the output")
        if problems:
            self.missed += 1
            print(f"FAIL  {label}: {'; '.join(problems)} (see {os.path.relpath(log, ROOT)})", flush=True)
        else:
            self.caught += 1
            counts = f"{list(found.values()).count('MATCH')} match, {list(found.values()).count('DIFFERS')} differ"
            print(f"PASS  {label}: exit {code}, {counts}" + (f", names {', '.join(texts)}" if texts else ""), flush=True)


def gds_copies(real, top, faults):
    """GDS copies, each with one change to the real layout: a cell moved by one site, an Activ box and a Metal2 box
    in the top cell, and no contacts anywhere."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(real)
    top_cell = layout.cell(top)
    step = round(SITE / layout.dbu)
    center = top_cell.bbox().center()
    copies = {}

    instance = next(found for found in top_cell.each_inst()
                    if found.cell.name.startswith("sg13g2_inv") and not found.is_regular_array())
    name = instance.cell.name
    instance.transform(db.Trans(db.Vector(step, 0)))
    copies["moved"] = (faults.path("moved.gds"), f"{name} at {instance.trans.disp - db.Vector(step, 0)}")
    layout.write(copies["moved"][0])
    instance.transform(db.Trans(db.Vector(-step, 0)))

    for label, layer, datatype in (("activ", 1, 0), ("metal2", 10, 0)):
        box = db.Box(center.x, center.y, center.x + 1000, center.y + 1000)
        shape = top_cell.shapes(layout.layer(layer, datatype)).insert(box)
        copies[label] = (faults.path(f"{label}.gds"), f"{box} on {layer}/{datatype}")
        layout.write(copies[label][0])
        top_cell.shapes(layout.layer(layer, datatype)).erase(shape)

    for index in layout.layer_indexes():
        if layout.get_info(index).layer == 6:
            layout.clear_layer(index)
    copies["no_cont"] = (faults.path("no_cont.gds"), "every shape on 6/*")
    layout.write(copies["no_cont"][0])
    return copies


def main():
    if len(sys.argv) > 3:
        sys.exit("usage: test_fingerprint.py [DEF [GDS]]")
    real_def = require(sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "flow", "6_final.def"))
    real_gds = require(sys.argv[2] if len(sys.argv) > 2 else os.path.join(os.path.dirname(real_def), "6_final.gds"))
    design, units, cell, master, x, y = read_def(real_def)
    faults = Fingerprint("fingerprint")
    check = os.path.join(CHECKS, "fingerprint.py")
    reference = faults.path("base.fingerprint")
    top = ["--top", design]

    # fingerprint of the real layout, then the same files against it
    code, _, log = faults.run([check, "write", "--def", real_def, "--gds", real_gds, "-o", reference] + top, "write")
    if code != 0 or not os.path.isfile(reference):
        print(f"FAIL  write: exit {code} (see {os.path.relpath(log, ROOT)})")
        sys.exit(1)
    compare = [check, "compare", "--reference", reference] + top
    faults.expect_status("real layout", compare + ["--def", real_def, "--gds", real_gds], 0, matching=None)

    # one standard cell one site east in the DEF
    step = round(SITE * units)
    moved_def = faults.path("moved.def")
    edit_lines(real_def, moved_def, lambda line: move_component(line, cell, x + step, y))
    faults.expect_status(f"DEF with {cell} ({master}) moved {SITE} um east", compare + ["--def", moved_def, "--gds", real_gds], 1,
                         differing=["def components sha256"], matching=None, texts=[f"moved: {cell} {master}", f"by (+{step}, +0)"])

    copies = gds_copies(real_gds, design, faults)
    gds_figures = ["gds cells under the top with base shapes", "gds top instances", "gds top placements sha256", "gds top own shapes"]

    path, what = copies["moved"]
    faults.expect_status(f"GDS with {what} moved {SITE} um east", compare + ["--def", real_def, "--gds", path], 1,
                         differing=["gds top placements sha256", "gds layer Activ 1", "gds base sha256"],
                         matching=DEF_FIGURES + ("gds cells under the top with base shapes", "gds top instances", "gds top own shapes"))

    path, what = copies["activ"]
    faults.expect_status(f"GDS with {what} in the top cell", compare + ["--def", real_def, "--gds", path], 1,
                         differing=["gds top own shapes", "gds layer Activ 1", "gds base sha256"],
                         matching=DEF_FIGURES + tuple(gds_figures[:3]) + ("gds layer GatPoly 5", "gds layer Cont 6"))

    # metal may change
    path, what = copies["metal2"]
    faults.expect_status(f"GDS with {what} in the top cell", compare + ["--def", real_def, "--gds", path], 0, matching=None)

    path, what = copies["no_cont"]
    faults.expect_status(f"GDS with {what} removed", compare + ["--def", real_def, "--gds", path], 2,
                         texts=["no shapes on Cont"])

    # a placement without its closing parenthesis
    broken = faults.path("broken.def")
    edit_lines(real_def, broken, lambda line: line.replace(" ) ", " ", 1) if line.lstrip().startswith(f"- {cell} ") else line)
    faults.expect_status(f"DEF with the placement of {cell} unreadable", compare + ["--def", broken, "--gds", real_gds], 2,
                         texts=[f"cannot read the placement of component {cell}"])

    faults.finish()


if __name__ == "__main__":
    main()
