#!/usr/bin/env python3
"""DC current density of every supply segment against the technology LEF's DCCURRENTDENSITY."""

import argparse
import csv
import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lefdef import Design, InputError, Library, design_top, kit_lefs, transform  # noqa: E402
from verdict import run  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 20.0
SLACK = 0.002
VIA_REACH = 5.0


class Shapes:
    """Supply shapes of one net by layer, bucketed for point queries."""

    def __init__(self):
        self.buckets = {}

    def add(self, layer, box):
        x0, y0, x1, y1 = box[:4]
        for column in range(int(x0 // BUCKET), int(x1 // BUCKET) + 1):
            for row in range(int(y0 // BUCKET), int(y1 // BUCKET) + 1):
                self.buckets.setdefault((layer, column, row), []).append(box)

    def holding(self, layer, x, y):
        return [box for box in self.buckets.get((layer, int(x // BUCKET), int(y // BUCKET)), [])
                if box[0] - SLACK <= x <= box[2] + SLACK and box[1] - SLACK <= y <= box[3] + SLACK]

    def meeting(self, layer, x0, y0, x1, y1):
        """Shapes that the box between two points touches."""
        low_x, high_x = min(x0, x1), max(x0, x1)
        low_y, high_y = min(y0, y1), max(y0, y1)
        found = []
        for column in range(int(low_x // BUCKET), int(high_x // BUCKET) + 1):
            for row in range(int(low_y // BUCKET), int(high_y // BUCKET) + 1):
                for box in self.buckets.get((layer, column, row), []):
                    if box not in found and box[0] - SLACK <= high_x and low_x <= box[2] + SLACK \
                            and box[1] - SLACK <= high_y and low_y <= box[3] + SLACK:
                        found.append(box)
        return found


def net_shapes(design, net):
    wires = Shapes()
    for layer, *box in design.supply_wires.get(net, []):
        wires.add(layer, (*box, "grid"))
    port = design.ports.get(net)
    if port is not None:
        for layer, *box in port.boxes():
            wires.add(layer, (*box, "grid"))
    # supply pins of the cells and memories, whose Metal4 pins carry current across the memory rows
    pins = design.supply_pins.get(net, set())
    for name, component in design.components.items():
        master = design.library.master(component.master)
        for pin in master.pins.values():
            if pin.name not in pins:
                continue
            for layer, x0, y0, x1, y1 in pin.shapes:
                a = transform(component.orientation, master.width, master.height, x0, y0)
                b = transform(component.orientation, master.width, master.height, x1, y1)
                wires.add(layer, (component.x + min(a[0], b[0]), component.y + min(a[1], b[1]),
                                  component.x + max(a[0], b[0]), component.y + max(a[1], b[1]),
                                  "grid" if master.is_block else "cell"))
    vias = Shapes()
    for name, x, y in design.supply_vias.get(net, []):
        rule = design.via_rules[name]
        half_x, half_y = rule.width / 2, rule.height / 2
        vias.add(rule.layers[1], (x - half_x, y - half_y, x + half_x, y + half_y, rule.cuts))
    return wires, vias


def read_segments(path):
    if not os.path.isfile(path):
        raise InputError(f"missing input {path}")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != COLUMNS:
            raise InputError(f"{path} does not start with the columns {', '.join(COLUMNS)}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 7:
                raise InputError(f"{path} line {number} has {len(row)} fields, not 7")
            try:
                yield (row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6]))
            except ValueError:
                raise InputError(f"{path} line {number} has a value that is no number")


def check_net(net, path, design, verdict):
    library = design.library
    wires, vias = net_shapes(design, net)
    cut_between = {}
    ordered = sorted(library.layers.values(), key=lambda layer: layer.index)
    for below, cut, above in zip(ordered, ordered[1:], ordered[2:]):
        if below.kind == "ROUTING" and cut.kind == "CUT" and above.kind == "ROUTING":
            cut_between[(below.name, above.name)] = cut.name
            cut_between[(above.name, below.name)] = cut.name

    worst = {}       # layer -> (ratio, current mA, limit mA, where)
    unresolved = []
    inside = (0.0, "")
    segments = 0
    for layer0, x0, y0, layer1, x1, y1, amps in read_segments(path):
        segments += 1
        milliamps = abs(amps) * 1e3
        if layer0 == layer1:
            layer = library.layers.get(layer0)
            if layer is None or layer.dc_limit is None:
                raise InputError(f"{layer0} has no DCCURRENTDENSITY in the technology LEF")
            horizontal = abs(y1 - y0) <= abs(x1 - x0)
            start = wires.holding(layer0, x0, y0)
            end = wires.holding(layer0, x1, y1)
            if not start or not end:
                unresolved.append(f"{layer0} ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})")
                continue
            # Metal inside a standard cell belongs to the library, whose own rules cover it, so it is reported and not judged.
            on_grid = [box for box in start if box[4] == "grid"] and [box for box in end if box[4] == "grid"]
            if not on_grid:
                inside = max(inside, (milliamps, f"({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})"))
                continue
            start = [box for box in start if box[4] == "grid"]
            end = [box for box in end if box[4] == "grid"]
            common = [box for box in start if box in end]
            if common:
                # Where shapes overlap, the widest carries the segment.
                width = max((box[3] - box[1]) if horizontal else (box[2] - box[0]) for box in common)
            else:
                # A segment from one shape into another gets the narrowest side of either.
                width = min(min(box[2] - box[0], box[3] - box[1]) for box in start + end)
            limit = layer.dc_limit * width
            where = f"({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}), {width:g} um wide"
            name = layer0
        else:
            cut = cut_between.get((layer0, layer1))
            if cut is None:
                raise InputError(f"no cut layer between {layer0} and {layer1}")
            found = vias.holding(cut, x1, y1) or vias.holding(cut, x0, y0)
            # The IR solver may join a via's two layers at grid nodes beside it, so that neither end lies on the via:
            # a short via segment (VIA_REACH um at most each way) is taken by the via that its own box touches.
            if not found and abs(x1 - x0) <= VIA_REACH and abs(y1 - y0) <= VIA_REACH:
                found = vias.meeting(cut, x0, y0, x1, y1)
            if not found:
                unresolved.append(f"{cut} at ({x1:.3f}, {y1:.3f})")
                continue
            cuts = max(box[4] for box in found)
            # The kit's cut limits are per cut.
            limit = library.layers[cut].dc_limit * cuts
            where = f"({x1:.3f}, {y1:.3f}), {cuts} cuts"
            name = cut
        ratio = milliamps / limit
        if name not in worst or ratio > worst[name][0]:
            worst[name] = (ratio, milliamps, limit, where)

    if not segments:
        raise InputError(f"{path} holds no segments")
    verdict.item(f"{net} segments read", not unresolved,
                 f"{segments} segments from {os.path.relpath(path, ROOT)}" +
                 (f"; {len(unresolved)} lie on no {net} shape of the DEF, first {unresolved[0]}" if unresolved else ""))
    if inside[1]:
        verdict.info(f"{net} inside standard cells, not judged: largest {inside[0]:.4f} mA at {inside[1]}")
    for name in sorted(worst, key=lambda item: library.layers[item].index):
        ratio, milliamps, limit, where = worst[name]
        unit = "mA/um" if library.layers[name].kind == "ROUTING" else "mA per cut"
        verdict.item(f"{net} {name}", ratio <= 1.0,
                     f"{milliamps:.4f} mA at {where}, {100 * ratio:.1f}% of {limit:.4f} mA "
                     f"({library.layers[name].dc_limit:g} {unit})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the final DEF that sign-off read")
    parser.add_argument("--ir", default=os.path.join(ROOT, "build", "signoff", design_top(), "ir"),
                        help="sign-off's ir folder with NET.current.csv (default: build/signoff/TOP/ir)")
    parser.add_argument("--nets", default="VDD,VSS")
    options = parser.parse_args()

    def body(verdict):
        paths = {net: os.path.join(options.ir, f"{net}.current.csv") for net in options.nets.split(",")}
        missing = [path for path in paths.values() if not os.path.isfile(path)]
        if missing:
            found = sorted(glob.glob(os.path.join(options.ir, "*.current.csv")))
            raise InputError(f"missing {', '.join(missing)}" + (f" (found {', '.join(found)})" if found else ""))
        design = Design(options.def_file, Library(kit_lefs()), sections=("COMPONENTS", "PINS", "SPECIALNETS"))
        for net, path in paths.items():
            if net not in design.supply_wires:
                raise InputError(f"the DEF has no special net {net}")
            check_net(net, path, design, verdict)

    run("current_density", body)


if __name__ == "__main__":
    main()
