#!/usr/bin/env python3
"""Spare cells of a routed DEF: the islands' cells and ties, the spare clock gates with their tie-high cells, and the
cells that drive nothing but spares (the spare gates' clock trees and the scan-enable and reset branches that reach
only spare flops), with their count and area."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))

from floorplan import Netlist  # noqa: E402
from lefdef import Design, InputError, Library, kit_lefs, plain  # noqa: E402

ISLAND = re.compile(r"^spare_\d+_\d+_(\w+)$")


def kind_of(name, master):
    match = ISLAND.match(name)
    if match:
        return "island ties" if match.group(1).startswith("tie") else "island cells"
    if name.startswith("spare_gate_"):
        return "spare clock gates and their tie-high cells"
    raise InputError(f"unknown spare instance {name} ({master.name})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    options = parser.parse_args()
    try:
        design = Design(options.def_file, Library(kit_lefs()))
    except (InputError, OSError) as error:
        print(f"spare census: {error}")
        return 1
    netlist = Netlist(design)
    removed = {name: "spare" for name in design.components if plain(name).startswith("spare_")}
    if not removed:
        print(f"spare census: no spare_* instance in {options.def_file}")
        return 1
    changed = True
    while changed:
        changed = False
        for name, component in design.components.items():
            if name in removed:
                continue
            master = design.library.master(component.master)
            if master.is_block or not master.is_repeater:
                continue
            net = netlist.output_net(name)
            loads = netlist.loads(net) if net else []
            if loads and all(instance != "PIN" and instance in removed for instance, _ in loads):
                removed[name] = "tree"
                changed = True
    rows = {}
    for name, how in removed.items():
        master = design.library.master(design.components[name].master)
        kind = kind_of(plain(name), master) if how == "spare" else "cells that drive only spares"
        count, area = rows.get(kind, (0, 0.0))
        rows[kind] = (count + 1, area + master.width * master.height)
    print(f"spare census of {options.def_file}")
    print(f"{'kind':46s} {'instances':>9s} {'area (um2)':>11s}")
    for kind in ("island cells", "island ties", "spare clock gates and their tie-high cells",
                 "cells that drive only spares"):
        count, area = rows.get(kind, (0, 0.0))
        print(f"{kind:46s} {count:9d} {area:11.1f}")
    print(f"{'all':46s} {sum(r[0] for r in rows.values()):9d} {sum(r[1] for r in rows.values()):11.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
