#!/usr/bin/env python3
"""Floorplan and scan targets of the specification, on the floorplan and placed DEFs and the flow's settings."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lefdef import Design, InputError, Library, design_top, kit_lefs, plain  # noqa: E402
from verdict import run  # noqa: E402

# Starting utilization is cells and memories over the core, on the floorplan after the scan swap. On the two-lane
# core a point is about 0.037 mm2 of cells, 2% of the frozen netlist. A larger change means the outline has to be derived again.
UTILIZATION_TOLERANCE = 1.0
# "Near 50%" is read as at most a tenth above it, since the band has to leave sites to the chain repeaters and the trunk.
REGISTER_BAND_LIMIT = 55.0

# Memories are told apart by the bank array that holds them, because at one lane the sample and LLR banks share a master.
GROUPS = {"sample": "u_sample_buf", "soft": "u_soft_buf", "llr": "u_llr_fifo"}


class Plan:
    """The specification's floorplan of one macro: outline, bands from south to north with heights in um, the master
    of each memory group, the memory rows as (label, group, bank, band, side, orientation, pin edge), and the
    channels as (row, west memory, east memory, where). A side is west or east at the core edge, west+N or east+N
    with an N um channel to it, or east_inner just west of the row's east memory."""

    def __init__(self, die, utilization, bands, masters, memories, channels):
        self.die_width, self.die_height = die
        self.utilization = utilization
        self.bands = bands
        self.masters = masters
        self.memories = memories
        self.channels = channels

    def band_edges(self):
        edges = {}
        bottom = 0.0
        for name, height in self.bands:
            edges[name] = (bottom, bottom + height)
            bottom += height
        return edges


PLANS = {
    "menkar_teq": Plan(
        (1580.0, 2370.0), 62.0,
        [("south", 130), ("sample_a", 120), ("sample_hub", 470), ("sample_b", 120), ("register", 200),
         ("soft", 120), ("pass2", 900), ("llr_a", 125), ("llr_b", 125), ("north", 60)],
        {"sample": "RM_IHPSG13_1P_256x48_c2_bm_bist", "soft": "RM_IHPSG13_1P_256x32_c2_bm_bist",
         "llr": "RM_IHPSG13_1P_256x64_c2_bm_bist"},
        [
            ("S0", "sample", 0, "sample_a", "west", "FS", "up"),
            ("S1", "sample", 1, "sample_a", "east", "FS", "up"),
            ("S2", "sample", 2, "sample_b", "west", "N", "down"),
            ("S3", "sample", 3, "sample_b", "east", "N", "down"),
            ("T0", "soft", 0, "soft", "west", "FS", "up"),
            ("T1", "soft", 1, "soft", "east_inner", "FS", "up"),
            ("T2", "soft", 2, "soft", "east", "FS", "up"),
            ("L0", "llr", 0, "llr_a", "west", "N", "down"),
            ("L1", "llr", 1, "llr_b", "east", "N", "down"),
        ],
        [("sample row A", "S0", "S1", "middle"), ("sample row B", "S2", "S3", "middle"), ("soft row", "T0", "T1", "west")],
    ),
    # At one lane both LLR banks share one row, and the soft row's opening spans the centre line.
    "menkar_teq_one_lane": Plan(
        (1207.2, 1810.62), 62.0,
        [("south", 85), ("sample_a", 120), ("sample_hub", 395), ("sample_b", 120), ("register", 200),
         ("soft", 120), ("pass2", 580), ("llr", 130), ("north", 60.62)],
        {"sample": "RM_IHPSG13_1P_256x32_c2_bm_bist", "soft": "RM_IHPSG13_1P_256x16_c2_bm_bist",
         "llr": "RM_IHPSG13_1P_256x32_c2_bm_bist"},
        [
            ("S0", "sample", 0, "sample_a", "west", "FS", "up"),
            ("S1", "sample", 1, "sample_a", "east", "FS", "up"),
            ("S2", "sample", 2, "sample_b", "west+29.76", "N", "down"),
            ("S3", "sample", 3, "sample_b", "east", "N", "down"),
            ("T0", "soft", 0, "soft", "west", "FS", "up"),
            ("T1", "soft", 1, "soft", "east_inner", "FS", "up"),
            ("T2", "soft", 2, "soft", "east", "FS", "up"),
            ("L0", "llr", 0, "llr", "west", "N", "down"),
            ("L1", "llr", 1, "llr", "east", "N", "down"),
        ],
        [("sample row A", "S0", "S1", "middle"), ("sample row B", "S2", "S3", "middle"), ("soft row", "T0", "T1", "middle")],
    ),
}


def plan_for(top):
    if top not in PLANS:
        raise InputError(f"no floorplan plan for {top}; plans exist for {', '.join(sorted(PLANS))}")
    return PLANS[top]


DEF_TO_ODB = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}
HALO = 10.0
ROW_HEIGHT = 3.78
SITE = 0.48

