#!/usr/bin/env python3
"""Power, repair, clock gating and memory tables of a signed-off layout, as reStructuredText."""

import argparse
import collections
import csv
import os
import re
import sys
import textwrap

SIGNOFF = "/var/cache/menkar_s7_build/signoff/menkar_teq-eco"
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")

REPAIR_PREFIX = re.compile(
    r"^(rebuffer|load_slew|fanout|split|max_length|max_cap|wire|input|output|buffer|place|gate_cloning|clone|remap)")
CAUSES = [
    ("setup", ("rebuffer", "remap", "split", "clone", "gate_cloning")),
    ("slew", ("load_slew",)),
    ("capacitance", ("max_cap",)),
    ("fanout", ("fanout",)),
    ("wire length", ("max_length", "wire")),
    ("hold", ("hold",)),
    ("port buffers", ("input", "output")),
    ("other", ("buffer", "place")),
]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
# The annotation loop at the end of the activity file, which is Tcl and carries no figures.
ACTIVITY_CODE = re.compile(r"^\s*(foreach |set name |if \{\[info exists ::so::activity|\}\s*$)")


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


def readable(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    return path


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|\n|[{}();:,]|[^\s{}();:,"]+', text)


def liberty_tree(path):
    tokens = liberty_tokens(open(readable(path)).read())
    root = {"type": "root", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "\n":
            index += 1
            continue
        if token == "}":
            stack.pop()
            if not stack:
                fail(f"{path}: unbalanced braces")
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        if index + 1 >= count:
            fail(f"{path}: ends inside a statement")
        following = tokens[index + 1]
        # A simple attribute may end at the line's end without a semicolon.
        if following == ":":
            end = index + 2
            while end < count and tokens[end] not in (";", "}", "\n"):
                end += 1
            stack[-1]["attrs"][token] = " ".join(tokens[index + 2:end]).strip('"')
            index = end
            continue
        if following == "(":
            end = index + 2
            while end < count and tokens[end] != ")":
                end += 1
            args = [item.strip('"') for item in tokens[index + 2:end] if item not in (",", "\n")]
            brace = end + 1
            while brace < count and tokens[brace] == "\n":
                brace += 1
            if brace < count and tokens[brace] == "{":
                group = {"type": token, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index = brace + 1
            else:
                stack[-1]["attrs"].setdefault(token, args)
                index = end + 1
            continue
        fail(f"{path}: cannot parse near token {index} ({token!r})")
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces")
    return root


def read_cells(path, cells, macro=False):
    library = liberty_tree(path)["groups"]
    if not library:
        fail(f"{path}: no library group")
    found = 0
    for cell in library[0]["groups"]:
        if cell["type"] != "cell":
            continue
        name = cell["args"][0]
        pins = {}
        buses = {}
        clock_energy = {}
        sequential = False
        for group in cell["groups"]:
            if group["type"] in ("ff", "latch", "statetable"):
                sequential = True
            if group["type"] not in ("pin", "bus"):
                continue
            direction = group["attrs"].get("direction", "").strip('"')
            entry = {"direction": direction, "function": group["attrs"].get("function", "").strip('"')}
            (pins if group["type"] == "pin" else buses)[group["args"][0]] = entry
            if group["attrs"].get("clock", "").strip('"') == "true" and group["type"] == "pin":
                for power in group["groups"]:
                    if power["type"] != "internal_power" or "when" not in power["attrs"]:
                        continue
                    energy = 0.0
                    for table in power["groups"]:
                        if table["type"] in ("rise_power", "fall_power"):
                            values = table["attrs"].get("values", [])
                            energy += sum(float(value) for item in values for value in item.split(","))
                    when = re.sub(r"\s+", "", power["attrs"]["when"])
                    clock_energy[when] = energy
        area = cell["attrs"].get("area")
        if area is None:
            fail(f"{path}: cell {name} has no area")
        cells[name] = {"area": float(area), "pins": pins, "buses": buses, "sequential": sequential,
                       "clock_energy": clock_energy, "macro": macro}
        found += 1
    if not found:
        fail(f"{path}: no cells")
    return found


def pin_direction(cells, cell, pin):
    entry = cells[cell]["pins"].get(pin)
    if entry is None:
        base = pin.split("[")[0]
        entry = cells[cell]["buses"].get(base)
    if entry is None or entry["direction"] not in ("input", "output", "inout", "internal"):
        fail(f"no direction for pin {pin} of {cell}")
    return entry["direction"]


def is_buffer(cells, cell):
    info = cells[cell]
    inputs = [name for name, pin in info["pins"].items() if pin["direction"] == "input"]
    outputs = [pin for pin in info["pins"].values() if pin["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or info["sequential"]:
        return False
    function = outputs[0]["function"].replace(" ", "").replace("(", "").replace(")", "")
    return function in (inputs[0], "!" + inputs[0], inputs[0] + "'")


# DEF

def read_def(path):
    components = {}
    ports = {}
    nets = {}
    section = None
    statement = []
    net = None
    connecting = False
    with open(readable(path)) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text:
                continue
            head = text.split()[0]
            if head in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = head
                continue
            if head == "END" and section is not None and text.split()[1:2] == [section]:
                section = None
                continue
            if section == "COMPONENTS":
                if head == "-":
                    fields = text.split()
                    if len(fields) < 3:
                        fail(f"{path}:{number}: cannot parse component")
                    components[fields[1].replace("\\", "")] = fields[2]
                elif not text.startswith("+") and text != ";":
                    fail(f"{path}:{number}: cannot parse component line")
            elif section == "PINS":
                statement.extend(text.split())
                if statement and statement[-1] == ";":
                    if statement[0] != "-":
                        fail(f"{path}:{number}: cannot parse pin")
                    name = statement[1].replace("\\", "")
                    fields = dict(zip(statement[2:], statement[3:]))
                    if "NET" not in fields or "DIRECTION" not in fields:
                        fail(f"{path}:{number}: pin {name} without NET or DIRECTION")
                    ports[name] = (fields["NET"].replace("\\", ""), fields["DIRECTION"])
                    statement = []
            elif section == "NETS":
                if head == "-":
                    net = text.split()[1].replace("\\", "")
                    if net in nets:
                        fail(f"{path}:{number}: net {net} listed twice")
                    nets[net] = []
                    connecting = True
                    text = text.split(None, 2)[2] if len(text.split()) > 2 else ""
                elif head.startswith("+") or head == "NEW":
                    connecting = False
                if net is None:
                    fail(f"{path}:{number}: net line outside a net")
                if connecting:
                    body = text.split("+")[0]
                    for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
                        nets[net].append((owner.replace("\\", ""), pin.replace("\\", "")))
                    if "+" in text:
                        connecting = False
                if text.endswith(";"):
                    net = None
                    connecting = False
    if not components or not nets or not ports:
        fail(f"{path}: no COMPONENTS, PINS or NETS section")
    return components, ports, nets


# power and activity

def read_power(path):
    rows = {}
    with open(readable(path)) as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                fail(f"{path}:{number}: {len(row)} columns")
            try:
                internal, switching, leakage, total = (float(value) for value in row[2:])
            except ValueError:
                fail(f"{path}:{number}: not a number")
            rows[row[0]] = {"cell": row[1], "internal": internal, "switching": switching,
                            "leakage": leakage, "total": total}
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_split(path):
    rows = {}
    columns = ["instance", "cell", "kind", "internal_w", "switching_w", "leakage_w", "total_w",
               "clock_internal_w", "clock_switching_w", "clock_leakage_w", "clock_total_w"]
    with open(readable(path)) as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != columns:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(columns):
                fail(f"{path}:{number}: {len(row)} columns")
            try:
                values = [float(value) for value in row[3:]]
            except ValueError:
                fail(f"{path}:{number}: not a number")
            rows[row[0]] = {"cell": row[1], "kind": row[2], "total": values[3],
                            "clock": values[4] + values[5], "clock_leakage": values[6]}
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_activity(path):
    activity = {}
    code = 0
    with open(readable(path)) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            match = ACTIVITY_LINE.match(line)
            if match:
                try:
                    activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"{path}:{number}: not a number")
            elif ACTIVITY_CODE.match(line):
                code += 1
            else:
                fail(f"{path}:{number}: cannot parse {line[:80]!r}")
    if not activity:
        fail(f"{path}: no activity lines")
    return activity, code


# tables

def mw(watts, places=2):
    return f"{watts * 1e3:,.{places}f}"


def caption(text):
    return textwrap.fill(text.strip(), 79) + "\n"


def rst_table(header, rows, align=None):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(str(header[index])), *(len(row[index]) for row in rows)) if rows else len(str(header[index]))
              for index in range(len(header))]
    align = align or ["l"] + ["r"] * (len(header) - 1)
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        parts = []
        for index, cell in enumerate(cells):
            text = str(cell) if cell != "" else ".."
            parts.append(text.ljust(widths[index]) if align[index] == "l" else text.rjust(widths[index]))
        return " ".join(parts).rstrip()

    output = [rule, line(header), rule]
    output += [line(row) for row in rows]
    output.append(rule)
    return "\n".join(output)


class Design:
    def __init__(self, args):
        self.cells = {}
        read_cells(args.liberty, self.cells)
        for path in args.macro_liberty:
            read_cells(path, self.cells, macro=True)
        self.power = read_power(args.power)
        self.split = read_split(args.split)
        self.activity, self.activity_code = read_activity(args.activity)
        self.components, self.ports, self.nets = read_def(args.def_file)
        self.clock = args.clock
        if self.clock not in self.activity:
            fail(f"no activity for the clock port {self.clock}")
        self.cycles = self.activity[self.clock][0] / 2.0
        if self.cycles <= 0:
            fail(f"clock {self.clock} has no toggles")
        self.check_inputs()
        self.classify()
        self.connect()

    def check_inputs(self):
        missing = [name for name in self.components if name not in self.power]
        extra = [name for name in self.power if name not in self.components]
        if missing or extra:
            fail(f"layout and power table differ: {len(missing)} instances without power "
                 f"({', '.join(missing[:3])}), {len(extra)} not placed ({', '.join(extra[:3])})")
        for name, master in self.components.items():
            if self.power[name]["cell"] != master:
                fail(f"{name} is {master} in the layout and {self.power[name]['cell']} in the power table")
            if master not in self.cells:
                fail(f"no Liberty cell {master}")
        for name, row in self.split.items():
            if name not in self.power:
                fail(f"split instance {name} not in the power table")
            if abs(row["total"] - self.power[name]["total"]) > 1e-9 + 1e-6 * abs(self.power[name]["total"]):
                fail(f"{name}: split session gives {row['total']} W, the power table {self.power[name]['total']} W")

    def kind(self, name, master):
        info = self.cells[master]
        if info["macro"]:
            return "memory"
        if master.startswith(("sg13g2_fill_", "sg13g2_decap_")):
            return "fill"
        if master == "sg13g2_antennanp":
            return "antenna"
        if master.startswith("sg13g2_tie"):
            return "tie"
        if "lgcp" in master:
            return "clock gate"
        if info["sequential"]:
            return "flop"
        if name.startswith(("clkbuf", "clkload", "memory_clock")):
            return "clock tree"
        if name.startswith("hold"):
            return "hold"
        if REPAIR_PREFIX.match(name):
            return "repair"
        return "logic"

    def classify(self):
        self.kinds = {name: self.kind(name, master) for name, master in self.components.items()}
        sequential = {name for name, kind in self.kinds.items() if kind in ("flop", "memory")}
        if sequential != set(self.split):
            fail(f"split session has {len(self.split)} flops and memories, the layout {len(sequential)}")
        self.buffers = {name for name, master in self.components.items() if is_buffer(self.cells, master)}

    def connect(self):
        self.driver = {}
        self.sinks = {}
        self.pin_net = collections.defaultdict(dict)
        for net, connections in self.nets.items():
            drivers = []
            sinks = []
            for owner, pin in connections:
                if owner == "PIN":
                    if pin not in self.ports:
                        fail(f"net {net} names an unknown port {pin}")
                    (drivers if self.ports[pin][1] == "INPUT" else sinks).append(("PIN", pin))
                    continue
                if owner not in self.components:
                    fail(f"net {net} names an unknown instance {owner}")
                self.pin_net[owner][pin] = net
                direction = pin_direction(self.cells, self.components[owner], pin)
                (drivers if direction == "output" else sinks).append((owner, pin))
            if len(drivers) > 1:
                fail(f"net {net} has {len(drivers)} drivers")
            if drivers:
                self.driver[net] = drivers[0]
            self.sinks[net] = sinks

    def output_net(self, name):
        master = self.components[name]
        for pin, net in self.pin_net[name].items():
            if pin_direction(self.cells, master, pin) == "output":
                return net
        return None

    def input_net(self, name):
        master = self.components[name]
        for pin, net in self.pin_net[name].items():
            if pin_direction(self.cells, master, pin) == "input":
                return net
        return None

    def rate(self, pin):
        if pin not in self.activity:
            fail(f"no activity for {pin}")
        return self.activity[pin]

    def dynamic(self, name):
        row = self.power[name]
        return row["internal"] + row["switching"]


def register_name(name):
    base = name.split("$_")[0]
    return re.sub(r"(\[\d+\])+$", "", base)


def unit_of(name):
    return name.split(".")[0] if "." in name else None


def power_by_group(design, out):
    groups = collections.OrderedDict()
    for label in ("memories", "clock-tree buffers", "clock gates", "flop clock pins (estimate)",
                  "registers, other than clock pins", "combinational logic", "repair buffers and gates",
                  "hold buffers", "tie cells", "fill and antenna"):
        groups[label] = [0, 0.0]
    mapping = {"memory": "memories", "clock tree": "clock-tree buffers", "clock gate": "clock gates",
               "logic": "combinational logic", "repair": "repair buffers and gates", "hold": "hold buffers",
               "tie": "tie cells", "fill": "fill and antenna", "antenna": "fill and antenna"}
    leakage = 0.0
    total = 0.0
    for name, kind in design.kinds.items():
        row = design.power[name]
        leakage += row["leakage"]
        total += row["total"]
        if kind == "flop":
            clock = design.split[name]["clock"]
            groups["flop clock pins (estimate)"][0] += 1
            groups["flop clock pins (estimate)"][1] += clock
            groups["registers, other than clock pins"][1] += design.dynamic(name) - clock
            continue
        groups[mapping[kind]][0] += 1
        groups[mapping[kind]][1] += design.dynamic(name)
    summed = sum(value for _, value in groups.values()) + leakage
    if abs(summed - total) > 1e-9 * max(1.0, total) + 1e-9:
        fail(f"groups sum to {summed} W against {total} W")
    clock_network = sum(groups[label][1] for label in ("clock-tree buffers", "clock gates",
                                                       "flop clock pins (estimate)"))
    rows = []
    for label, (count, value) in groups.items():
        if label == "fill and antenna" and value == 0.0:
            continue
        cells = f"{count:,}" if label != "registers, other than clock pins" else "(same flops)"
        rows.append([label, cells, mw(value), f"{100 * value / total:.1f}%"])
        if label == "flop clock pins (estimate)":
            rows.append(["clock network, the three rows above", "", mw(clock_network),
                         f"{100 * clock_network / total:.1f}%"])
    rows.append(["leakage, all instances", f"{len(design.kinds):,}", mw(leakage), f"{100 * leakage / total:.1f}%"])
    rows.append(["total", "", mw(total), "100.0%"])
    out.append("Power by group\n~~~~~~~~~~~~~~\n")
    out.append(caption(
        "Internal and switching power of each group, with leakage in a row of its own, from sign-off's "
        "power table (typical corner, the workload's activity on every pin, extracted parasitics). The "
        "flops' clock-pin part comes from the second pass of the split session and is an estimate. The "
        f"table sums to the power table's {mw(total)} mW.\n"))
    out.append(rst_table(["Group", "Cells", "mW", "Share"], rows))
    out.append("")
    return {"total": total, "clock_network": clock_network, "groups": groups, "leakage": leakage}


def assign_units(design):
    labels = {}
    for name in design.components:
        unit = unit_of(name)
        if unit:
            labels[name] = unit
    fanin = collections.defaultdict(set)
    votes = collections.defaultdict(collections.Counter)
    for net, sinks in design.sinks.items():
        driver = design.driver.get(net)
        if driver is None or driver[0] == "PIN":
            continue
        for owner, _ in sinks:
            if owner == "PIN":
                if driver[0] not in labels:
                    votes[driver[0]]["top"] += 1
            else:
                fanin[owner].add(driver[0])
    frontier = set(labels)
    pending = dict(votes)
    while frontier or pending:
        for sink in frontier:
            for source in fanin[sink]:
                if source not in labels:
                    pending.setdefault(source, collections.Counter())[labels[sink]] += 1
        fresh = {}
        for source, counter in pending.items():
            if source not in labels:
                fresh[source] = sorted(counter.items(), key=lambda item: (-item[1], item[0]))[0][0]
        labels.update(fresh)
        frontier = set(fresh)
        pending = {}
    for name in design.components:
        labels.setdefault(name, "top")
    return labels


def power_by_unit(design, out):
    labels = assign_units(design)
    units = collections.defaultdict(lambda: collections.Counter())
    for name, kind in design.kinds.items():
        unit = labels[name]
        total = design.power[name]["total"]
        record = units[unit]
        record["total"] += total
        if kind == "flop":
            record["flops"] += 1
            record["flop"] += total
            record["clock"] += design.split[name]["clock"]
        elif kind == "logic":
            record["logic cells"] += 1
            record["logic"] += total
        elif kind == "repair":
            record["repair cells"] += 1
            record["repair"] += total
        else:
            record["other"] += total
    rows = []
    for unit, record in sorted(units.items(), key=lambda item: -item[1]["total"]):
        rows.append([unit, f"{record['flops']:,}", mw(record["flop"]), mw(record["clock"]),
                     f"{record['logic cells']:,}", mw(record["logic"]), f"{record['repair cells']:,}",
                     mw(record["repair"]), mw(record["other"]), mw(record["total"])])
    out.append("Power by unit\n~~~~~~~~~~~~~\n")
    out.append(caption(
        "Total power of each instance (leakage included) from sign-off's power table, by the first "
        "component of its name. The combinational, repair and clock-tree cells carry no hierarchy in "
        "their names, so each is given to the unit of its nearest named load (a flop, memory, tie cell "
        "or clock gate, found by a breadth-first walk back from the loads, majority vote at equal "
        "depth). Cells that only reach output ports count as top. Clock pins are the split session's "
        "estimate. Other is memories, clock tree, clock gates, ties and hold buffers.\n"))
    out.append(rst_table(["Unit", "Flops", "Flop mW", "of it clock pins", "Logic cells", "Logic mW",
                          "Repair cells", "Repair mW", "Other mW", "Total mW"], rows))
    out.append("")
    return labels


def repair_tables(design, out):
    causes = {}
    for cause, prefixes in CAUSES:
        for prefix in prefixes:
            causes[prefix] = cause
    by_cause = collections.OrderedDict((cause, collections.Counter()) for cause, _ in CAUSES)
    for name, kind in design.kinds.items():
        if kind not in ("repair", "hold"):
            continue
        prefix = "hold" if kind == "hold" else REPAIR_PREFIX.match(name).group(1)
        record = by_cause[causes[prefix]]
        master = design.components[name]
        record["cells"] += 1
        record["buffers"] += name in design.buffers
        record["area"] += design.cells[master]["area"]
        record["power"] += design.power[name]["total"]
    rows = []
    totals = collections.Counter()
    for cause, prefixes in CAUSES:
        record = by_cause[cause]
        totals.update(record)
        rows.append([cause, ", ".join(prefixes), f"{record['cells']:,}", f"{record['buffers']:,}",
                     f"{record['area']:,.0f}", mw(record["power"])])
    rows.append(["total", "", f"{totals['cells']:,}", f"{totals['buffers']:,}", f"{totals['area']:,.0f}",
                 mw(totals["power"])])
    out.append("Repair cells by cause\n~~~~~~~~~~~~~~~~~~~~~\n")
    out.append(caption(
        "Repair and hold cells of the routed layout by name prefix, with the Liberty area of their cells "
        "and their total power from sign-off's power table. Buffers counts buffers and inverters. The "
        "remap cells are gates that setup repair rebuilt, not buffers.\n"))
    out.append(rst_table(["Cause", "Prefixes", "Cells", "Buffers", "Area (um2)", "mW"], rows,
                         ["l", "l", "r", "r", "r", "r"]))
    out.append("")

    # buffer trees
    tree = {name for name, kind in design.kinds.items() if kind == "repair" and name in design.buffers}
    root_of = {}

    def root_net(net):
        path = []
        seen = set()
        while True:
            if net in root_of:
                found = root_of[net]
                break
            driver = design.driver.get(net)
            if driver is None or driver[0] == "PIN" or driver[0] not in tree:
                found = net
                break
            if net in seen:
                fail(f"buffer loop through net {net}")
            seen.add(net)
            path.append(net)
            net = design.input_net(driver[0])
            if net is None:
                fail(f"buffer {driver[0]} has no input net")
        for step in path:
            root_of[step] = found
        root_of[net] = found
        return found

    buffers_on = collections.Counter()
    for name in tree:
        net = design.input_net(name)
        if net is None:
            fail(f"buffer {name} has no input net")
        buffers_on[root_net(net)] += 1

    def final_loads(net):
        count = 0
        stack = [net]
        while stack:
            for owner, _ in design.sinks.get(stack.pop(), []):
                if owner != "PIN" and owner in tree:
                    following = design.output_net(owner)
                    if following:
                        stack.append(following)
                else:
                    count += 1
        return count

    loads = {net: final_loads(net) for net in buffers_on}
    root_area = collections.Counter()
    root_power = collections.Counter()
    root_causes = collections.defaultdict(collections.Counter)
    for name in tree:
        root = root_of[design.input_net(name)]
        root_area[root] += design.cells[design.components[name]]["area"]
        root_power[root] += design.power[name]["total"]
        root_causes[root][causes[REPAIR_PREFIX.match(name).group(1)]] += 1
    rows = []
    for net, count in sorted(buffers_on.items(), key=lambda item: (-item[1], item[0]))[:20]:
        driver = design.driver.get(net)
        if driver is None:
            source, cell, pin = "(none)", "", ""
        elif driver[0] == "PIN":
            source, cell, pin = driver[1], "port", ""
        else:
            source, cell, pin = driver[0], design.components[driver[0]], driver[1]
        mix = ", ".join(f"{cause} {number:,}" for cause, number in
                        sorted(root_causes[net].items(), key=lambda item: (-item[1], item[0])))
        rows.append([net, source, cell, pin, f"{count:,}", mix, f"{loads[net]:,}", f"{root_area[net]:,.0f}",
                     mw(root_power[net], 3)])
    out.append("Nets with the most repair buffers\n~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~\n")
    out.append(caption(
        "Each repair buffer or inverter is followed back through other repair buffers and inverters to "
        "the net of its root driver, a cell that is not a repair buffer or an input port. Loads are the "
        "pins at the ends of the tree, hold buffers included.\n"))
    out.append(rst_table(["Root net", "Driver", "Cell", "Pin", "Repair buffers", "By cause", "Loads",
                          "Area (um2)", "mW"], rows, ["l", "l", "l", "l", "r", "l", "r", "r", "r"]))
    out.append("")

    single = {name for name in tree if len(design.sinks.get(design.output_net(name), [])) == 1}
    small = {name for name in tree if loads[root_of[design.input_net(name)]] <= 8}
    rows = []
    for cause, prefixes in CAUSES + [("total", ())]:
        names = [name for name in tree
                 if cause == "total" or causes[REPAIR_PREFIX.match(name).group(1)] == cause]
        if not names:
            continue
        chosen = [name for name in names if name in small]
        rows.append([cause, f"{len(names):,}", f"{sum(1 for name in names if name in single):,}",
                     f"{len(chosen):,}",
                     f"{sum(design.cells[design.components[name]]['area'] for name in chosen):,.0f}",
                     mw(sum(design.power[name]["total"] for name in chosen))])
    small_roots = sum(1 for net in buffers_on if loads[net] <= 8)
    out.append("Removal candidates\n~~~~~~~~~~~~~~~~~~\n")
    out.append(caption(
        "Repair buffers and inverters by cause, those that drive a single load, and those in trees whose "
        f"root net has 8 loads or fewer ({small_roots:,} of the {len(buffers_on):,} root nets). The "
        "Liberty fanout limit is 8, so such a tree needs no buffer for fanout. Whether slew, capacitance "
        "and timing allow a removal was not checked.\n"))
    out.append(rst_table(["Cause", "Buffers", "One load", "Root of 8 or fewer", "Their area (um2)", "Their mW"],
                         rows))
    out.append("")
    return {"tree": len(tree), "single": len(single), "small": len(small),
            "small_power": sum(design.power[name]["total"] for name in small)}


def tie_table(design, out):
    rows = []
    summary = {}
    for master in sorted({design.components[name] for name, kind in design.kinds.items() if kind == "tie"}):
        names = [name for name, kind in design.kinds.items() if kind == "tie" and design.components[name] == master]
        reset_only = 0
        for name in names:
            sinks = design.sinks.get(design.output_net(name), [])
            if len(sinks) == 1 and sinks[0][0] != "PIN" and design.kinds[sinks[0][0]] == "flop" \
                    and sinks[0][1] == "RESET_B":
                reset_only += 1
        area = design.cells[master]["area"] * len(names)
        power = sum(design.power[name]["total"] for name in names)
        rows.append([master, f"{len(names):,}", f"{reset_only:,}", f"{area:,.0f}", mw(power, 3)])
        summary[master] = (len(names), reset_only, area)
    out.append("Tie cells\n~~~~~~~~~\n")
    out.append(caption(
        "Tie cells by what they drive. A reset tie drives exactly one pin, the RESET_B pin of a flop "
        "without a reset in the RTL.\n"))
    out.append(rst_table(["Cell", "Cells", "Reset ties", "Area (um2)", "mW"], rows))
    out.append("")
    return summary


def clock_tables(design, out):
    # clock root of every flop
    root_cache = {}

    def clock_root(net):
        seen = []
        while True:
            if net in root_cache:
                found = root_cache[net]
                break
            driver = design.driver.get(net)
            if driver is None:
                found = ("undriven", net)
                break
            if driver[0] == "PIN":
                found = ("port", driver[1])
                break
            if design.kinds[driver[0]] == "clock gate":
                found = ("gate", driver[0])
                break
            if driver[0] in design.buffers:
                seen.append(net)
                net = design.input_net(driver[0])
                continue
            found = ("cell", driver[0])
            break
        for step in seen + [net]:
            root_cache[step] = found
        return found

    flops = [name for name, kind in design.kinds.items() if kind == "flop"]
    roots = {}
    for name in flops:
        net = design.pin_net[name].get("CLK")
        if net is None:
            fail(f"flop {name} has no CLK net")
        roots[name] = clock_root(net)

    gates = sorted(name for name, kind in design.kinds.items() if kind == "clock gate")
    rows = []
    behind = collections.Counter(root[1] for root in roots.values() if root[0] == "gate")
    for gate in gates:
        memories = 0
        others = 0
        stack = [design.output_net(gate)]
        while stack:
            for owner, pin in design.sinks.get(stack.pop(), []):
                if owner == "PIN":
                    others += 1
                elif owner in design.buffers and design.kinds[owner] != "flop":
                    stack.append(design.output_net(owner))
                elif design.kinds[owner] == "memory":
                    memories += 1
                elif design.kinds[owner] != "flop":
                    others += 1
        enable = design.rate(f"{gate}.GATE")
        gated = design.rate(f"{gate}.GCLK")
        rows.append([gate, f"{behind[gate]:,}", f"{memories}", f"{others}", f"{enable[1]:.3f}",
                     f"{gated[0] / design.cycles:.3f}", mw(design.power[gate]["total"], 3)])
    out.append("Clock gates\n~~~~~~~~~~~\n")
    out.append(caption(
        "Flops behind each clock gate through the clock-tree buffers, the duty of its GATE pin, and its "
        f"GCLK toggles per {design.clock} cycle (2.000 for a gate that is always open), from the "
        "workload's activity.\n"))
    out.append(rst_table(["Clock gate", "Flops", "Memories", "Other loads", "GATE duty", "GCLK toggles/cycle",
                          "mW"], rows))
    out.append("")

    groups = collections.OrderedDict()
    for name in flops:
        kind, source = roots[name]
        label = "behind a clock gate" if kind == "gate" else f"free clock {source}" if kind == "port" \
            else f"driven by {kind} {source}"
        record = groups.setdefault(label, collections.Counter())
        record["flops"] += 1
        record["power"] += design.power[name]["total"]
        record["clock"] += design.split[name]["clock"]
    rows = [[label, f"{record['flops']:,}", mw(record["power"]), mw(record["clock"])]
            for label, record in sorted(groups.items(), key=lambda item: -item[1]["flops"])]
    out.append("Flops by clock\n~~~~~~~~~~~~~~\n")
    out.append(caption(
        "Flop power is the power table's total. The clock-pin part is the split session's estimate.\n"))
    out.append(rst_table(["Clock", "Flops", "mW", "Clock pins mW"], rows))
    out.append("")

    free = [name for name in flops if roots[name] == ("port", design.clock)]
    enabled = [name for name in free if "$_DFFE_" in name]
    plain = [name for name in free if "$_DFFE_" not in name]
    summary = {}
    rows = []
    quiet = [name for name in enabled if design.rate(f"{name}.Q")[0] / design.cycles < 0.01]
    for label, names in (("with a synthesis enable ($_DFFE_)", enabled),
                         ("of them, Q below 0.01 toggles/cycle", quiet), ("without an enable", plain)):
        power = sum(design.power[name]["total"] for name in names)
        clock = sum(design.split[name]["clock"] for name in names)
        toggles = sum(design.rate(f"{name}.Q")[0] for name in names) / design.cycles / max(1, len(names))
        rows.append([label, f"{len(names):,}", mw(power), mw(clock), f"{toggles:.3f}"])
        summary[label] = (len(names), power, clock)
    out.append(f"Flops on the free {design.clock}\n" + "~" * (len(f"Flops on the free {design.clock}")) + "\n")
    out.append(rst_table(["Flops", "Count", "mW", "Clock pins mW", "Q toggles/cycle"], rows))
    out.append("")

    def register_rows(names, count):
        registers = collections.OrderedDict()
        for name in names:
            record = registers.setdefault(register_name(name), collections.Counter())
            record["flops"] += 1
            record["power"] += design.power[name]["total"]
            record["clock"] += design.split[name]["clock"]
            record["toggles"] += design.rate(f"{name}.Q")[0] / design.cycles
        rows = []
        for register, record in sorted(registers.items(), key=lambda item: (-item[1]["power"], item[0]))[:count]:
            rows.append([register, f"{record['flops']:,}", mw(record["power"], 3), mw(record["clock"], 3),
                         f"{record['toggles'] / record['flops']:.4f}"])
        return rows

    out.append("Enable registers on the free clock\n~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~\n")
    out.append(caption(
        f"The 30 registers of most power among the {len(enabled):,} flops with a synthesis enable on the "
        f"free {design.clock}, by register name without bit indices and the cell suffix. Q toggles are "
        f"the mean per flop and {design.clock} cycle.\n"))
    out.append(rst_table(["Register", "Flops", "mW", "Clock pins mW", "Q toggles/cycle"],
                         register_rows(enabled, 30)))
    out.append("")
    out.append(caption(
        f"The 15 registers of most power among the {len(plain):,} flops without an enable on the free "
        f"{design.clock}:\n"))
    out.append(rst_table(["Register", "Flops", "mW", "Clock pins mW", "Q toggles/cycle"],
                         register_rows(plain, 15)))
    out.append("")
    return {"gated": sum(behind.values()), "free": len(free), "enabled": summary}


def memory_tables(design, out):
    memories = sorted(name for name, kind in design.kinds.items() if kind == "memory")
    rows = []
    energy_rows = []
    groups = collections.OrderedDict()
    sums = collections.Counter()
    for name in memories:
        master = design.components[name]
        enable = design.rate(f"{name}.A_MEN")[1]
        read = design.rate(f"{name}.A_REN")[1]
        write = design.rate(f"{name}.A_WEN")[1]
        excess = enable - read - write
        rows.append([name, master, mw(design.power[name]["total"], 3), f"{enable:.4f}", f"{read:.4f}",
                     f"{write:.4f}", f"{0.0 if abs(excess) < 5e-5 else excess:.4f}"])
        record = groups.setdefault(unit_of(name), collections.Counter())
        record["banks"] += 1
        record["reads"] += read
        record["writes"] += write
        record["enable"] += enable

        # A_CLK energy per cycle by when-state
        table = design.cells[master]["clock_energy"]
        if not table:
            fail(f"{master} has no clock-pin energy by when-state")

        def state(men, wen, ren):
            key = ("" if men else "!") + "A_MEN&" + ("" if wen else "!") + "A_WEN&" + ("" if ren else "!") + "A_REN"
            if key not in table:
                fail(f"{master}: no clock-pin energy for {key}")
            return table[key] * 1e-12

        independent = 0.0
        for men in (0, 1):
            for wen in (0, 1):
                for ren in (0, 1):
                    weight = (enable if men else 1 - enable) * (write if wen else 1 - write) * \
                             (read if ren else 1 - read)
                    independent += weight * state(men, wen, ren)
        independent *= design.cycles
        exclusive = design.cycles * (read * state(1, 0, 1) + write * state(1, 1, 0) +
                                     max(0.0, enable - read - write) * state(1, 0, 0))
        tool = design.split[name]["clock"]
        sums["tool"] += tool
        sums["independent"] += independent
        sums["exclusive"] += exclusive
        sums["total"] += design.power[name]["total"]
        energy_rows.append([name, f"{state(1, 0, 1) * 1e12:.2f}", f"{state(1, 1, 0) * 1e12:.2f}", mw(tool, 3),
                            mw(independent, 3), mw(exclusive, 3), mw(exclusive - tool, 3)])
    out.append("Memory enables\n~~~~~~~~~~~~~~\n")
    out.append(caption(
        f"Power from sign-off's power table and the duty of each request pin, the share of {design.clock} "
        "cycles in which it is 1, from the workload's activity. A_MEN is the OR of the read and write "
        "requests, and the two never coincide, so the last column is zero when the activity agrees.\n"))
    out.append(rst_table(["Memory", "Cell", "mW", "A_MEN", "A_REN", "A_WEN", "MEN-REN-WEN"], rows,
                         ["l", "l", "r", "r", "r", "r", "r"]))
    out.append("")
    rows = [[group, f"{record['banks']}", f"{record['reads']:.4f}", f"{record['writes']:.4f}",
             f"{record['enable']:.4f}"] for group, record in groups.items()]
    out.append(caption(
        "Accesses per cycle, summed over the banks of each buffer:\n"))
    out.append(rst_table(["Buffer", "Banks", "Reads/cycle", "Writes/cycle", "Enabled/cycle"], rows))
    out.append("")
    out.append(caption(
        "Clock-pin power of each memory. The power tool weighs the A_CLK energy of each when-state by "
        "the product of the A_MEN, A_WEN and A_REN duties, as if they were independent. The by-access "
        "column weighs the read and write energies by the read and write duties alone, since every cycle "
        "with A_MEN is exactly one read or one write. Tool is the split session's memory clock-pin "
        "power, products is the same weighting recomputed here from the Liberty, and the by-access "
        "figure is an estimate.\n"))
    energy_rows.append(["total", "", "", mw(sums["tool"], 3), mw(sums["independent"], 3),
                        mw(sums["exclusive"], 3), mw(sums["exclusive"] - sums["tool"], 3)])
    out.append(rst_table(["Memory", "Read pJ", "Write pJ", "Tool mW", "Products mW", "By access mW",
                          "Difference mW"], energy_rows))
    out.append("")
    return sums


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", default=f"{SIGNOFF}/power/instances.tsv")
    parser.add_argument("--activity", default=f"{SIGNOFF}/activity/activity.tcl")
    parser.add_argument("--def", dest="def_file", default="build/eco/flow/6_final.def")
    parser.add_argument("--split", default="build/recovery/power_split.tsv")
    parser.add_argument("--liberty", default=f"{PLATFORM}/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    parser.add_argument("--macro-liberty", nargs="+",
                        default=[f"{SIGNOFF}/power/macro{index}.lib" for index in range(3)])
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--run", default="sign-off run S7 of release 1.1")
    parser.add_argument("--output", default="build/recovery/tables.rst")
    args = parser.parse_args()
    for option, value in sorted(vars(args).items()):
        print(f"recovery_tables: {option} = {value}")

    try:
        design = Design(args)
        out = [f".. Generated by flow/recovery_tables.py (make recovery-tables) from {args.run}.\n"]
        groups = power_by_group(design, out)
        power_by_unit(design, out)
        repair = repair_tables(design, out)
        ties = tie_table(design, out)
        clocks = clock_tables(design, out)
        memories = memory_tables(design, out)
    except InputError as error:
        sys.exit(f"recovery_tables: {error}")

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output + ".partial", "w") as stream:
        stream.write("\n".join(out))
    os.replace(args.output + ".partial", args.output)

    print(f"recovery_tables: {len(design.components):,} instances, {len(design.nets):,} nets, "
          f"{len(design.activity):,} activity lines ({design.activity_code} lines of annotation code), "
          f"{design.cycles:.6g} {design.clock} cycles/s")
    print(f"recovery_tables: total {mw(groups['total'])} mW, clock network {mw(groups['clock_network'])} mW, "
          f"leakage {mw(groups['leakage'])} mW")
    print(f"recovery_tables: {repair['tree']:,} repair buffers, {repair['single']:,} with one load, "
          f"{repair['small']:,} on roots of 8 loads or fewer ({mw(repair['small_power'])} mW)")
    for master, (count, reset_only, area) in ties.items():
        print(f"recovery_tables: {master} {count:,} cells, {reset_only:,} reset ties, {area:,.0f} um2")
    print(f"recovery_tables: {clocks['gated']:,} flops behind clock gates, {clocks['free']:,} on the free "
          f"{design.clock}")
    print(f"recovery_tables: memory clock pins {mw(memories['tool'])} mW by the tool, "
          f"{mw(memories['exclusive'])} mW by access")
    print(f"recovery_tables: wrote {args.output}")


if __name__ == "__main__":
    main()
