#!/usr/bin/env python3
"""Changed registers of the patched netlist and the edit list that brings their cones into the routed database."""

import argparse
import hashlib
import math
import os
import random
import re
import sys
from collections import defaultdict

FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
MACRO = re.compile(r"^RM_IHPSG13_")
SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
# Scan pins are compared in no mode: the synthesized netlist has none.
SCAN_PINS = {"SCD", "SCE"}
SCAN_PORTS = re.compile(r"^scan_out\[\d+\]$")
SIGNATURE_BITS = 4096


class EcoError(Exception):
    pass


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def register_name(name):
    """A flop's name without the synthesis suffix, which follows the reset value."""
    return re.sub(r"\$_\w+_$", "", plain(name))


def tcl_word(text):
    """A name as one Tcl word, braced unless plain, so that escaped brackets stay as the database has them."""
    return text if re.fullmatch(r"[A-Za-z0-9_.]+", text) else "{" + text + "}"


# liberty functions

def liberty_functions(path):
    functions = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                functions.setdefault(cell, {})
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if found and cell and pin:
                functions[cell][pin] = found.group(1)
    return functions


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*&+|^()]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_not()
        while peek() in ("*", "&") or (peek() is not None and (peek() in "!(" or re.match(r"\w", peek()))):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_not()})"
        return left

    def parse_not():
        token = take()
        if token == "!":
            return f"(M ^ {parse_not()})"
        if token == "(":
            inner = parse_or()
            if take() != ")":
                raise EcoError(f"liberty function '{text}': unbalanced parentheses")
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        return f"v[{token!r}]"

    source = parse_or()
    if position != len(tokens):
        raise EcoError(f"liberty function '{text}': unread tokens")
    return eval(f"lambda v, M: {source}")


# netlists from flow/eco_dump.tcl

class Instance:
    __slots__ = ("name", "master", "status", "x", "y", "pins", "kind")

    def __init__(self, name, master, status, x, y):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.pins = {}
        self.kind = None


class Netlist:
    def __init__(self, path, functions):
        self.path = path
        self.instances = {}
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_loads = defaultdict(list)
        current = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "I" and len(fields) == 6:
                    current = Instance(fields[1], fields[2], fields[3], int(fields[4]), int(fields[5]))
                    self.instances[current.name] = current
                elif fields[0] == "C" and len(fields) == 4 and current is not None:
                    pin, direction, net = fields[1:]
                    current.pins[pin] = (direction, net)
                    if direction == "OUTPUT":
                        if net in self.driver:
                            raise EcoError(f"{path}:{number}: net {net} has two drivers")
                        self.driver[net] = (current.name, pin)
                    else:
                        self.loads[net].append((current.name, pin))
                elif fields[0] == "B" and len(fields) == 4:
                    port, direction, net = fields[1:]
                    self.ports[port] = (direction, net)
                    if net and direction == "INPUT":
                        self.driver[net] = ("", port)
                    elif net:
                        self.port_loads[net].append(port)
                else:
                    raise EcoError(f"{path}:{number}: unread line '{line.strip()}'")
        self.functions = {}
        for inst in self.instances.values():
            inst.kind = self.kind_of(inst.master, functions)
        self.registers = {}
        for inst in self.instances.values():
            if inst.kind == "flop":
                key = register_name(inst.name)
                if key in self.registers:
                    raise EcoError(f"{path}: two flops named {key}")
                self.registers[key] = inst

    def kind_of(self, master, functions):
        if FLOP.match(master):
            return "flop"
        if CLOCK_GATE.match(master):
            return "clock_gate"
        if MACRO.match(master):
            return "macro"
        pins = functions.get(master)
        if pins:
            if master not in self.functions:
                self.functions[master] = {pin: compile_function(text) for pin, text in pins.items()}
            return "gate"
        return "physical"

    # endpoint name -> (instance, pin), for every pin that a cone ends on
    def endpoints(self):
        if hasattr(self, "endpoint_pins"):
            return self.endpoint_pins
        found = {}
        for inst in self.instances.values():
            if inst.kind == "flop":
                key = "reg " + register_name(inst.name)
            elif inst.kind in ("clock_gate", "macro"):
                key = plain(inst.name)
            else:
                continue
            for pin, (direction, net) in inst.pins.items():
                if direction == "OUTPUT" or pin in SCAN_PINS and inst.kind == "flop":
                    continue
                if inst.kind == "clock_gate" and pin == "SCE":
                    continue
                found[f"{key}/{pin}"] = (inst.name, pin)
        for port, (direction, net) in self.ports.items():
            if direction == "OUTPUT" and not SCAN_PORTS.match(port):
                found[f"port {port}"] = ("", port)
        self.endpoint_pins = found
        return found

    def endpoint_net(self, endpoint):
        inst, pin = endpoint
        if inst == "":
            return self.ports[pin][1]
        entry = self.instances[inst].pins.get(pin)
        return entry[1] if entry else None

    # the variable that stands for a net's driver at the cone's edge, or None inside a cone
    def source_name(self, net):
        if net not in self.driver:
            return "undriven"
        inst, pin = self.driver[net]
        if inst == "":
            return f"port {pin}"
        cell = self.instances[inst]
        if cell.kind == "flop":
            return f"reg {register_name(inst)}/{pin}"
        if cell.kind in ("clock_gate", "macro"):
            return f"{plain(inst)}/{pin}"
        if cell.kind == "gate":
            return None
        raise EcoError(f"{self.path}: net {net} is driven by {inst} ({cell.master}), which has no function")