# pins: (group, patterns, edge, layer)
PIN_PLAN = [
    ("sample input", ["in_valid", "in_data[*]"], "south", "Metal4"),
    ("clocks and resets", ["clk", "reg_clk", "rst_n", "reg_rst_n"], "south", "Metal4"),
    ("test inputs", ["scan_en", "test_mode", "scan_in[*]"], "south", "Metal4"),
    ("LLR stream", ["llr_valid", "llr_data[*]", "llr_ready"], "north", "Metal4"),
    ("scan outputs", ["scan_out[*]"], "north", "Metal4"),
    ("requests in", ["cmd_in_*"], "west", "Metal3"),
    ("responses out", ["rsp_out_*"], "west", "Metal3"),
    ("requests out", ["cmd_out_*"], "east", "Metal3"),
    ("responses in", ["rsp_in_*"], "east", "Metal3"),
]
# The clock trunk starts at the clk pin, so the pin has to sit at the middle of the south edge within about two pin pitches.
CLOCK_PIN_OFFSET = 12.0

PORT_REGISTER_LIMIT = 50.0
CAPTURE_LIMIT = 100.0
PORT_REGISTER_GROUPS = [
    ("sample input", ["in_valid", "in_data[*]"]),
    ("LLR stream", ["llr_valid", "llr_data[*]"]),
    ("chain west", ["cmd_in_*", "rsp_out_*"]),
    ("chain east", ["cmd_out_*", "rsp_in_*"]),
]

# A ready input cannot be registered alone, so llr_ready may reach only the output stage's registers, all in the north band.
READY_PORT = "llr_ready"
READY_MODULE = "u_output."
READY_BAND = "north"

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
GRID_REQUIRED = {"Metal5", "TopMetal1"}

CLK_CHAINS = range(7)
REG_CLK_CHAIN = 7
# Shift time follows the longest chain, so the clk chains are held within 1% of their mean length.
BALANCE_PCT = 1.0
SYNC_FIRST_STAGE = re.compile(r"(^|\.)stage1_q")


def matches(name, patterns):
    return any(re_glob(pattern).fullmatch(name) for pattern in patterns)


def re_glob(pattern):
    return re.compile(re.escape(pattern).replace(r"\*", ".*"))


class Netlist:
    """Connectivity of the DEF: pins of each net, net of each pin, driver of each net."""

    def __init__(self, design):
        self.design = design
        self.net_of = {}
        for net, pins in design.nets.items():
            for instance, pin in pins:
                self.net_of[(instance, pin)] = net

    def loads(self, net):
        found = []
        for instance, pin in self.design.nets.get(net, []):
            if instance == "PIN":
                if self.design.ports[pin].direction == "OUTPUT":
                    found.append((instance, pin))
            elif self.design.master_of(instance).pins[pin].direction == "INPUT":
                found.append((instance, pin))
        return found

    def driver(self, net):
        for instance, pin in self.design.nets.get(net, []):
            if instance == "PIN":
                if self.design.ports[pin].direction == "INPUT":
                    return instance, pin
            elif self.design.master_of(instance).pins[pin].direction == "OUTPUT":
                return instance, pin
        return None

    def output_net(self, instance):
        master = self.design.master_of(instance)
        outputs = master.signal_pins("OUTPUT")
        return self.net_of.get((instance, outputs[0])) if outputs else None

    def input_net(self, instance):
        master = self.design.master_of(instance)
        inputs = master.signal_pins("INPUT")
        return self.net_of.get((instance, inputs[0])) if inputs else None

    def registers_after(self, net, pin_names=("D",), depth=0):
        """Registers whose pin (D by default) a net reaches through repeaters only."""
        found = []
        if net is None or depth > 6:
            return found
        for instance, pin in self.loads(net):
            if instance == "PIN":
                continue
            master = self.design.master_of(instance)
            if master.is_register and pin in pin_names:
                found.append(instance)
            elif master.is_repeater:
                found += self.registers_after(self.output_net(instance), pin_names, depth + 1)
        return found

    def register_before(self, net, depth=0):
        if net is None or depth > 6:
            return None
        driver = self.driver(net)
        if driver is None or driver[0] == "PIN":
            return None
        master = self.design.master_of(driver[0])
        if master.is_register:
            return driver[0]
        if master.is_repeater:
            return self.register_before(self.input_net(driver[0]), depth + 1)
        return None

    def clock_source(self, instance):
        """The port behind a register's clock pin, through buffers and clock gates."""
        net = self.net_of.get((instance, "CLK"))
        for _ in range(30):
            if net is None:
                return "unconnected"
            driver = self.driver(net)
            if driver is None:
                return "undriven"
            if driver[0] == "PIN":
                return driver[1]
            master = self.design.master_of(driver[0])
            if master.is_clock_gate:
                net = self.net_of.get((driver[0], "CLK"))
            elif master.is_repeater and "inv" not in master.name:
                net = self.input_net(driver[0])
            else:
                return f"{master.name} {plain(driver[0])}"
        return "too deep"


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def check_outline(design, plan, verdict):
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    ok = abs(width - plan.die_width) < 0.01 and abs(height - plan.die_height) < 0.01 and x0 == 0 and y0 == 0
    verdict.item("outline", ok, f"{width:.2f} x {height:.2f} um at ({x0:g}, {y0:g}), "
                 f"specification {plan.die_width:g} x {plan.die_height:g} um")


def core_box(design):
    if not design.rows:
        raise InputError("the DEF has no rows")
    return (min(row.x for row in design.rows), min(row.y for row in design.rows),
            max(row.x + row.width for row in design.rows), max(row.y + row.height for row in design.rows))


def is_cell(master):
    return not master.is_block and master.kind not in ("CORE SPACER", "CORE WELLTAP")


