#!/usr/bin/env python3
"""Route a row of abutted copies of the abstract to the chip top's edges, and pass only on a clean, complete route."""

import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(ROOT, "checks"))
sys.path.insert(0, os.path.join(ROOT, "tests", "views"))

from lef_check import read_lef  # noqa: E402
from lefdef import InputError, statements  # noqa: E402
from make_top import write_top  # noqa: E402
from verdict import run  # noqa: E402

TIMEOUT_S = 1800
DONE = "ABSTRACT_ROUTE done"


def tech_lef():
    if "FLOW_HOME" not in os.environ:
        raise InputError("environment variable FLOW_HOME is not set")
    path = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef")
    if not os.path.isfile(path):
        raise InputError(f"no technology LEF at {path}")
    return path


def read_pin_order(path):
    """{pin: edge} of the pin order view."""
    if not os.path.isfile(path):
        raise InputError(f"missing {path}")
    edges = {}
    lines = [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]
    if not lines or not lines[0].startswith("edge,order,pin,"):
        raise InputError(f"{path}: no header line")
    for line in lines[1:]:
        fields = line.split(",")
        if len(fields) != 9:
            raise InputError(f"{path}: unparsed line '{line}'")
        edges[fields[2]] = fields[0]
    return edges


def read_tech(path):
    """({routing layer: width in um}, {via: (bottom layer, top layer)}) of the technology LEF."""
    widths = {}
    vias = {}
    layer = None
    via = None
    for line in open(path):
        words = line.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and layer is None and via is None and len(words) == 2 and not line.rstrip().endswith(";"):
            layer = words[1]
        elif layer is not None:
            if words[:2] == ["TYPE", "ROUTING"]:
                widths[layer] = None
            elif words[0] == "WIDTH" and layer in widths and widths[layer] is None:
                widths[layer] = float(words[1])
            elif words == ["END", layer]:
                layer = None
        elif words[0].upper() == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
        elif via is not None:
            if words[0] == "LAYER" and words[1] in widths:
                vias[via].append(words[1])
            elif words == ["END", via]:
                via = None
    order = list(widths)
    return widths, {name: tuple(sorted(metals, key=order.index)) for name, metals in vias.items() if len(metals) == 2}


class Routed:
    """Components, ports and the wiring of each net in the routed DEF, in database units."""

    def __init__(self, path, widths, vias):
        self.units = 1000
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.widths = widths
        self.vias = dict(vias)
        section = None
        for words in statements(path):
            if not words:
                continue
            if words[0] == "UNITS":
                self.units = int(words[3])
            elif words[0] in ("VIAS", "COMPONENTS", "PINS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "VIAS" and words[0] == "-":
                metals = [word for word in words if word in widths]
                self.vias[words[1]] = tuple(sorted(set(metals), key=list(widths).index))
            elif section == "COMPONENTS" and words[0] == "-":
                at = words.index("(")
                self.components[words[1]] = (words[2], int(words[at + 1]), int(words[at + 2]), words[at + 4])
            elif section == "PINS" and words[0] == "-":
                self.ports[words[1]] = self._port(words)
            elif section == "NETS" and words[0] == "-":
                self.nets[words[1]] = self._net(words)

    def _port(self, words):
        shapes = []
        place = None
        for index, word in enumerate(words):
            if word == "LAYER":
                values = [int(value) for value in words[index + 2:index + 9] if value not in ("(", ")")]
                shapes.append((words[index + 1], values))
            elif word in ("FIXED", "PLACED"):
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        if place is None or place[2] != "N":
            raise InputError(f"port {words[1]} is not placed in orientation N")
        x, y, _ = place
        return [(layer, (x + a, y + b, x + c, y + d)) for layer, (a, b, c, d) in shapes]

    def _net(self, words):
        terminals = []
        index = 2
        while index < len(words) and words[index] == "(":
            terminals.append((words[index + 1], words[index + 2]))
            index += 4
        shapes = []
        contacts = []
        layer = None
        last = None
        virtual = False
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "NEW"):
                layer = words[index + 1]
                last = None
                index += 2
            elif word in ("+", "TAPER"):
                index += 1
            elif word in ("USE", "TAPERRULE", "STYLE", "MASK", "SOURCE", "WEIGHT"):
                index += 2
            elif word == "VIRTUAL":
                virtual = True
                index += 1
            elif word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                point = (x, y, int(values[2]) if len(values) > 2 else None)
                if last is not None and not virtual:
                    shapes.append((layer, self._segment(layer, last, point, words[1])))
                last = point
                virtual = False
                index = close + 1
            elif word == "RECT":
                dx0, dy0, dx1, dy1 = (int(words[index + offset]) for offset in (2, 3, 4, 5))
                shapes.append((layer, (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)))
                index += 7
            elif word in self.vias and last is not None:
                bottom, top = self.vias[word]
                contacts.append((bottom, top, last[0], last[1]))
                layer = top if layer == bottom else bottom
                index += 1
            else:
                raise InputError(f"net {words[1]}: unparsed wiring at '{' '.join(words[index:index + 6])}'")
        return terminals, shapes, contacts

    def _segment(self, layer, start, end, net):
        if layer not in self.widths:
            raise InputError(f"net {net}: wire on {layer}, which is no routing layer")
        half = round(self.widths[layer] * self.units / 2)
        (x0, y0, e0), (x1, y1, e1) = sorted([start, end])
        e0 = half if e0 is None else e0
        e1 = half if e1 is None else e1
        if y0 == y1:
            return (x0 - e0, y0 - half, x1 + e1, y1 + half)
        if x0 == x1:
            return (x0 - half, y0 - e0, x1 + half, y1 + e1)
        raise InputError(f"net {net}: diagonal wire from {start[:2]} to {end[:2]}")