class Simulation:
    """Bit-parallel values of every net under given values of the cones' edges."""

    def __init__(self, netlist, sources, width=SIGNATURE_BITS):
        self.netlist = netlist
        self.sources = sources
        self.values = {}
        self.mask = (1 << width) - 1

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        netlist = self.netlist
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            source = netlist.source_name(top)
            if source is not None:
                self.values[top] = 0 if source == "undriven" else self.sources.value(source)
                stack.pop()
                continue
            inst_name, pin = netlist.driver[top]
            inst = netlist.instances[inst_name]
            inputs = {}
            missing = []
            for input_pin, (direction, input_net) in inst.pins.items():
                if direction == "OUTPUT":
                    continue
                if input_net in self.values:
                    inputs[input_pin] = self.values[input_net]
                else:
                    missing.append(input_net)
            if missing:
                if len(stack) > 100000:
                    raise EcoError(f"{netlist.path}: a loop of logic through {top}")
                stack.extend(missing)
                continue
            function = netlist.functions[inst.master][pin]
            try:
                self.values[top] = function(inputs, self.mask) & self.mask
            except KeyError as error:
                raise EcoError(f"{netlist.path}: {inst_name} ({inst.master}) has no net on pin {error}")
            stack.pop()
        return self.values[net]


class Sources:
    """Random values of the edge variables, the same in every netlist."""

    def __init__(self, seed, bias):
        self.seed = seed
        self.bias = bias
        self.values = {}

    def value(self, name):
        if name not in self.values:
            generator = random.Random(f"{self.seed}:{name}")
            words = [generator.getrandbits(SIGNATURE_BITS) for _ in range(3)]
            if self.bias == "low":
                self.values[name] = words[0] & words[1] & words[2]
            elif self.bias == "high":
                self.values[name] = words[0] | words[1] | words[2]
            else:
                self.values[name] = words[0]
        return self.values[name]


class TruthTable:
    """Every combination of a few edge variables, one bit each."""

    def __init__(self, names):
        self.width = 1 << len(names)
        self.values = {}
        for index, name in enumerate(sorted(names)):
            run = 1 << index
            pattern = ((1 << run) - 1) << run
            span = 2 * run
            while span < self.width:
                pattern |= pattern << span
                span *= 2
            self.values[name] = pattern

    def value(self, name):
        return self.values[name]