def check_placed(design, verdict):
    unplaced = sum(1 for component in design.components.values() if component.status == "UNPLACED")
    verdict.item("placed", not unplaced, f"{unplaced} of {len(design.components)} instances not placed")


def check_utilization(floorplan, plan, verdict):
    """Cells and memories over the core, on the floorplan after the scan swap, where the cells are not placed yet."""
    core = core_box(floorplan)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    memory_area = 0.0
    for name, component in floorplan.components.items():
        master = floorplan.library.master(component.master)
        if master.is_block:
            memory_area += master.width * master.height
        elif is_cell(master):
            cell_area += master.width * master.height
    scan_flops = sum(1 for component in floorplan.components.values() if floorplan.library.master(component.master).is_scan_flop)
    if not scan_flops:
        verdict.fail("starting utilization", f"{floorplan.path} holds no scan flop, so it is not from after the scan swap")
        return
    share = 100 * (cell_area + memory_area) / core_area
    low, high = plan.utilization - UTILIZATION_TOLERANCE, plan.utilization + UTILIZATION_TOLERANCE
    verdict.item("starting utilization", low <= share <= high,
                 f"{share:.1f}% ({cell_area / 1e6:.3f} mm2 of cells and {memory_area / 1e6:.3f} mm2 of memories over "
                 f"{core_area / 1e6:.3f} mm2 of core, {os.path.basename(floorplan.path)}), target {plan.utilization:g}% +/- {UTILIZATION_TOLERANCE:g} points")


def overlap(a0, a1, b0, b1):
    return max(0.0, min(a1, b1) - max(a0, b0))


def check_bands(design, plan, verdict, routed=False):
    edges = plan.band_edges()
    if abs(sum(height for _, height in plan.bands) - (design.die[3] - design.die[1])) > 0.01:
        verdict.fail("bands", f"the bands add up to {sum(h for _, h in plan.bands)} um, not the die height")
    site_area = {name: 0.0 for name in edges}
    cell_area = {name: 0.0 for name in edges}
    for row in design.rows:
        for name, (bottom, top) in edges.items():
            site_area[name] += row.width * overlap(row.y, row.y + row.height, bottom, top)
    for name, component in design.components.items():
        master = design.library.master(component.master)
        if not is_cell(master) or component.status == "UNPLACED":
            continue
        x0, y0, x1, y1 = design.box(name)
        for band, (bottom, top) in edges.items():
            share = overlap(y0, y1, bottom, top)
            if share:
                cell_area[band] += (x1 - x0) * share
    for band, (bottom, top) in edges.items():
        if site_area[band] == 0:
            verdict.info(f"band {band} ({bottom:g} to {top:g} um): no rows")
            continue
        share = 100 * cell_area[band] / site_area[band]
        text = f"{share:.1f}% of {site_area[band] / 1e6:.3f} mm2 of rows from {bottom:g} to {top:g} um"
        if band == "register" and routed:
            verdict.info(f"band register: {text}, its limit of {REGISTER_BAND_LIMIT:g}% is judged on the placed DEF")
        elif band == "register":
            verdict.item("register band utilization", share <= REGISTER_BAND_LIMIT, f"{text}, limit {REGISTER_BAND_LIMIT:g}%")
        else:
            verdict.info(f"band {band}: {text}")


def memories(design):
    """{(group, bank): instance} of the memories, by the bank array that holds each, under any hierarchy prefix."""
    found = {}
    for name, component in design.components.items():
        if not design.library.master(component.master).is_block:
            continue
        for group, array in GROUPS.items():
            if not re.search(r"(^|[./])%s[./]" % array, name):
                continue
            match = re.search(r"(^|[./])%s[./]g_bank\\?\[(\d+)\\?\]" % array, name)
            if not match:
                raise InputError(f"memory {plain(name)} has no bank index in its name")
            key = (group, int(match.group(2)))
            if key in found:
                raise InputError(f"two memories in {array} bank {key[1]}")
            found[key] = name
    return found


def dout_side(design, instance):
    """Whether the memory's data pins face up or down after its orientation."""
    x0, y0, x1, y1 = design.box(instance)
    _, pin_y = design.pin_centre(instance, "A_DOUT[0]")
    return "up" if pin_y > (y0 + y1) / 2 else "down"


