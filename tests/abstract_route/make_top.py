#!/usr/bin/env python3
"""The chip top of the abstract route check: a row of abutted copies of the abstract, as a DEF."""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "checks"))
sys.path.insert(0, os.path.join(ROOT, "tests", "views"))

from lefdef import InputError  # noqa: E402
from lef_check import read_lef  # noqa: E402

UNITS = 1000
# 63 tracks across and 72 along, so that the first copy's pins stay on the project's 0.48 x 0.42 grid
MARGIN_UM = 30.24
# A pin faces the nearest edge within this distance, so that a pin drawn short of the edge still gets its port
# and the router, not the generator, finds that it cannot be reached.
EDGE_REACH_UM = 10.0


def dbu(value):
    return int(round(value * UNITS))


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    gaps = sorted((gap, name) for name, gap in (("south", y0), ("north", height - y1), ("west", x0),
                                                ("east", width - x1)))
    if gaps[0][0] > EDGE_REACH_UM or gaps[0][0] == gaps[1][0]:
        return None
    return gaps[0][1]


def read_abstract(path):
    """(macro name, width, height, {pin: (direction, edge, layer, box)}) of the abstract's signal pins, and the
    names of its other pins."""
    macro, pins, _, _ = read_lef(path)
    size = macro.get("SIZE", [])
    if len(size) != 3 or size[1] != "BY":
        raise InputError(f"{path}: no SIZE")
    width, height = float(size[0]), float(size[2])
    signals = {}
    others = []
    for name, pin in pins.items():
        if pin.attributes.get("USE", "SIGNAL") != "SIGNAL":
            others.append(name)
            continue
        if len(pin.shapes) != 1:
            raise InputError(f"{path}: pin {name} has {len(pin.shapes)} shapes, where one was expected")
        layer, _, *box = pin.shapes[0]
        edge = edge_of(tuple(box), width, height)
        if edge is None:
            raise InputError(f"{path}: pin {name} faces no single edge of the macro")
        signals[name] = (pin.attributes.get("DIRECTION", ""), edge, layer, tuple(box))
    return macro["name"], width, height, signals, sorted(others)


def chain_pairs(signals):
    """(field, west pin, east pin, kind) of each chain connection, from the partner names."""
    pairs = []
    for name, (_, edge, layer, box) in sorted(signals.items()):
        if name.startswith("cmd_in_"):
            kind, partner = "cmd", "cmd_out_" + name[len("cmd_in_"):]
        elif name.startswith("rsp_out_"):
            kind, partner = "rsp", "rsp_in_" + name[len("rsp_out_"):]
        elif name.startswith(("cmd_", "rsp_")):
            continue
        else:
            if edge not in ("south", "north"):
                raise InputError(f"pin {name} is on the {edge} edge, where only chain pins are expected")
            continue
        if partner not in signals:
            raise InputError(f"chain pin {name} has no partner {partner}")
        other = signals[partner]
        if edge != "west" or other[1] != "east":
            raise InputError(f"chain pins {name} and {partner} are on the {edge} and {other[1]} edges")
        if other[2] != layer or (other[3][1], other[3][3]) != (box[1], box[3]):
            raise InputError(f"chain pins {name} and {partner} differ in layer or height, so they cannot abut")
        pairs.append((name.split("_", 2)[2], name, partner, kind))
    paired = {name for _, west, east, _ in pairs for name in (west, east)}
    loose = sorted(name for name in signals if name.startswith(("cmd_", "rsp_")) and name not in paired)
    if loose:
        raise InputError(f"{len(loose)} chain pins without a partner, first {loose[0]}")
    return pairs


def write_top(lef, def_file, copies=4):
    """Write the top and return its figures: the die and the nets by kind."""
    macro, width, height, signals, supplies = read_abstract(lef)
    pairs = chain_pairs(signals)
    die_width = copies * width + 2 * MARGIN_UM
    die_height = height + 2 * MARGIN_UM
    origin = [(MARGIN_UM + index * width, MARGIN_UM) for index in range(copies)]

    ports = []
    nets = []

    def port(name, direction, layer, box):
        x0, y0, x1, y1 = (dbu(value) for value in box)
        ports.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                     f"  + LAYER {layer} ( 0 0 ) ( {x1 - x0} {y1 - y0} ) + FIXED ( {x0} {y0} ) N ;")

    def net(name, terminals):
        nets.append(f"- {name} " + " ".join(f"( {owner} {pin} )" for owner, pin in terminals) + " + USE SIGNAL ;")

    # south and north pins, each to a port straight below or above it
    edge_nets = 0
    for index, (x, y) in enumerate(origin):
        for name, (direction, edge, layer, box) in sorted(signals.items()):
            if edge not in ("south", "north"):
                continue
            length = box[3] - box[1]
            bottom = 0.0 if edge == "south" else die_height - length
            top_name = f"copy{index}_{name}"
            port(top_name, direction, layer, (x + box[0], bottom, x + box[2], bottom + length))
            net(top_name, [("PIN", top_name), (f"copy_{index}", name)])
            edge_nets += 1

    # Chain link k joins copy k-1 to copy k. Links 0 and N end at ports on the west and east edges.
    abutted = 0
    for link in range(copies + 1):
        for field, west_pin, east_pin, kind in pairs:
            name = f"{kind}_{link}_{field}"
            terminals = []
            if link > 0:
                terminals.append((f"copy_{link - 1}", east_pin))
            if link < copies:
                terminals.append((f"copy_{link}", west_pin))
            if link in (0, copies):
                direction, _, layer, box = signals[west_pin if link == 0 else east_pin]
                length = box[2] - box[0]
                left = 0.0 if link == 0 else die_width - length
                bottom = origin[0][1] + box[1]
                port(name, direction, layer, (left, bottom, left + length, bottom + box[3] - box[1]))
                terminals.insert(0, ("PIN", name))
            else:
                abutted += 1
            net(name, terminals)

    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN abstract_row ;",
        f"UNITS DISTANCE MICRONS {UNITS} ;",
        f"DIEAREA ( 0 0 ) ( {dbu(die_width)} {dbu(die_height)} ) ;",
        f"COMPONENTS {copies} ;",
    ]
    lines += [f"- copy_{index} {macro} + FIXED ( {dbu(x)} {dbu(y)} ) N ;" for index, (x, y) in enumerate(origin)]
    lines += ["END COMPONENTS", f"PINS {len(ports)} ;"] + ports + ["END PINS", f"NETS {len(nets)} ;"] + nets
    lines += ["END NETS", "END DESIGN"]
    os.makedirs(os.path.dirname(os.path.abspath(def_file)), exist_ok=True)
    with open(def_file, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    return {"macro": macro, "copies": copies, "die": (die_width, die_height), "nets": len(nets),
            "edge_nets": edge_nets, "side_nets": len(nets) - edge_nets - abutted, "abutted_nets": abutted,
            "ports": len(ports), "supplies": supplies,
            "edges": {name: edge for name, (_, edge, _, _) in signals.items()}}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("--copies", type=int, default=4)
    arguments = parser.parse_args()
    try:
        top = write_top(arguments.lef, arguments.def_file, arguments.copies)
    except InputError as error:
        sys.exit(f"make_top.py: {error}")
    print(f"make_top.py: {top['copies']} copies of {top['macro']} on {top['die'][0]:g} x {top['die'][1]:g} um, "
          f"{top['nets']} nets ({top['edge_nets']} to the south and north edges, {top['side_nets']} to the west and "
          f"east edges, {top['abutted_nets']} abutted), {top['ports']} ports")


if __name__ == "__main__":
    main()
