#!/usr/bin/env python3
"""Cells added, removed, resized and moved by the ECO, from the connection lists of its start and its end."""

import argparse
import re
import sys
from collections import Counter

FILL = re.compile(r"^sg13g2_(fill|decap)_\d+$")


def read_cells(path):
    cells = {}
    connections = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "I" and len(fields) == 6:
                current = fields[1]
                cells[current] = (fields[2], fields[3], int(fields[4]), int(fields[5]))
                connections[current] = {}
            elif fields[0] == "C" and len(fields) == 4 and current is not None:
                connections[current][fields[1]] = fields[3]
            elif fields[0] != "B":
                sys.exit(f"eco figures: {path}:{number}: unread line")
    return cells, connections


def read_wires(path):
    """Each net's wiring in a DEF, as a sorted tuple of its route lines."""
    wires = {}
    name = None
    lines = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                lines = []
            elif text.startswith("+ ROUTED") or text.startswith("NEW"):
                lines.append(text.replace("+ ROUTED ", "").replace("NEW ", ""))
            if text.endswith(";") and name is not None:
                wires[name] = tuple(sorted(lines))
                name = None
    if not inside:
        sys.exit(f"eco figures: {path} has no NETS section")
    return wires


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("report")
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--final-def", required=True)
    args = parser.parse_args()

    start, start_pins = read_cells(args.start)
    final, final_pins = read_cells(args.final)
    logic_start = {name for name, cell in start.items() if not FILL.match(cell[0])}
    logic_final = {name for name, cell in final.items() if not FILL.match(cell[0])}
    added = sorted(logic_final - logic_start)
    removed = sorted(logic_start - logic_final)
    kept = logic_start & logic_final
    resized = sorted(name for name in kept if start[name][0] != final[name][0])
    moved = sorted(name for name in kept if start[name][2:] != final[name][2:] or start[name][1] != final[name][1])
    rewired = sorted(name for name in kept if start_pins[name] != final_pins[name])
    start_wires = read_wires(args.start_def)
    final_wires = read_wires(args.final_def)
    nets_added = sorted(set(final_wires) - set(start_wires))
    nets_removed = sorted(set(start_wires) - set(final_wires))
    rerouted = sorted(net for net in set(start_wires) & set(final_wires) if start_wires[net] != final_wires[net])
    fill_start = sum(1 for cell in start.values() if FILL.match(cell[0]))
    fill_final = sum(1 for cell in final.values() if FILL.match(cell[0]))

    lines = [
        f"start: {args.start}, {len(logic_start)} cells and {fill_start} fill",
        f"final: {args.final}, {len(logic_final)} cells and {fill_final} fill",
        f"cells added: {len(added)}",
        f"cells removed: {len(removed)}",
        f"cells resized: {len(resized)} of the start's",
        f"cells moved: {len(moved)} of the start's",
        f"cells of the start with pins rewired: {len(rewired)}",
        f"nets rerouted: {len(rerouted) + len(nets_added)} ({len(rerouted)} of the start, {len(nets_added)} new), "
        f"{len(nets_removed)} removed",
        "added by master: " + ", ".join(f"{master} {count}" for master, count in
                                        Counter(final[name][0] for name in added).most_common()),
        "removed by master: " + ", ".join(f"{master} {count}" for master, count in
                                          Counter(start[name][0] for name in removed).most_common()),
    ]
    lines += [f"  resized {name} {start[name][0]} -> {final[name][0]}" for name in resized]
    lines += [f"  moved {name}" for name in moved]
    lines += [f"  rewired {name}" for name in rewired]
    lines += [f"  rerouted {name}" for name in rerouted]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:10]))
    return 1 if moved or resized else 0


if __name__ == "__main__":
    sys.exit(main())