def touching(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def joined(groups):
    """Whether groups of (layer, box) shapes, each group already connected within, all form one piece."""
    parent = list(range(len(groups)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(groups)):
        for second in range(first + 1, len(groups)):
            if root(first) != root(second) and any(a[0] == b[0] and touching(a[1], b[1])
                                                   for a in groups[first] for b in groups[second]):
                parent[root(first)] = root(second)
    return len({root(index) for index in range(len(groups))}) == 1


def route(lef, work, timeout):
    log_path = os.path.join(work, "route.log")
    env = dict(os.environ, ABSTRACT_LEF=os.path.abspath(lef), ABSTRACT_ROUTE_OUT=os.path.abspath(work))
    command = ["openroad", "-threads", "4", "-no_splash", "-exit", os.path.join(HERE, "route.tcl")]
    started = time.monotonic()
    try:
        with open(log_path, "w") as log:
            finished = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=env, cwd=ROOT, timeout=timeout)
        status = finished.returncode
    except FileNotFoundError:
        raise InputError("openroad is not on PATH")
    except subprocess.TimeoutExpired:
        status = None
    return status, time.monotonic() - started, log_path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="the abstract under test")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "abstract_route", "check"))
    parser.add_argument("--pin-order", help="the pin order view, whose signal pins the abstract must have "
                        "(default: pin_order.csv beside the abstract)")
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=TIMEOUT_S, help="seconds for the routing run")
    arguments = parser.parse_args()

    def body(verdict):
        work = arguments.work
        os.makedirs(work, exist_ok=True)
        for name in ("top.def", "routed.def", "drc.rpt", "route.log"):
            if os.path.exists(os.path.join(work, name)):
                os.remove(os.path.join(work, name))
        verdict.info(f"abstract {arguments.lef}, run in {os.path.relpath(work, ROOT)}")

        # top
        if not os.path.isfile(arguments.lef):
            raise InputError(f"missing {arguments.lef}")
        top = write_top(arguments.lef, os.path.join(work, "top.def"), arguments.copies)
        verdict.item("top", True, f"{top['copies']} copies of {top['macro']} on {top['die'][0]:g} x {top['die'][1]:g} um, "
                     f"{top['nets']} nets: {top['edge_nets']} to the south and north edges, {top['side_nets']} to the "
                     f"west and east edges, {top['abutted_nets']} pin to pin between copies")
        verdict.info(f"supply pins left unconnected, as this check covers signal pins only: {', '.join(top['supplies'])}")
        pin_order = arguments.pin_order or os.path.join(os.path.dirname(os.path.abspath(arguments.lef)), "pin_order.csv")
        ordered = read_pin_order(pin_order)
        differ = sorted(name for name in set(ordered) | set(top["edges"]) if ordered.get(name) != top["edges"].get(name))
        verdict.item("pins", not differ, f"{len(top['edges'])} signal pins in the abstract and {len(ordered)} in "
                     f"{os.path.relpath(pin_order, ROOT)}, {len(differ)} missing or on another edge"
                     + (f", first {differ[0]}" if differ else ""))

        # routing run
        status, seconds, log_path = route(arguments.lef, work, arguments.timeout)
        lines = open(log_path, errors="replace").read().splitlines()
        errors = [line.strip() for line in lines if line.startswith("[ERROR") or line.startswith("Error:")]
        finished = bool(lines) and lines[-1].strip() == DONE
        verdict.item("router run", status == 0 and finished and not errors,
                     ("timed out" if status is None else f"exit {status}") + f" after {seconds:.0f} s, "
                     f"{'finished' if finished else 'did not finish'}, "
                     f"{len(errors)} errors" + (f", first '{errors[0]}'" if errors else "")
                     + f"; log {os.path.relpath(log_path, ROOT)}")

        # violations, by the router's count and its report
        counts = [int(match.group(1)) for line in lines
                  for match in [re.search(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)\.", line)] if match]
        report = os.path.join(work, "drc.rpt")
        reported = None
        if os.path.isfile(report):
            reported = sum(1 for line in open(report) if line.lstrip().startswith("violation type:"))
        verdict.item("router violations", bool(counts) and counts[-1] == 0 and reported == 0,
                     (f"{counts[-1]} at the last iteration, " if counts else "no count in the log, ")
                     + ("no report" if reported is None else f"{reported} in the report"))

        # nets and their connections
        routed_path = os.path.join(work, "routed.def")
        if not finished or not os.path.isfile(routed_path):
            verdict.fail("nets routed", "no routed DEF")
            verdict.fail("connections", "no routed DEF")
            return
        widths, vias = read_tech(tech_lef())
        routed = Routed(routed_path, widths, vias)
        _, pins, _, _ = read_lef(arguments.lef)
        scale = routed.units
        wired = {name for name, (_, shapes, _) in routed.nets.items() if shapes}
        expected_wired = top["edge_nets"] + top["side_nets"]
        to_ports = {name for name, (terminals, _, _) in routed.nets.items() if any(owner == "PIN" for owner, _ in terminals)}
        unwired = sorted(to_ports - wired)
        verdict.item("nets routed", len(routed.nets) == top["nets"] and len(to_ports) == expected_wired and not unwired,
                     f"{len(routed.nets)} nets of {top['nets']} in the routed DEF, {len(to_ports & wired)} of "
                     f"{expected_wired} nets to a port wired" + (f", first unwired {unwired[0]}" if unwired else "")
                     + f"; {len(wired - to_ports)} of the {top['abutted_nets']} abutted nets got wires")

        opens = []
        for name, (terminals, shapes, contacts) in sorted(routed.nets.items()):
            groups = []
            for owner, pin in terminals:
                if owner == "PIN":
                    groups.append(routed.ports.get(pin, []))
                    continue
                _, x, y, orientation = routed.components[owner]
                if orientation != "N" or pin not in pins:
                    raise InputError(f"{owner} {pin}: orientation {orientation}, or no such pin in the abstract")
                groups.append([(layer, (x + round(x0 * scale), y + round(y0 * scale), x + round(x1 * scale),
                                        y + round(y1 * scale))) for layer, _, x0, y0, x1, y1 in pins[pin].shapes])
            terminal_count = len(groups)
            groups += [[shape] for shape in shapes]
            groups += [[(bottom, (x, y, x, y)), (top_layer, (x, y, x, y))] for bottom, top_layer, x, y in contacts]
            if terminal_count < 2 or not all(groups[:terminal_count]) or not joined(groups):
                opens.append(name)
        verdict.item("connections", len(routed.nets) == top["nets"] and not opens,
                     f"{len(routed.nets) - len(opens)} of {top['nets']} nets join all their pins"
                     + (f"; open: {', '.join(opens[:3])}" + (f" and {len(opens) - 3} more" if len(opens) > 3 else "")
                        if opens else ""))

    run("abstract route", body)


if __name__ == "__main__":
    main()
