#!/usr/bin/env python3
"""The abstract LEF against the routed DEF: outline, pins and their shapes, antenna figures, supplies, obstructions."""

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "checks"))

from lefdef import Design, InputError, Library, design_top, kit_lefs  # noqa: E402
from verdict import run  # noqa: E402

TOP = design_top()
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
FREE = "TopMetal2"
SUPPLY_LAYER = "TopMetal1"
TOLERANCE_UM = 0.0015


class Pin:
    def __init__(self, name):
        self.name = name
        self.attributes = {}
        self.antenna = {}
        self.shapes = []


def read_lef(path):
    """(macro attributes, {pin: Pin}, {layer: [boxes]}, lines) of the one macro in the abstract."""
    if not os.path.isfile(path):
        raise InputError(f"missing {path}")
    lines = open(path).read().splitlines()
    macro = {}
    pins = {}
    obstructions = {}
    where = None
    pin = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            if "name" in macro:
                raise InputError(f"{path}:{number}: a second MACRO")
            macro["name"] = words[1]
            where = "macro"
        elif where == "macro" and key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
            macro[key] = words[1:]
        elif where == "macro" and key == "PIN":
            pin = pins.setdefault(words[1], Pin(words[1]))
            where = "pin"
        elif where == "pin" and key in ("DIRECTION", "USE", "SHAPE"):
            pin.attributes[key] = words[1]
        elif where == "pin" and key.startswith("ANTENNA"):
            pin.antenna.setdefault(key, []).append(words[1:])
        elif where == "pin" and key == "PORT":
            where = "port"
        elif where in ("port", "obs") and key == "LAYER":
            layer = words[1]
        elif where in ("port", "obs") and key in ("RECT", "POLYGON"):
            values = [float(value) for value in words[1:] if value not in ("MASK",) and not value.isalpha()]
            if layer is None or len(values) < 4 or len(values) % 2:
                raise InputError(f"{path}:{number}: unparsed shape '{line.strip()}'")
            box = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            if where == "port":
                pin.shapes.append((layer, key) + box)
            else:
                obstructions.setdefault(layer, []).append(box)
        elif where == "port" and key == "END":
            where = "pin"
            layer = None
        elif where == "pin" and key == "END":
            if words[1:] != [pin.name]:
                raise InputError(f"{path}:{number}: PIN {pin.name} ends as '{line.strip()}'")
            where = "macro"
        elif where == "macro" and key == "OBS":
            where = "obs"
        elif where == "obs" and key == "END":
            where = "macro"
            layer = None
        elif where == "macro" and key == "END":
            where = "done"
        elif where is None and key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END"):
            continue
        elif where == "done" and key == "END":
            continue
        else:
            raise InputError(f"{path}:{number}: unparsed line '{line.strip()}'")
    if where != "done":
        raise InputError(f"{path} ends inside the macro")
    return macro, pins, obstructions, lines


def same(first, second):
    return all(abs(a - b) <= TOLERANCE_UM for a, b in zip(first, second))