def check_memories(design, plan, verdict):
    found = memories(design)
    edges = plan.band_edges()
    core = core_box(design)
    expected_count = len(plan.memories)
    blocks = sum(1 for component in design.components.values() if design.library.master(component.master).is_block)
    verdict.item("memories", len(found) == expected_count and blocks == expected_count,
                 f"{len(found)} placed, plan {expected_count}" + (f"; {blocks} blocks in all" if blocks != len(found) else ""))
    boxes = {label: design.box(found[(group, bank)]) for label, group, bank, *_ in plan.memories if (group, bank) in found}
    for label, group, bank, band, side, orientation, pins in plan.memories:
        instance = found.get((group, bank))
        master = plan.masters[group]
        if instance is None:
            verdict.fail(f"memory {label}", f"no {master} in bank {bank}")
            continue
        if design.components[instance].master != master:
            verdict.fail(f"memory {label}", f"{plain(instance)} is {design.components[instance].master}, plan {master}")
            continue
        component = design.components[instance]
        x0, y0, x1, y1 = boxes[label]
        bottom, top = edges[band]
        ok = component.status == "FIXED" and y0 >= bottom - ROW_HEIGHT and y1 <= top + ROW_HEIGHT
        where = f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), {component.status}, band {band} {bottom:g} to {top:g} um"
        edge, _, channel = side.partition("+")
        channel = float(channel or 0)
        if edge == "west" and not channel:
            ok &= abs(x0 - core[0]) < 0.005
            where += ", at the west core edge"
        elif edge == "west":
            # a channel of the given width to the core edge, less what the snap to the site grid takes
            gap = round(x0 - core[0], 3) + 0.0
            ok &= channel - SITE < gap <= channel + 0.005
            where += f", {gap:.2f} um from the west core edge, plan {channel:g} um"
        elif edge == "east":
            gap = round(core[2] - x1, 3) + 0.0
            ok &= channel <= gap < channel + SITE
            where += f", {gap:.2f} um from the east core edge"
        else:
            # inner east: just west of the row's east memory, halo to halo
            outer = next(other for other, _, _, other_band, other_side, *_ in plan.memories
                         if other_band == band and other_side == "east")
            neighbour = boxes.get(outer, (x1, 0, x1, 0))[0]
            ok &= 2 * HALO - 0.005 <= neighbour - x1 < 2 * HALO + SITE
            where += f", {neighbour - x1:.2f} um west of {outer}"
        verdict.item(f"memory {label} position", ok, where)
        facing = dout_side(design, instance)
        verdict.item(f"memory {label} orientation", component.orientation == orientation and facing == pins,
                     f"{component.orientation} ({DEF_TO_ODB.get(component.orientation, component.orientation)}), pins {facing}; "
                     f"plan {DEF_TO_ODB[orientation]}, pins {pins}")

    # channels for the clock trunk and the data going north
    centre = (core[0] + core[2]) / 2
    for row, west, east, where in plan.channels:
        if west not in boxes or east not in boxes:
            continue
        left, right = boxes[west][2], boxes[east][0]
        if where == "middle":
            ok = left < centre < right
            text = f"{left:.2f} to {right:.2f} um ({right - left:.1f} um), holds the centre line x = {centre:.2f} um"
        else:
            ok = right <= centre
            text = f"{left:.2f} to {right:.2f} um ({right - left:.1f} um), west of the centre line x = {centre:.2f} um"
        verdict.item(f"channel of the {row}", ok, text)


def check_halos(design, verdict):
    blocks = [name for name, component in design.components.items() if design.library.master(component.master).is_block]
    nearest = {name: (float("inf"), None) for name in blocks}
    inside = {name: [] for name in blocks}
    block_boxes = {name: design.box(name) for name in blocks}
    for name, component in design.components.items():
        master = design.library.master(component.master)
        if master.is_block or component.status == "UNPLACED":
            continue
        x0, y0, x1, y1 = design.box(name)
        for block, (bx0, by0, bx1, by1) in block_boxes.items():
            gap_x = max(bx0 - x1, x0 - bx1, 0.0)
            gap_y = max(by0 - y1, y0 - by1, 0.0)
            if gap_x > HALO + 1 or gap_y > HALO + 1:
                distance = max(gap_x, gap_y)
                if distance < nearest[block][0]:
                    nearest[block] = (distance, name)
                continue
            distance = max(gap_x, gap_y)
            if distance < nearest[block][0]:
                nearest[block] = (distance, name)
            if distance < HALO - 1e-6:
                inside[block].append(name)
    for block in sorted(blocks):
        distance, cell = nearest[block]
        text = f"nearest cell {distance:.2f} um ({plain(cell) if cell else 'none'})"
        if inside[block]:
            text += f", {len(inside[block])} cells within {HALO:g} um, first {plain(inside[block][0])}"
        verdict.item(f"halo of {plain(block)}", not inside[block], text)


def edge_of(design, box):
    _, x0, y0, x1, y1 = box
    dx0, dy0, dx1, dy1 = design.die
    edges = []
    if abs(y0 - dy0) < 0.001:
        edges.append("south")
    if abs(y1 - dy1) < 0.001:
        edges.append("north")
    if abs(x0 - dx0) < 0.001:
        edges.append("west")
    if abs(x1 - dx1) < 0.001:
        edges.append("east")
    return edges


