#!/usr/bin/env python3
"""The abstract route check on a copy of the abstract with one south pin buried under an obstruction."""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "checks"))

from faults import ROOT, Faults, require  # noqa: E402
from lefdef import design_top  # noqa: E402
from make_top import read_abstract  # noqa: E402

SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
# far enough inside that no wire from outside the macro touches the pin
BURY_UM = 4.0


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def bury_pin(source, target):
    """Copy the abstract with its westmost south pin moved BURY_UM into the macro and an obstruction on every
    signal layer from the south edge to past the pin. Returns the pin's name."""
    _, _, _, signals, _ = read_abstract(source)
    south = sorted((box[0], name) for name, (_, edge, _, box) in signals.items() if edge == "south")
    pin = south[0][1]
    x0, y0, x1, y1 = signals[pin][3]
    cover = f"RECT  {number(x0 - 2)} 0 {number(x1 + 2)} {number(y1 + BURY_UM + 2)} ;"

    lines = open(source).read().splitlines()
    out = []
    where = None
    moved = added = 0
    for line in lines:
        words = line.split()
        if words[:2] == ["PIN", pin]:
            where = "pin"
        elif where == "pin" and words[:2] == ["END", pin]:
            where = None
        elif words[:1] == ["OBS"]:
            where = "obs"
        elif where == "obs" and words[:1] == ["END"]:
            where = None
        if where == "pin" and words[:1] == ["RECT"]:
            line = line[:line.index("RECT")] + f"RECT  {number(x0)} {number(y0 + BURY_UM)} {number(x1)} {number(y1 + BURY_UM)} ;"
            moved += 1
        out.append(line)
        if where == "obs" and words[:1] == ["LAYER"] and words[1] in SIGNAL_LAYERS:
            out.append(line[:line.index("LAYER")] + " " + cover)
            added += 1
    if moved != 1 or added != len(SIGNAL_LAYERS):
        sys.exit(f"test_route_check.py: {source}: moved {moved} shapes of {pin} and covered {added} layers")
    with open(target, "w") as stream:
        stream.write("\n".join(out) + "\n")
    return pin


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", nargs="?", default=os.path.join(ROOT, "views", design_top(), f"{design_top()}.lef"))
    parser.add_argument("--pin-order", help="the pin order view (default: pin_order.csv beside the abstract)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build"), help="folder that takes abstract_route/")
    arguments = parser.parse_args()
    real = require(arguments.lef)
    pin_order = require(arguments.pin_order or os.path.join(os.path.dirname(os.path.abspath(real)), "pin_order.csv"))
    faults = Faults("abstract_route", work=arguments.work)
    check = os.path.join(HERE, "route_check.py")
    _, baseline, _ = faults.run([check, real, "--pin-order", pin_order, "--work", faults.path("real")], "real")

    buried = faults.path("buried_pin.lef")
    pin = bury_pin(real, buried)
    faults.expect(f"{pin} {number(BURY_UM)} um inside the macro under an obstruction", baseline,
                  [check, buried, "--pin-order", pin_order, "--work", faults.path("buried_pin")], ["router run"])
    faults.finish()


if __name__ == "__main__":
    main()