class Cones:
    """Structure and edge variables of each net's cone, kept between calls."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.shapes = {}
        self.supports = {}

    def walk(self, net, table, leaf, combine):
        stack = [net]
        netlist = self.netlist
        while stack:
            top = stack[-1]
            if top in table:
                stack.pop()
                continue
            source = netlist.source_name(top)
            if source is not None:
                table[top] = leaf(source)
                stack.pop()
                continue
            inst_name, pin = netlist.driver[top]
            inst = netlist.instances[inst_name]
            inputs = [(input_pin, input_net) for input_pin, (direction, input_net) in sorted(inst.pins.items())
                      if direction != "OUTPUT"]
            missing = [input_net for _, input_net in inputs if input_net not in table]
            if missing:
                stack.extend(missing)
                continue
            table[top] = combine(inst, pin, inputs)
            stack.pop()
        return table[net]

    # Buffers and inverter pairs are left out, so that repeaters do not count as a change of structure.
    def shape(self, net):
        def combine(inst, pin, inputs):
            text = self.functions[inst.master][pin]
            if text == "A":
                return self.shapes[inputs[0][1]]
            if text in ("!(A)", "!A"):
                inner = self.shapes[inputs[0][1]]
                return inner[1:] if inner.startswith("!") else "!" + inner
            key = text + "|" + "|".join(f"{input_pin}={self.shapes[input_net]}" for input_pin, input_net in inputs)
            return hashlib.sha1(key.encode()).hexdigest()
        return self.walk(net, self.shapes, lambda source: source, combine)

    def support(self, net):
        def combine(inst, pin, inputs):
            found = set()
            for _, input_net in inputs:
                found |= self.supports[input_net]
            return frozenset(found)
        return self.walk(net, self.supports, lambda source: frozenset() if source == "undriven" else frozenset([source]),
                         combine)


def signatures(netlists, rounds):
    """Endpoint signatures of each netlist, over several rounds of random edge values."""
    result = [defaultdict(list) for _ in netlists]
    for seed, bias in rounds:
        sources = Sources(seed, bias)
        for index, netlist in enumerate(netlists):
            simulation = Simulation(netlist, sources)
            for endpoint, location in netlist.endpoints().items():
                net = netlist.endpoint_net(location)
                result[index][endpoint].append(None if net is None else simulation.value(net))
    return result


ROUNDS = [(1, "even"), (2, "even"), (3, "low"), (4, "high"), (5, "low"), (6, "high")]
# database units (nm): how far from the mean place of its connections a new cell may take a removed cell's site
FREED_SITE_REACH = 60000
# Up to this many edge variables a cone is compared on every combination of them.
TRUTH_TABLE_LIMIT = 22


def decide(reference, patched, functions, reference_signatures, patched_signatures, scope, say):
    """Changed, new and gone endpoints of the patched netlist against the reference.

    An endpoint is compared if its register or clock gate lies in one of the scope's instances, or if its
    cone reads a new register or one with a changed endpoint. A different signature is a change; otherwise
    an equal structure, or equal truth tables up to TRUTH_TABLE_LIMIT variables, is no change. The rest is
    taken as changed, since copying a cone that did not change costs cells but no function.
    """
    reference_cones = Cones(reference, functions)
    patched_cones = Cones(patched, functions)
    reference_points = reference.endpoints()
    patched_points = patched.endpoints()
    added = sorted(set(patched_points) - set(reference_points))
    removed = sorted(set(reference_points) - set(patched_points))
    common = sorted(set(reference_points) & set(patched_points))

    def register_of(endpoint):
        return endpoint.rsplit("/", 1)[0][4:] if endpoint.startswith("reg ") else None

    def in_scope(endpoint):
        name = endpoint[4:] if endpoint.startswith("reg ") else endpoint
        return any(name.startswith(instance + ".") for instance in scope)

    changed = {}
    moved = {f"reg {register_of(endpoint)}/Q" for endpoint in added if register_of(endpoint)}
    tally = defaultdict(int)
    while True:
        grown = False
        tally.clear()
        for endpoint in common:
            if endpoint in changed:
                continue
            reference_net = reference.endpoint_net(reference_points[endpoint])
            patched_net = patched.endpoint_net(patched_points[endpoint])
            if reference_signatures[endpoint] != patched_signatures[endpoint]:
                verdict = "by simulation"
            elif reference_net is None or patched_net is None:
                if reference_net == patched_net:
                    continue
                verdict = "by connection"
            else:
                variables = reference_cones.support(reference_net) | patched_cones.support(patched_net)
                if not in_scope(endpoint) and not variables & moved:
                    tally["out of scope"] += 1
                    continue
                if reference_cones.shape(reference_net) == patched_cones.shape(patched_net):
                    tally["same structure"] += 1
                    continue
                if len(variables) > TRUTH_TABLE_LIMIT:
                    verdict = f"undecided, {len(variables)} variables"
                else:
                    table = TruthTable(variables)
                    if Simulation(reference, table, table.width).value(reference_net) == \
                            Simulation(patched, table, table.width).value(patched_net):
                        tally["same truth table"] += 1
                        continue
                    verdict = "by truth table"
            changed[endpoint] = verdict
            register = register_of(endpoint)
            if register and f"reg {register}/Q" not in moved:
                moved.add(f"reg {register}/Q")
                grown = True
        if not grown:
            break
    for verdict in changed.values():
        tally[f"changed {verdict.split(',')[0]}"] += 1
    say("comparison: " + ", ".join(f"{count} {label}" for label, count in sorted(tally.items())))
    return changed, added, removed


class Edits:
    """Edit list of the routed database, in the commands of flow/eco_functional.tcl."""

    def __init__(self, start, patched, names_taken):
        self.start = start
        self.patched = patched
        self.names_taken = names_taken
        self.lines = []
        self.mapped = {}
        self.new_cells = {}
        self.new_nets = set()
        self.new_flops = {}
        self.position = {}
        self.patched_cones = None
        self.shapes = {}
        self.values = {}
        self.reused = set()
        self.shared_by = defaultdict(int)
        self.anchor = (0, 0)

    def index_nets(self, functions):
        """Nets of the database by the structure of their cones and by their values, for logic that the
        patched netlist shares."""
        self.start_cones = Cones(self.start, functions)
        self.patched_cones = Cones(self.patched, functions)
        sources = Sources(*ROUNDS[0])
        self.start_values = Simulation(self.start, sources)
        self.patched_values = Simulation(self.patched, sources)
        for net, (inst_name, pin) in self.start.driver.items():
            if inst_name and self.start.instances[inst_name].kind == "gate":
                self.shapes.setdefault(self.start_cones.shape(net), []).append(net)
                self.values.setdefault(self.start_values.value(net), []).append(net)

    def same_function(self, patched_net, start_net):
        variables = self.patched_cones.support(patched_net) | self.start_cones.support(start_net)
        if len(variables) > TRUTH_TABLE_LIMIT:
            return False
        table = TruthTable(variables)
        return Simulation(self.patched, table, table.width).value(patched_net) == \
            Simulation(self.start, table, table.width).value(start_net)

    def fresh(self, stem):
        name = stem
        count = 1
        while name in self.names_taken:
            count += 1
            name = f"{stem}_{count}"
        self.names_taken.add(name)
        return name

    def net_for(self, net):
        """The database net that carries the patched netlist's net, with its cone copied where needed."""
        if net in self.mapped:
            return self.mapped[net]
        patched = self.patched
        source = patched.source_name(net)
        if source == "undriven":
            raise EcoError(f"patched netlist: net {net} has no driver")
        if source is not None:
            self.mapped[net] = self.edge_net(net, source)
            return self.mapped[net]
        # A net of the database with the same structure over the same edges carries the same function, and so
        # does one with the same truth table; a value match alone is never taken.
        if self.patched_cones is not None:
            chosen = None
            candidates = self.shapes.get(self.patched_cones.shape(net))
            if candidates:
                chosen = min(candidates, key=self.distance_to_anchor)
                self.shared_by["structure"] += 1
            else:
                candidates = sorted(self.values.get(self.patched_values.value(net), []), key=self.distance_to_anchor)
                for candidate in candidates[:8]:
                    if self.same_function(net, candidate):
                        chosen = candidate
                        self.shared_by["truth table"] += 1
                        break
            if chosen is not None:
                self.mapped[net] = chosen
                self.reused.add(chosen)
                return chosen
        inst_name, pin = patched.driver[net]
        inst = patched.instances[inst_name]
        cell = self.fresh("eco_" + inst_name.strip("_\\").replace("\\", ""))
        output = self.fresh("eco_" + net.strip("_\\").replace("\\", ""))
        self.mapped[net] = output
        self.lines.append(f"eco_cell {tcl_word(cell)} {inst.master}")
        self.lines.append(f"eco_net {tcl_word(output)}")
        self.new_cells[cell] = inst.master
        self.new_nets.add(output)
        self.lines.append(f"eco_connect {tcl_word(cell)} {pin} {tcl_word(output)}")
        for input_pin, (direction, input_net) in sorted(inst.pins.items()):
            if direction == "OUTPUT":
                continue
            self.lines.append(f"eco_connect {tcl_word(cell)} {input_pin} {tcl_word(self.net_for(input_net))}")
        return output

    def distance_to_anchor(self, net):
        inst = self.start.instances[self.start.driver[net][0]]
        return abs(inst.x - self.anchor[0]) + abs(inst.y - self.anchor[1]), net

    def edge_net(self, net, source):
        start = self.start
        if source.startswith("port "):
            port = source[5:]
            if port not in start.ports or not start.ports[port][1]:
                raise EcoError(f"database: port {port} has no net")
            return start.ports[port][1]
        owner, pin = source.rsplit("/", 1)
        if owner.startswith("reg "):
            register = owner[4:]
            if register in self.new_flops:
                return self.new_flops[register]["q_net"]
            if register not in start.registers:
                raise EcoError(f"database: no register {register}")
            inst = start.registers[register]
        else:
            inst = next((cell for cell in start.instances.values() if plain(cell.name) == owner), None)
            if inst is None:
                raise EcoError(f"database: no instance {owner}")
        if pin not in inst.pins:
            output = self.fresh(f"eco_{plain(inst.name)}_{pin}".replace("[", "_").replace("]", "_"))
            self.lines.append(f"eco_net {tcl_word(output)}")
            self.lines.append(f"eco_connect {tcl_word(inst.name)} {pin} {tcl_word(output)}")
            self.new_nets.add(output)
            inst.pins[pin] = ("OUTPUT", output)
            start.driver[output] = (inst.name, pin)
        return inst.pins[pin][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--reference", required=True, help="connection list of the 1.0 synthesized netlist")
    parser.add_argument("--patched", required=True, help="connection list of the patched RTL's netlist")
    parser.add_argument("--start", required=True, help="connection list of the routed 1.0 database")
    parser.add_argument("--edits", required=True, help="Tcl edit list to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--scope", nargs="+", required=True, help="instances of the modules that the patch changes")
    args = parser.parse_args()

    report = []

    def say(text):
        report.append(text)
        print(text)

    try:
        functions = liberty_functions(args.liberty)
        reference = Netlist(args.reference, functions)
        patched = Netlist(args.patched, functions)
        start = Netlist(args.start, functions)
        reference_signatures, patched_signatures, start_signatures = signatures([reference, patched, start], ROUNDS)

        # registers by netlist
        for label, netlist in (("1.0 netlist", reference), ("patched netlist", patched), ("1.0 database", start)):
            say(f"{label}: {len(netlist.registers)} registers, {len(netlist.instances)} cells ({netlist.path})")

        # The synthesized netlists give the changed endpoints, and the database must match the 1.0 netlist.
        changed, added, removed = decide(reference, patched, functions, reference_signatures, patched_signatures,
                                         args.scope, say)
        unlike = [endpoint for endpoint in reference_signatures
                  if start_signatures.get(endpoint) != reference_signatures[endpoint]]
        unlike += [endpoint for endpoint in start_signatures if endpoint not in reference_signatures]
        if unlike:
            raise EcoError(f"the database differs from the 1.0 netlist at {len(unlike)} endpoints, such as {unlike[:5]}")
        say(f"database: all {len(start_signatures)} endpoints read as in the 1.0 netlist")
        say(f"netlists: {len(changed)} changed endpoints, {len(added)} new, {len(removed)} gone")
        for endpoint, verdict in sorted(changed.items()):
            say(f"  changed {endpoint} ({verdict})")
        for endpoint in added:
            say(f"  new {endpoint}")
        for endpoint in removed:
            say(f"  gone {endpoint}")
        if removed:
            raise EcoError(f"endpoints gone from the patched netlist: {removed[:10]}")
        changed = sorted(changed)

        # registers whose synthesis suffix follows the new reset
        for register in sorted({endpoint[4:].rsplit("/", 1)[0] for endpoint in changed if endpoint.startswith("reg ")}):
            before = reference.registers[register].name
            after = patched.registers[register].name
            if plain(before) != plain(after):
                say(f"  renamed {plain(before)} -> {plain(after)}")

        names_taken = set(start.instances) | set(start.driver) | set(start.loads)
        edits = Edits(start, patched, names_taken)
        edits.index_nets(functions)

        # new registers
        new_registers = sorted({endpoint[4:].rsplit("/", 1)[0] for endpoint in added if endpoint.startswith("reg ")})
        for endpoint in added:
            if not endpoint.startswith("reg "):
                raise EcoError(f"new endpoint {endpoint} is not a register's")
        clock_of = {}
        for register in new_registers:
            inst = patched.registers[register]
            if inst.master not in SCAN_TWIN:
                raise EcoError(f"new register {register} is a {inst.master}, which has no scan twin")
            clock = patched_signatures[f"reg {register}/CLK"]
            clock_of[register] = clock
            q_net = patched.instances[inst.name].pins["Q"][1]
            name = inst.name
            if name in names_taken:
                raise EcoError(f"new register {name} already names a cell of the database")
            names_taken.add(name)
            net_name = q_net if q_net not in names_taken else edits.fresh("eco_" + q_net)
            names_taken.add(net_name)
            edits.new_flops[register] = {"name": name, "master": SCAN_TWIN[inst.master], "q_net": net_name}
            edits.lines.append(f"eco_cell {tcl_word(name)} {SCAN_TWIN[inst.master]}")
            edits.lines.append(f"eco_net {tcl_word(net_name)}")
            edits.lines.append(f"eco_connect {tcl_word(name)} Q {tcl_word(net_name)}")
            edits.new_cells[name] = SCAN_TWIN[inst.master]
            edits.new_nets.add(net_name)

        # cones of the changed and new endpoints
        disconnected = []
        for endpoint in changed + added:
            owner, pin = endpoint.rsplit("/", 1)
            if pin == "CLK":
                if endpoint in changed:
                    raise EcoError(f"{endpoint}: the clock changes, which this ECO does not do")
                continue
            patched_net = patched.endpoint_net(patched.endpoints()[endpoint])
            if patched_net is None:
                raise EcoError(f"{endpoint}: unconnected in the patched netlist")
            if endpoint in changed:
                inst = start.instances[start.endpoints()[endpoint][0]]
                edits.anchor = (inst.x, inst.y)
            else:
                places = [(start.registers[name[4:-2]].x, start.registers[name[4:-2]].y)
                          for name in edits.patched_cones.support(patched_net)
                          if name.startswith("reg ") and name[4:-2] in start.registers]
                if places:
                    edits.anchor = (sum(x for x, _ in places) // len(places), sum(y for _, y in places) // len(places))
            target = edits.net_for(patched_net)
            if endpoint in changed:
                inst_name, _ = start.endpoints()[endpoint]
                if inst_name == "":
                    raise EcoError(f"{endpoint}: an output port changes, which this ECO does not do")
                old_net = start.instances[inst_name].pins.get(pin, (None, None))[1]
                edits.lines.append(f"eco_disconnect {tcl_word(inst_name)} {pin}")
                edits.lines.append(f"eco_connect {tcl_word(inst_name)} {pin} {tcl_word(target)}")
                disconnected.append((inst_name, pin, old_net))
            else:
                register = owner[4:]
                edits.lines.append(f"eco_connect {tcl_word(edits.new_flops[register]['name'])} {pin} {tcl_word(target)}")

        # dead gates of the old cones
        loads = {net: set(items) for net, items in start.loads.items()}
        for inst_name, pin, old_net in disconnected:
            if old_net is not None:
                loads[old_net].discard((inst_name, pin))
        dead = []
        queue = [old_net for _, _, old_net in disconnected if old_net is not None]
        dead_set = set()
        while queue:
            net = queue.pop()
            if loads.get(net) or start.port_loads.get(net) or net in edits.reused:
                continue
            driver = start.driver.get(net)
            if driver is None or driver[0] == "":
                continue
            inst = start.instances[driver[0]]
            if inst.kind != "gate" or inst.name in dead_set:
                continue
            if any(loads.get(other) or start.port_loads.get(other) or other in edits.reused
                   for direction, other in inst.pins.values() if direction == "OUTPUT"):
                continue
            dead_set.add(inst.name)
            dead.append(inst.name)
            for input_pin, (direction, input_net) in inst.pins.items():
                if direction != "OUTPUT":
                    loads[input_net].discard((inst.name, input_pin))
                    queue.append(input_net)
        for name in dead:
            edits.lines.append(f"eco_remove {tcl_word(name)}")

        # places of the new cells, from the placed cells that they connect to
        place_new_cells(edits, start, dead_set)

        # new flops: clock and scan chain of the nearest flop on the same clock, ungated
        start_clock = {key[4:-4]: value for key, value in start_signatures.items() if key.startswith("reg ") and key.endswith("/CLK")}
        scan_driver = {}
        for register in new_registers:
            flop = edits.new_flops[register]
            x, y = edits.position[flop["name"]]
            candidates = [inst for key, inst in start.registers.items()
                          if start_clock.get(key) == clock_of[register] and inst.status in ("PLACED", "LOCKED", "FIRM")]
            if not candidates:
                raise EcoError(f"new register {register}: no placed flop on its clock")
            near = min(candidates, key=lambda inst: (inst.x - x) ** 2 + (inst.y - y) ** 2)
            edits.position[flop["name"]] = (near.x, near.y)
            clock_net = near.pins["CLK"][1]
            enable_net = near.pins["SCE"][1]
            previous = scan_driver.get(near.name, near.pins["SCD"][1])
            edits.lines.append(f"eco_connect {tcl_word(flop['name'])} CLK {tcl_word(clock_net)}")
            edits.lines.append(f"eco_connect {tcl_word(flop['name'])} SCE {tcl_word(enable_net)}")
            edits.lines.append(f"eco_connect {tcl_word(flop['name'])} SCD {tcl_word(previous)}")
            edits.lines.append(f"eco_disconnect {tcl_word(near.name)} SCD")
            edits.lines.append(f"eco_connect {tcl_word(near.name)} SCD {tcl_word(flop['q_net'])}")
            scan_driver[near.name] = flop["q_net"]
            say(f"  scan {plain(flop['name'])} before {plain(near.name)}, clock net {clock_net}, "
                f"{math.hypot(near.x - x, near.y - y) / 1000:.1f} um from its connections")

        for name, master in sorted(edits.new_cells.items()):
            x, y = edits.position[name]
            edits.lines.append(f"eco_place {tcl_word(name)} {x} {y}")

        say(f"edits: {len(edits.new_cells)} cells added ({len(new_registers)} flops), {len(dead)} removed, "
            f"{len(disconnected)} pins rewired, {len(edits.new_nets)} new nets, {len(edits.reused)} nets of the "
            f"database shared (" + ", ".join(f"{count} by {way}" for way, count in sorted(edits.shared_by.items())) + ")")
    except (EcoError, OSError, KeyError) as error:
        say(f"eco cones: FAIL {error}")
        with open(args.report, "w") as handle:
            handle.write("\n".join(report) + "\n")
        return 1

    with open(args.edits + ".partial", "w") as handle:
        handle.write("# Generated by flow/eco_cones.py\n")
        handle.write("\n".join(edits.lines) + "\n")
    os.replace(args.edits + ".partial", args.edits)
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    return 0


def place_new_cells(edits, start, dead):
    """Each new cell at the mean place of the placed cells around it, settled over a few rounds."""
    neighbours = defaultdict(set)
    for line in edits.lines:
        words = line.split()
        if words[0] == "eco_connect":
            cell = words[1].strip("{}")
            net = words[3].strip("{}")
            neighbours[net].add(cell)
    fixed = {}
    for net, cells in neighbours.items():
        for inst_name, _ in start.loads.get(net, []):
            if inst_name not in dead:
                fixed.setdefault(net, []).append(start.instances[inst_name])
        driver = start.driver.get(net)
        if driver and driver[0] and driver[0] not in dead:
            fixed.setdefault(net, []).append(start.instances[driver[0]])
    nets_of = defaultdict(set)
    for net, cells in neighbours.items():
        for cell in cells:
            nets_of[cell].add(net)
    core = [(inst.x, inst.y) for inst in start.instances.values() if inst.kind == "flop"]
    centre = (sum(x for x, _ in core) // len(core), sum(y for _, y in core) // len(core))
    for cell in edits.new_cells:
        edits.position[cell] = None
    for _ in range(20):
        for cell in edits.new_cells:
            points = []
            for net in nets_of[cell]:
                points.extend((inst.x, inst.y) for inst in fixed.get(net, [])
                              if inst.name not in edits.new_cells and inst.status != "NONE")
                points.extend(edits.position[other] for other in neighbours[net]
                              if other != cell and other in edits.new_cells and edits.position[other])
            if points:
                edits.position[cell] = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
    for cell in edits.new_cells:
        if edits.position[cell] is None:
            edits.position[cell] = centre

    # The sites of removed cells are the free ones near the cones, so each new cell takes the nearest of them
    # that is within reach; the legalizer moves it less than from a crowded mean place.
    freed = [(start.instances[name].x, start.instances[name].y) for name in sorted(dead)]
    pairs = sorted((abs(x - edits.position[cell][0]) + abs(y - edits.position[cell][1]), cell, index)
                   for cell in edits.new_cells for index, (x, y) in enumerate(freed))
    taken = set()
    settled = set()
    for distance, cell, index in pairs:
        if distance > FREED_SITE_REACH or cell in settled or index in taken:
            continue
        edits.position[cell] = freed[index]
        settled.add(cell)
        taken.add(index)


if __name__ == "__main__":
    sys.exit(main())