def check_pins(design, plan, verdict):
    signal_ports = {name: port for name, port in design.ports.items() if port.use not in ("POWER", "GROUND")}
    grouped = set()
    for group, patterns, edge, layer in PIN_PLAN:
        names = sorted(name for name in signal_ports if matches(name, patterns))
        grouped.update(names)
        wrong = []
        for name in names:
            port = signal_ports[name]
            boxes = port.boxes()
            if port.status == "UNPLACED" or not boxes:
                wrong.append(f"{name} not placed")
                continue
            for box in boxes:
                if box[0] != layer or edge_of(design, box) != [edge]:
                    wrong.append(f"{name} on {box[0]} at the {'/'.join(edge_of(design, box)) or 'no'} edge")
        text = f"{len(names)} pins on the {edge} edge on {layer}"
        if wrong:
            text += f"; {len(wrong)} wrong, first {wrong[0]}"
        verdict.item(f"pins, {group}", names and not wrong, text)
    stray = sorted(set(signal_ports) - grouped)
    verdict.item("pins, all ports in the plan", not stray, f"{len(signal_ports)} signal ports" + (f", not in the plan: {stray[:5]}" if stray else ""))

    # chain pins at mid-height of the register band
    bottom, top = plan.band_edges()["register"]
    chain = [name for name in signal_ports if matches(name, ["cmd_*", "rsp_*"])]
    heights = [(box[2] + box[4]) / 2 for name in chain for box in signal_ports[name].boxes()]
    if heights:
        low, high = min(heights), max(heights)
        verdict.item("chain pins in the register band", bottom <= low and high <= top,
                     f"{low:.2f} to {high:.2f} um, band {bottom:g} to {top:g} um, middle of the pins {(low + high) / 2:.2f} um")

    clock = signal_ports.get("clk")
    if clock is not None and clock.boxes():
        x = (clock.boxes()[0][1] + clock.boxes()[0][3]) / 2
        middle = (design.die[0] + design.die[2]) / 2
        verdict.item("clk pin at the middle of the south edge", abs(x - middle) <= CLOCK_PIN_OFFSET,
                     f"x = {x:.2f} um, middle {middle:.2f} um, allowed {CLOCK_PIN_OFFSET:g} um")

    supply = {name: port for name, port in design.ports.items() if port.use in ("POWER", "GROUND")}
    layers = sorted({box[0] for port in supply.values() for box in port.boxes()})
    verdict.item("supply pins", sorted(supply) == ["VDD", "VSS"] and layers == ["TopMetal1"],
                 f"{', '.join(sorted(supply))} on {', '.join(layers) or 'no layer'}")


def check_port_registers(design, netlist, verdict):
    for group, patterns in PORT_REGISTER_GROUPS:
        names = sorted(name for name, port in design.ports.items() if port.use == "SIGNAL" and matches(name, patterns))
        worst = (-1.0, None, None)
        problems = []
        for name in names:
            port = design.ports[name]
            boxes = port.boxes()
            if not boxes:
                problems.append(f"{name} has no pin")
                continue
            pin = ((boxes[0][1] + boxes[0][3]) / 2, (boxes[0][2] + boxes[0][4]) / 2)
            net = port.net or name
            if port.direction == "INPUT":
                registers = netlist.registers_after(net)
            else:
                before = netlist.register_before(net)
                registers = [before] if before else []
            if not registers:
                problems.append(f"{name} reaches no register through buffers alone")
                continue
            for register in registers:
                distance = manhattan(pin, design.centre(register))
                if distance > worst[0]:
                    worst = (distance, name, register)
                if distance > PORT_REGISTER_LIMIT:
                    problems.append(f"{name} {distance:.1f} um from {plain(register)}")
        text = f"{len(names)} ports, farthest register {worst[0]:.1f} um ({worst[1]} to {plain(worst[2]) if worst[2] else '-'})"
        if problems:
            text += f"; {len(problems)} beyond {PORT_REGISTER_LIMIT:g} um or unregistered, first {problems[0]}"
        verdict.item(f"port registers, {group}", names and not problems, text + f", limit {PORT_REGISTER_LIMIT:g} um")
        for problem in problems[1:6]:
            verdict.info(problem)


def fanout_cone(design, netlist, net):
    """Registers, clock gates, memories and output ports that a net reaches through logic, stopping at each."""
    reached = set()
    seen = set()
    pending = [net]
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads(net):
            master = None if instance == "PIN" else design.master_of(instance)
            if master is None or master.is_register or master.is_clock_gate or master.is_block:
                reached.add((instance, pin))
                continue
            for output in master.signal_pins("OUTPUT"):
                pending.append(netlist.net_of.get((instance, output)))
    return reached


def check_ready_port(design, netlist, plan, verdict):
    port = design.ports.get(READY_PORT)
    if port is None:
        verdict.fail(READY_PORT, "no such port")
        return
    bottom, top = plan.band_edges()[READY_BAND]
    reached = fanout_cone(design, netlist, port.net or READY_PORT)
    registers = sorted({instance for instance, _ in reached if instance != "PIN"})
    problems = [f"output port {pin}" for instance, pin in sorted(reached) if instance == "PIN"]
    lowest = None
    for register in registers:
        name = plain(register)
        x0, y0, x1, y1 = design.box(register)
        lowest = y0 if lowest is None else min(lowest, y0)
        if not re.match(r"(\S+\.)?%s" % re.escape(READY_MODULE), name):
            problems.append(f"{name} outside the output stage")
        elif y0 < bottom or y1 > top:
            problems.append(f"{name} at y = {y0:.2f} um, outside the {READY_BAND} band")
    text = (f"{len(registers)} registers reached, all of {READY_MODULE[:-1]}" if registers else "no register reached")
    if lowest is not None:
        text += f", lowest at y = {lowest:.2f} um, {READY_BAND} band {bottom:g} to {top:g} um"
    if problems:
        text += f"; {len(problems)} wrong, first {problems[0]}"
    verdict.item(f"{READY_PORT} fan-out", bool(registers) and not problems, text)
    for problem in problems[1:6]:
        verdict.info(problem)