def routed_layers(path):
    """Layers that the signal wiring of the DEF's NETS section uses."""
    used = set()
    inside = False
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside:
            used.update(re.findall(r"\b(Metal\d|TopMetal\d)\b", line))
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("def_file", help="the routed DEF that the abstract was taken from")
    arguments = parser.parse_args()

    def body(verdict):
        macro, pins, obstructions, lines = read_lef(arguments.lef)
        design = Design(arguments.def_file, Library(kit_lefs()), sections=("PINS", "SPECIALNETS"))
        x0, y0, x1, y1 = design.die
        width, height = x1 - x0, y1 - y0

        # macro
        size = macro.get("SIZE", [])
        measured = (float(size[0]), float(size[2])) if len(size) == 3 and size[1] == "BY" else None
        verdict.item("macro", macro.get("name") == TOP and macro.get("CLASS") == ["BLOCK"]
                     and macro.get("FOREIGN", [None])[0] == TOP and measured is not None
                     and same(measured, (width, height)) and (x0, y0) == (0.0, 0.0),
                     f"MACRO {macro.get('name')} CLASS {' '.join(macro.get('CLASS', ['none']))} SIZE {' '.join(size) or 'none'}, "
                     f"die {width:g} x {height:g} um at ({x0:g}, {y0:g})")

        # header
        header = lines[0] if lines else ""
        paths = [line.strip() for line in lines if re.search(r"(^|[\s\"])/[A-Za-z]", line)]
        verdict.item("header", header.startswith("# Abstract of the routed layout, generated by make views") and not paths,
                     f"first line '{header[:80]}', {len(paths)} lines with a machine path")

        # signal pins: names, directions, shapes and antenna figures
        ports = design.ports
        missing = sorted(set(ports) - set(pins))
        extra = sorted(set(pins) - set(ports))
        verdict.item("pin names", not missing and not extra,
                     f"{len(pins)} in the LEF, {len(ports)} in the DEF; missing {missing[:3] or 'none'}, "
                     f"not in the DEF {extra[:3] or 'none'}")
        wrong = []
        bare = []
        unmatched = []
        no_antenna = []
        layers = {}
        for name, port in sorted(ports.items()):
            pin = pins.get(name)
            if pin is None or port.use in ("POWER", "GROUND"):
                continue
            if pin.attributes.get("DIRECTION") != port.direction or pin.attributes.get("USE", "SIGNAL") != "SIGNAL":
                wrong.append(f"{name} {pin.attributes.get('DIRECTION')}/{pin.attributes.get('USE')} against {port.direction}")
            if not pin.shapes:
                bare.append(name)
            drawn = [tuple(box) for box in port.boxes()]
            written = [(shape[0],) + shape[2:] for shape in pin.shapes]
            if len(drawn) != len(written) or any(
                    not any(a[0] == b[0] and same(a[1:], b[1:]) for b in written) for a in drawn):
                unmatched.append(f"{name} LEF {written[:1]} DEF {drawn[:1]}")
            for shape in pin.shapes:
                layers[shape[0]] = layers.get(shape[0], 0) + 1
            figure = "ANTENNAGATEAREA" if port.direction == "INPUT" else "ANTENNADIFFAREA"
            if figure not in pin.antenna:
                no_antenna.append(f"{name} ({port.direction}, no {figure})")
        signal = [name for name, port in ports.items() if port.use not in ("POWER", "GROUND")]
        verdict.item("pin directions", not wrong, f"{len(wrong)} of {len(signal)} differ" + (f", first {wrong[0]}" if wrong else ""))
        verdict.item("pin shapes", not bare and not unmatched,
                     f"{len(bare)} pins without a shape, {len(unmatched)} whose shapes differ from the DEF"
                     + (f", first {(bare + unmatched)[0]}" if bare or unmatched else "")
                     + "; layers " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
        inputs = sum(1 for name in signal if ports[name].direction == "INPUT")
        verdict.item("antenna figures", not no_antenna,
                     f"{len(no_antenna)} signal pins without their figure" + (f", first {no_antenna[0]}" if no_antenna else "")
                     + f"; ANTENNAGATEAREA on {inputs} inputs and ANTENNADIFFAREA on {len(signal) - inputs} outputs required")

        # supply pins: straps on TopMetal1, one for each stripe of the DEF
        for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            pin = pins.get(net)
            stripes = sorted({(box[1], box[3]) for box in design.supply_wires.get(net, []) if box[0] == SUPPLY_LAYER
                              and box[4] - box[2] >= height - 1.0})
            if pin is None:
                verdict.fail(f"supply {net}", "no pin")
                continue
            layers_used = sorted({shape[0] for shape in pin.shapes})
            straps = sorted({(shape[2], shape[4]) for shape in pin.shapes if shape[5] - shape[3] >= height - TOLERANCE_UM})
            matched = len(straps) == len(stripes) and all(same(a, b) for a, b in zip(straps, stripes))
            widths = sorted({round(right - left, 3) for left, right in straps})
            verdict.item(f"supply {net}", pin.attributes.get("USE") == use and layers_used == [SUPPLY_LAYER] and matched
                         and len(straps) > 0,
                         f"USE {pin.attributes.get('USE')}, layers {layers_used}, {len(straps)} full-height straps "
                         f"{widths} um wide, {len(stripes)} TopMetal1 stripes in the DEF")

        # obstructions
        found = sorted(obstructions, key=lambda layer: OBSTRUCTED.index(layer) if layer in OBSTRUCTED else 99)
        outside = [layer for layer, boxes in obstructions.items() for box in boxes
                   if box[0] < -TOLERANCE_UM or box[1] < -TOLERANCE_UM or box[2] > width + TOLERANCE_UM or box[3] > height + TOLERANCE_UM]
        verdict.item("obstruction layers", found == OBSTRUCTED and all(obstructions[layer] for layer in found) and not outside,
                     ", ".join(f"{layer} {len(obstructions[layer])}" for layer in found)
                     + f"; {len(outside)} shapes outside the die")
        drawn = sorted((box[1], box[2], box[3], box[4]) for net in design.supply_wires for box in design.supply_wires[net]
                       if box[0] == SUPPLY_LAYER)
        drawn = sorted({box for box in drawn if box[3] - box[1] >= height - 1.0})
        written = sorted(obstructions.get(SUPPLY_LAYER, []))
        as_drawn = len(written) == len(drawn) and all(same((a[0], a[2]), (b[0], b[2])) for a, b in zip(written, drawn))
        widest = max((box[2] - box[0] for box in written), default=0.0)
        verdict.item("TopMetal1 as drawn", as_drawn,
                     f"{len(written)} obstructions, the widest {widest:g} um, against {len(drawn)} drawn straps")

        # TopMetal2 stays free for the chip's grid
        in_lef = [line.strip() for line in lines if FREE in line]
        in_def = sorted({box[0] for net in design.supply_wires for box in design.supply_wires[net]} | routed_layers(arguments.def_file))
        verdict.item(f"{FREE} free", not in_lef and FREE not in in_def,
                     f"{len(in_lef)} LEF lines name {FREE}; the DEF's wiring uses {', '.join(in_def)}")

    run("abstract lef", body)


if __name__ == "__main__":
    main()