def check_capture_flops(design, netlist, plan, verdict):
    found = memories(design)
    for label, group, bank, *_ in plan.memories:
        instance = found.get((group, bank))
        if instance is None:
            continue
        memory = design.master_of(instance)
        pins = sorted((name for name in memory.pins if name.startswith("A_DOUT[")), key=lambda text: int(text[7:-1]))
        traced = 0
        open_pins = 0
        worst = (-1.0, None, None)
        problems = []
        for pin in pins:
            net = netlist.net_of.get((instance, pin))
            if net is None or len(design.nets.get(net, [])) < 2:
                open_pins += 1
                continue
            flops = netlist.registers_after(net)
            if not flops:
                problems.append(f"{pin} reaches no flop through buffers alone")
                continue
            traced += 1
            centre = design.pin_centre(instance, pin)
            for flop in flops:
                distance = manhattan(centre, design.centre(flop))
                if distance > worst[0]:
                    worst = (distance, pin, flop)
                if distance > CAPTURE_LIMIT:
                    problems.append(f"{pin} {distance:.1f} um from {plain(flop)}")
        text = (f"{traced} DOUT pins traced, {open_pins} unused, farthest capture flop {worst[0]:.1f} um "
                f"({worst[1]} to {plain(worst[2]) if worst[2] else '-'}), limit {CAPTURE_LIMIT:g} um")
        if problems:
            text += f"; {len(problems)} failing, first {problems[0]}"
        verdict.item(f"capture flops of {label}", traced > 0 and not problems, text)


def flow_settings(flow_folder):
    scripts = {}
    for name in sorted(os.listdir(flow_folder)):
        if name.endswith(".tcl"):
            with open(os.path.join(flow_folder, name)) as stream:
                # join continued lines and drop comments
                text = re.sub(r"\\\n\s*", " ", stream.read())
                scripts[name] = [line.strip() for line in text.splitlines() if line.strip() and not line.strip().startswith("#")]
    if not scripts:
        raise InputError(f"no Tcl scripts in {flow_folder}")
    return scripts


def layer_range(text, verdict, where):
    parts = text.split("-")
    if len(parts) != 2 or any(part not in SIGNAL_LAYERS + ["TopMetal1", "TopMetal2"] for part in parts):
        verdict.fail("routing layers", f"cannot read the layer range '{text}' in {where}")
        return None
    return parts


def check_flow_layers(flow_folder, design, verdict):
    scripts = flow_settings(flow_folder)
    ranges = []
    for script, lines in scripts.items():
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "set_routing_layers":
                for option in ("-signal", "-clock"):
                    if option in words:
                        found = layer_range(words[words.index(option) + 1], verdict, script)
                        if found:
                            ranges.append((script, option, found))
            if words[0] == "detailed_route":
                for option in ("-bottom_routing_layer", "-top_routing_layer"):
                    if option in words:
                        layer = words[words.index(option) + 1]
                        ranges.append((script, option, [layer, layer]))
    wrong = [f"{script} {option} {'-'.join(found)}" for script, option, found in ranges
             if any(layer not in SIGNAL_LAYERS for layer in found)]
    verdict.item("routing layers in the flow", ranges and not wrong,
                 f"{len(ranges)} settings, all within Metal1 to Metal5" if not wrong else f"outside Metal1 to Metal5: {wrong[0]}")

    stripes = set()
    connects = set()
    grid_pins = set()
    unread = []
    for script, lines in scripts.items():
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "add_pdn_stripe" and "-layer" in words:
                stripes.add(words[words.index("-layer") + 1])
            elif words[0] == "add_pdn_connect" and "-layers" in words:
                match = re.search(r"-layers\s+\{([^}]*)\}", line)
                if match:
                    connects.update(match.group(1).split())
                else:
                    unread.append(line)
            elif words[0] == "define_pdn_grid" and "-pins" in words:
                grid_pins.add(words[words.index("-pins") + 1])
    if unread or any(layer.startswith("$") for layer in stripes | connects | grid_pins):
        verdict.fail("grid layers in the flow", f"cannot read the layers of: {unread[0] if unread else sorted(stripes | connects | grid_pins)}")
    else:
        ok = stripes <= GRID_LAYERS and GRID_REQUIRED <= stripes and "TopMetal2" not in connects and grid_pins == {"TopMetal1"}
        verdict.item("grid layers in the flow", ok,
                     f"stripes on {', '.join(sorted(stripes))}, connections {', '.join(sorted(connects))}, pins on "
                     f"{', '.join(sorted(grid_pins))}; plan: Metal1 rails, Metal5 and TopMetal1 straps, pins on TopMetal1, nothing on TopMetal2")

    layers = {}
    for net, wires in design.supply_wires.items():
        for wire in wires:
            layers.setdefault(wire[0], 0)
            layers[wire[0]] += 1
    verdict.item("grid in the layout", GRID_REQUIRED <= set(layers) and set(layers) <= GRID_LAYERS,
                 ", ".join(f"{count} wires on {layer}" for layer, count in sorted(layers.items())) or "no supply wires")


# Repair strings up to ten buffers on the longest scan hops of the routed layout.
MAX_REPEATERS = 32


def trace_chain(design, netlist, index):
    """Scan flops from scan_in[index] to scan_out[index], following SCD and Q through buffers."""
    start = design.ports.get(f"scan_in[{index}]")
    end_name = f"scan_out[{index}]"
    if start is None or end_name not in design.ports:
        return None, f"no scan_in[{index}] or scan_out[{index}] port"
    flops = []
    seen = set()
    net = start.net or start.name
    for _ in range(100000):
        targets, reaches_end = scan_targets(design, netlist, net, end_name)
        if reaches_end and not targets:
            return flops, None
        if len(targets) != 1:
            where = plain(flops[-1]) if flops else f"scan_in[{index}]"
            return flops, f"after {where} the chain reaches {len(targets)} scan inputs" + (" and the scan output" if reaches_end else "")
        flop = targets[0]
        if flop in seen:
            return flops, f"the chain loops at {plain(flop)}"
        seen.add(flop)
        flops.append(flop)
        net = netlist.net_of.get((flop, "Q"))
        if net is None:
            return flops, f"{plain(flop)} has no Q net"
    return flops, "the chain does not end"


def scan_targets(design, netlist, net, end_name, depth=0):
    targets = []
    reaches_end = False
    if net is None or depth > MAX_REPEATERS:
        return targets, reaches_end
    for instance, pin in netlist.loads(net):
        if instance == "PIN":
            reaches_end |= pin == end_name
            continue
        master = design.master_of(instance)
        if master.is_scan_flop and pin == "SCD":
            targets.append(instance)
        elif master.is_repeater:
            more, end = scan_targets(design, netlist, netlist.output_net(instance), end_name, depth + 1)
            targets += more
            reaches_end |= end
    return targets, reaches_end


def check_scan(design, netlist, verdict):
    registers = [name for name, component in design.components.items() if design.library.master(component.master).is_register]
    plain_flops = [name for name in registers if not design.library.master(design.components[name].master).is_scan_flop]
    chained = set()
    lengths = {}
    for index in list(CLK_CHAINS) + [REG_CLK_CHAIN]:
        flops, problem = trace_chain(design, netlist, index)
        clock = "reg_clk" if index == REG_CLK_CHAIN else "clk"
        if problem:
            verdict.fail(f"scan chain {index}", f"{problem}, {len(flops or [])} flops traced")
            continue
        chained.update(flops)
        lengths[index] = len(flops)
        sources = {}
        for flop in flops:
            sources.setdefault(netlist.clock_source(flop), []).append(flop)
        others = {source: members for source, members in sources.items() if source != clock}
        text = f"{len(flops)} flops, all on {clock}" if not others else \
            f"{len(flops)} flops, {sum(len(m) for m in others.values())} not on {clock}, first {plain(next(iter(others.values()))[0])} on {next(iter(others))}"
        verdict.item(f"scan chain {index}", bool(flops) and not others, text)
        last = flops[-1] if flops else ""
        verdict.item(f"scan chain {index} end", bool(flops) and not SYNC_FIRST_STAGE.search(plain(last)),
                     f"last flop {plain(last)}")
    verdict.item("scan chains", len(lengths) == 8, f"{len(lengths)} of 8 traced from scan_in to scan_out")
    missing = [name for name in registers if name not in chained]
    verdict.item("full scan", not missing and not plain_flops,
                 f"{len(chained)} of {len(registers)} registers on chains, {len(plain_flops)} without scan"
                 + (f", first off the chains {plain(missing[0])}" if missing else ""))
    clk_lengths = [lengths[index] for index in CLK_CHAINS if index in lengths]
    if clk_lengths:
        mean = sum(clk_lengths) / len(clk_lengths)
        spread = 100 * (max(clk_lengths) - min(clk_lengths)) / mean
        verdict.item("scan balance", len(clk_lengths) == 7 and spread <= BALANCE_PCT,
                     f"clk chains {min(clk_lengths)} to {max(clk_lengths)} flops ({spread:.2f}% of the mean), limit {BALANCE_PCT:g}%; "
                     f"reg_clk chain {lengths.get(REG_CLK_CHAIN, 0)} flops")


# Spare islands for metal-only changes: one in every 200 um tile of the die that holds standard-cell rows, counted
# from the die origin and clipped to the core, as the flow places them.
SPARE_TILE = 200.0
SPARE_ISLAND = re.compile(r"^spare_(\d+)_(\d+)_(\w+)$")
SPARE_CELLS = {"flop0": 1, "flop1": 1, "mux": 1, "nand0": 1, "nand1": 1, "nor0": 1, "nor1": 1, "aoi": 1, "oai": 1,
               "xor": 1, "inv0": 1, "inv1": 1, "buf0": 1, "buf1": 1, "delay": 1}
SPARE_TIES = 4
# An island lies near the middle of its tile, so a flop is at most about 150 um from one (specification, Spare cells
# and metal-only changes). A tile without its island leaves some of its flops farther than that: 208 um on the
# two-lane layout with the island of tile (4, 6) taken out.
SPARE_REACH = 200.0


def spare_tiles(design):
    """{(column, row): box} of the tiles that hold a whole row height of some row."""
    x0, y0, x1, y1 = design.die
    core = core_box(design)
    columns = int(-(-(x1 - x0) // SPARE_TILE))
    tile_rows = int(-(-(y1 - y0) // SPARE_TILE))
    tiles = {}
    for row in range(tile_rows):
        for column in range(columns):
            box = (max(x0 + column * SPARE_TILE, core[0]), max(y0 + row * SPARE_TILE, core[1]),
                   min(x0 + (column + 1) * SPARE_TILE, core[2]), min(y0 + (row + 1) * SPARE_TILE, core[3]))
            if any(r.y >= box[1] - 1e-6 and r.y + r.height <= box[3] + 1e-6 and r.x + r.width > box[0] and r.x < box[2]
                   for r in design.rows):
                tiles[(column, row)] = box
    return tiles, columns, tile_rows


def check_spares(design, verdict):
    tiles, columns, tile_rows = spare_tiles(design)
    islands = {}
    for name in design.components:
        match = SPARE_ISLAND.match(plain(name))
        if match:
            islands.setdefault((int(match.group(1)), int(match.group(2))), {})[match.group(3)] = name
    missing = sorted(set(tiles) - set(islands))
    extra = sorted(set(islands) - set(tiles))
    text = (f"{len(islands)} islands, {len(tiles)} of the {columns} x {tile_rows} tiles of {SPARE_TILE:g} um hold rows")
    if missing:
        text += f"; no island in {len(missing)} tiles, first column {missing[0][0]} row {missing[0][1]}"
    if extra:
        text += f"; {len(extra)} islands outside a tile with rows, first spare_{extra[0][0]}_{extra[0][1]}"
    verdict.item("spare islands", bool(tiles) and not missing and not extra, text)

    problems = []
    centres = []
    for key in sorted(islands):
        cells = islands[key]
        lacking = sorted(set(SPARE_CELLS) - set(cells))
        ties = sum(1 for part in cells if re.fullmatch(r"tie\d+", part))
        if lacking or ties < SPARE_TIES:
            problems.append(f"spare_{key[0]}_{key[1]} lacks {', '.join(lacking) or ''}{' and ' if lacking and ties < SPARE_TIES else ''}"
                            f"{f'ties ({ties} of {SPARE_TIES})' if ties < SPARE_TIES else ''}")
        box = tiles.get(key)
        outside = [part for part, instance in cells.items() if design.components[instance].status == "UNPLACED" or
                   (box and not (box[0] - 1e-6 <= design.centre(instance)[0] <= box[2] + 1e-6 and
                                 box[1] - 1e-6 <= design.centre(instance)[1] <= box[3] + 1e-6))]
        if outside:
            problems.append(f"spare_{key[0]}_{key[1]}_{outside[0]} outside its tile")
        points = [design.centre(instance) for instance in cells.values()]
        centres.append((sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points), key))
    verdict.item("spare island contents", bool(islands) and not problems,
                 f"{len(islands)} islands of {len(SPARE_CELLS)} cells and at least {SPARE_TIES} ties, each inside its tile"
                 + (f"; {len(problems)} wrong, first {problems[0]}" if problems else ""))

    # the largest distance from a logic flop to the nearest island
    worst = (-1.0, None, None)
    for name, component in design.components.items():
        if plain(name).startswith("spare_") or not design.library.master(component.master).is_register:
            continue
        point = design.centre(name)
        nearest = min(centres, key=lambda c: (c[0] - point[0]) ** 2 + (c[1] - point[1]) ** 2, default=None)
        if nearest is None:
            break
        distance = ((nearest[0] - point[0]) ** 2 + (nearest[1] - point[1]) ** 2) ** 0.5
        if distance > worst[0]:
            worst = (distance, name, nearest[2])
    if worst[1] is None:
        verdict.fail("spare reach", "no logic flop or no island to measure")
    else:
        verdict.item("spare reach", worst[0] <= SPARE_REACH,
                     f"the farthest logic flop from its nearest island is {plain(worst[1])}, {worst[0]:.1f} um from "
                     f"spare_{worst[2][0]}_{worst[2][1]}, limit {SPARE_REACH:g} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--floorplan", help="floorplan DEF after the scan swap (default: 2_floorplan.def beside the placed DEF)")
    parser.add_argument("--routed", action="store_true",
                        help="a routed DEF, whose repair cells the placement targets do not count")
    parser.add_argument("--flow", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"),
                        help="folder of the flow's scripts")
    parser.add_argument("--top", default=design_top(), help="the macro whose plan applies (default: TOP, else menkar_teq)")
    options = parser.parse_args()

    floorplan_def = options.floorplan or os.path.join(os.path.dirname(options.def_file), "2_floorplan.def")

    def body(verdict):
        library = Library(kit_lefs())
        if not os.path.isfile(floorplan_def):
            raise InputError(f"no floorplan DEF {floorplan_def}")
        floorplan = Design(floorplan_def, library, sections=("COMPONENTS",))
        design = Design(options.def_file, library)
        plan = plan_for(options.top)
        if design.design_name != options.top:
            raise InputError(f"{options.def_file} holds {design.design_name}, not {options.top}")
        netlist = Netlist(design)
        verdict.info(f"{options.def_file}: {len(design.components)} instances, {len(design.ports)} ports")
        check_outline(design, plan, verdict)
        check_placed(design, verdict)
        check_utilization(floorplan, plan, verdict)
        check_bands(design, plan, verdict, options.routed)
        check_memories(design, plan, verdict)
        check_halos(design, verdict)
        check_pins(design, plan, verdict)
        check_port_registers(design, netlist, verdict)
        check_ready_port(design, netlist, plan, verdict)
        check_capture_flops(design, netlist, plan, verdict)
        check_flow_layers(options.flow, design, verdict)
        check_scan(design, netlist, verdict)
        check_spares(design, verdict)

    run("floorplan", body)


if __name__ == "__main__":
    main()
