#!/usr/bin/env python3
"""Boundary arcs of the macro's Liberty views of one mode against flat timing of the routed macro, corner by corner."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lefdef import InputError, design_top, memory_masters  # noqa: E402
from verdict import run  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
TOP = design_top()

# The specification's limit on a view's arcs, and a floor for arcs of a few tens of picoseconds, where 5% falls
# below the spread that two timers give one path through the same SPEF (slew merging and net reduction).
LIMIT = 0.05
FLOOR_NS = 0.005

# representative boundary: a driver's slew at the top and the load of one short wire and a few gates
SLEW_NS = 0.1
LOAD_PF = 0.020

# the kit's cell and memory corners behind each view
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}

# timing types of a view that are compared, and those that are listed as not compared
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
OUTPUTS = {"rising_edge"}
NOT_COMPARED = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}
TIMEOUT_S = 3600


def view_name(mode, corner):
    """The functional views keep the names they were handed off with, and the others carry the mode."""
    return f"{TOP}_{corner}" if mode == "func" else f"{TOP}_{mode}_{corner}"


def kit_liberty(corner):
    cells, memories = CORNERS[corner]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    files = [os.path.join(platform, "lib", f"sg13g2_stdcell_{cells}.lib")]
    files += [os.path.join(sram, f"{memory}_{memories}.lib") for memory in memory_masters()]
    return files


# Liberty reading

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise InputError(f"Liberty: unreadable text at offset {position}")
        position = match.end()
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token
    if position != len(text):
        raise InputError(f"Liberty: unreadable text at offset {position}")


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    if not os.path.isfile(path):
        raise InputError(f"missing {path}")
    stream = list(tokens(open(path).read()))
    index = 0

    def statement():
        nonlocal index
        name = stream[index]
        index += 1
        if stream[index] == ":":
            index += 1
            value = []
            while stream[index] != ";":
                value.append(unquote(stream[index]))
                index += 1
            index += 1
            return ("attribute", name, " ".join(value))
        if stream[index] != "(":
            raise InputError(f"Liberty: '{name}' is followed by '{stream[index]}'")
        index += 1
        arguments = []
        while stream[index] != ")":
            if stream[index] != ",":
                arguments.append(unquote(stream[index]))
            index += 1
        index += 1
        if stream[index] == "{":
            index += 1
            group = Group(name, arguments)
            while stream[index] != "}":
                kind, key, value = statement()
                if kind == "attribute":
                    group.attributes[key] = value
                elif kind == "complex":
                    group.complex.setdefault(key, []).append(value)
                else:
                    group.groups.append(value)
            index += 1
            return ("group", name, group)
        if stream[index] == ";":
            index += 1
        return ("complex", name, arguments)

    try:
        kind, _, library = statement()
    except IndexError:
        raise InputError(f"Liberty: {path} ends inside a group")
    if kind != "group" or library.kind != "library":
        raise InputError(f"Liberty: {path} holds no library group")
    return library


def numbers(text, what):
    try:
        return [float(value) for value in text.replace("\\", " ").split(",") if value.strip()]
    except ValueError:
        raise InputError(f"Liberty: unparsed numbers in {what}: {text[:60]}")


class Table:
    """A lookup table of a timing group, with its axes named by variable."""

    def __init__(self, group, templates, what):
        template = group.arguments[0] if group.arguments else ""
        self.variables = []
        axes = []
        if template != "scalar":
            if template not in templates:
                raise InputError(f"Liberty: {what} uses the unknown template '{template}'")
            base = templates[template]
            for number in (1, 2, 3):
                variable = base.attributes.get(f"variable_{number}")
                if variable is None:
                    break
                self.variables.append(variable)
                index = group.complex.get(f"index_{number}") or base.complex.get(f"index_{number}")
                if not index:
                    raise InputError(f"Liberty: {what} has no index_{number}")
                axes.append(numbers(index[0][0], what))
        rows = [numbers(row, what) for row in group.complex.get("values", [[]])[0]]
        if not rows:
            raise InputError(f"Liberty: {what} has no values")
        self.axes = axes
        if len(axes) == 0:
            self.values = rows[0]
            if len(self.values) != 1:
                raise InputError(f"Liberty: scalar {what} has {len(self.values)} values")
        elif len(axes) == 1:
            self.values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
            if len(self.values) != len(axes[0]):
                raise InputError(f"Liberty: {what} has {len(self.values)} values for {len(axes[0])} points")
        elif len(axes) == 2:
            self.values = rows
            if len(rows) != len(axes[0]) or any(len(row) != len(axes[1]) for row in rows):
                raise InputError(f"Liberty: {what} is not {len(axes[0])} by {len(axes[1])}")
        else:
            raise InputError(f"Liberty: {what} has {len(axes)} axes")

    def at(self, point):
        """The table at {variable: value}, interpolated on each axis as a timer does."""
        if not self.axes:
            return self.values[0]
        try:
            where = [point[variable] for variable in self.variables]
        except KeyError as missing:
            raise InputError(f"Liberty: no representative value for the axis {missing}")
        if len(self.axes) == 1:
            return interpolate(self.axes[0], self.values, where[0])
        column = [interpolate(self.axes[1], row, where[1]) for row in self.values]
        return interpolate(self.axes[0], column, where[0])


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    upper = next((i for i in range(1, len(axis)) if axis[i] >= x), len(axis) - 1)
    lower = upper - 1
    span = axis[upper] - axis[lower]
    return values[lower] + (values[upper] - values[lower]) * (x - axis[lower]) / span


def axis_values(library, variable_kind):
    found = set()
    for template in library.children("lu_table_template"):
        for number in (1, 2, 3):
            variable = template.attributes.get(f"variable_{number}", "")
            if variable_kind in variable and template.complex.get(f"index_{number}"):
                found.update(numbers(template.complex[f"index_{number}"][0][0], template.arguments[0]))
    return sorted(found)


def representative(library):
    """The axis points nearest the representative slew and load, so that both sides are timed on a table point."""
    slews = axis_values(library, "transition")
    loads = axis_values(library, "capacitance")
    if not slews or not loads:
        raise InputError("Liberty: the view has no transition or load axis")
    slew = min(slews, key=lambda value: abs(value - SLEW_NS))
    load = min(loads, key=lambda value: abs(value - LOAD_PF))
    return slew, load


def view_arcs(library, slew, load, verdict):
    """{(kind, port, clock, edge): ns} of the view, and the arcs that are not compared."""
    cells = [cell for cell in library.children("cell") if cell.arguments and cell.arguments[0] == TOP]
    if len(cells) != 1:
        raise InputError(f"Liberty: the view has {len(cells)} cells named {TOP}")
    cell = cells[0]
    templates = {template.arguments[0]: template for template in library.children("lu_table_template")}
    pins = cell.children("pin") + [pin for bus in cell.children("bus") for pin in bus.children("pin")]
    point = {"related_pin_transition": slew, "constrained_pin_transition": slew,
             "input_net_transition": slew, "total_output_net_capacitance": load}
    arcs = {}
    skipped = {}
    for pin in pins:
        port = pin.arguments[0]
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin", "")
            what = f"{kind} of {port} to '{clock}'"
            if kind in NOT_COMPARED:
                skipped[kind] = skipped.get(kind, 0) + 1
                continue
            if kind in CHECKS:
                name = CHECKS[kind]
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif kind in OUTPUTS:
                name = "early" if "sdf_cond" in timing.attributes else "late"
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
            else:
                verdict.fail(f"arc {what}", "a timing type that this check cannot time flat")
                continue
            for edge, table_kind in tables.items():
                groups = timing.children(table_kind)
                if len(groups) > 1:
                    raise InputError(f"Liberty: {what} has {len(groups)} {table_kind} tables")
                if groups:
                    key = (name, port, clock, edge)
                    if key in arcs:
                        raise InputError(f"Liberty: {name} {port} to {clock} {edge} stands twice")
                    arcs[key] = Table(groups[0], templates, f"{what} {table_kind}").at(point)
    return arcs, skipped


# flat timing

def flat_timing(corner, inputs, slew, load, folder):
    """Start the flat timing of one corner in sta; returns the process and its report file."""
    report = os.path.join(folder, f"flat_{corner}.tsv")
    log = open(os.path.join(folder, f"flat_{corner}.log"), "w")
    environment = dict(os.environ, ARCS_TOP=TOP, ARCS_SLEW=f"{slew:g}", ARCS_LOAD=f"{load:g}", ARCS_NETLIST=inputs["netlist"],
                       ARCS_SPEF=inputs["spef"], ARCS_SDC=inputs["sdc"], ARCS_OUT=report,
                       ARCS_LIBERTY=" ".join(inputs["liberty"]))
    if os.path.exists(report):
        os.remove(report)
    process = subprocess.Popen(["sta", "-no_splash", "-exit", os.path.join(HERE, "liberty_arcs.tcl")],
                               stdout=log, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)
    return process, report, log.name


def read_flat(report, log):
    if not os.path.isfile(report):
        raise InputError(f"flat timing wrote no report (see {log})")
    figures = {}
    unannotated = []
    complete = False
    for number, line in enumerate(open(report), 1):
        line = line.rstrip("\n")
        if line == "# complete":
            complete = True
            continue
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            raise InputError(f"{report}:{number}: unparsed line '{line}'")
        kind, port, clock, edge, value = fields
        if kind == "unannotated":
            unannotated.append(port)
            continue
        try:
            figures[(kind, port, clock, edge)] = float(value)
        except ValueError:
            raise InputError(f"{report}:{number}: unparsed value '{value}'")
    if not complete:
        raise InputError(f"flat timing stopped before the end of {report} (see {log})")
    return figures, unannotated


def errors_in(log):
    return [line.rstrip() for line in open(log) if line.startswith("Error")]


# comparison

def label(key):
    kind, port, clock, edge = key
    relation = "to" if kind in ("setup", "hold") else "from"
    return f"{kind} {port} {relation} {clock} {edge}"


def compare(corner, arcs, figures, verdict):
    worst = None
    compared = 0
    by_kind = {}
    for key in sorted(set(arcs) | set(figures), key=lambda key: (key[1], key[0], key[2], key[3])):
        name = f"{corner} {label(key)}"
        if key not in figures:
            verdict.fail(name, f"view {arcs[key]:.4f} ns, no such path in flat timing")
            continue
        if key not in arcs:
            verdict.fail(name, f"flat {figures[key]:.4f} ns, no arc in the view")
            continue
        view, flat = arcs[key], figures[key]
        difference = view - flat
        allowed = max(LIMIT * abs(flat), FLOOR_NS)
        share = abs(difference) / abs(flat) * 100 if flat else float("inf")
        compared += 1
        count, largest = by_kind.get(key[0], (0, 0.0))
        by_kind[key[0]] = (count + 1, difference if abs(difference) > abs(largest) else largest)
        if worst is None or abs(difference) / allowed > abs(worst[1]) / worst[2]:
            worst = (key, difference, allowed, share)
        verdict.item(name, abs(difference) <= allowed,
                     f"view {view:.4f} ns, flat {flat:.4f} ns, difference {difference * 1000:+.1f} ps ({share:.1f}%), "
                     f"limit {allowed * 1000:.1f} ps")
    return compared, worst, by_kind


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="folder of the hand-off views")
    parser.add_argument("--mode", default="func", choices=["func", "shift"],
                        help="the views of this mode, timed flat with constraints/MODE_views.sdc")
    parser.add_argument("--corners", default="slow,typ,fast")
    parser.add_argument("--view", action="append", default=[], metavar="CORNER=LIB",
                        help="time this Liberty file in place of the corner's view")
    parser.add_argument("--sdc", help="the constraints of the flat timing (default: constraints/MODE_views.sdc)")
    parser.add_argument("--work", help="folder for the flat timing reports (default: a temporary one)")
    arguments = parser.parse_args()

    def body(verdict):
        corners = [corner for corner in arguments.corners.split(",") if corner]
        unknown = [corner for corner in corners if corner not in CORNERS]
        if unknown or not corners:
            raise InputError(f"corners must be among {', '.join(CORNERS)}: {arguments.corners}")
        replaced = dict(entry.split("=", 1) for entry in arguments.view)
        sdc = arguments.sdc or os.path.join(ROOT, "constraints", f"{arguments.mode}_views.sdc")
        prefix = "" if arguments.mode == "func" else f"{arguments.mode} "
        folder = arguments.work or tempfile.mkdtemp(prefix="liberty_arcs_")
        os.makedirs(folder, exist_ok=True)

        netlist = os.path.join(arguments.views, f"{TOP}.v")
        started = {}
        for corner in corners:
            inputs = {"netlist": netlist, "sdc": sdc,
                      "spef": os.path.join(arguments.views, f"{TOP}_{corner}.spef"),
                      "view": replaced.get(corner, os.path.join(arguments.views, f"{view_name(arguments.mode, corner)}.lib")),
                      "liberty": kit_liberty(corner)}
            for path in [inputs["netlist"], inputs["sdc"], inputs["spef"], inputs["view"]] + inputs["liberty"]:
                if not os.path.isfile(path):
                    raise InputError(f"{corner}: missing {path}")
            library = parse_liberty(inputs["view"])
            named = library.arguments[0] if library.arguments else ""
            if corner not in replaced and named != view_name(arguments.mode, corner):
                raise InputError(f"{inputs['view']}: the library is named '{named}', not {view_name(arguments.mode, corner)}")
            slew, load = representative(library)
            arcs, skipped = view_arcs(library, slew, load, verdict)
            started[corner] = (inputs, slew, load, arcs, skipped, flat_timing(corner, inputs, slew, load, folder))

        summary = []
        for corner, (inputs, slew, load, arcs, skipped, (process, report, log)) in started.items():
            item = prefix + corner
            try:
                process.wait(timeout=TIMEOUT_S)
            except subprocess.TimeoutExpired:
                process.kill()
                verdict.fail(f"{item} flat timing", f"no result within {TIMEOUT_S} s (see {log})")
                continue
            if process.returncode != 0 or errors_in(log):
                verdict.fail(f"{item} flat timing", f"sta exited {process.returncode}: "
                             f"{'; '.join(errors_in(log)[:3]) or 'see ' + log}")
                continue
            figures, unannotated = read_flat(report, log)
            for driver in unannotated:
                verdict.fail(f"{item} parasitics of {driver}", "a driver with loads and no parasitics in the SPEF")
            verdict.info(f"{item}: {os.path.relpath(inputs['view'], ROOT)} at a slew of {slew * 1000:.1f} ps "
                         f"and a load of {load * 1000:.1f} fF")
            compared, worst, by_kind = compare(item, arcs, figures, verdict)
            not_compared = ", ".join(f"{count} {kind}" for kind, count in sorted(skipped.items())) or "none"
            if worst:
                key, difference, allowed, share = worst
                summary.append(f"{item}: {compared} arcs compared, worst {label(key)} {difference * 1000:+.1f} ps "
                               f"({share:.1f}%, limit {allowed * 1000:.1f} ps); not compared: {not_compared}")
                summary.append(f"{item} largest difference by kind: " + ", ".join(
                    f"{kind} {count} arcs {largest * 1000:+.1f} ps" for kind, (count, largest) in sorted(by_kind.items())))
            else:
                verdict.fail(f"{item} arcs", "no arc was compared")
        for line in summary:
            verdict.info(line)

    run("liberty arcs" if arguments.mode == "func" else f"liberty arcs, {arguments.mode} mode", body)


if __name__ == "__main__":
    main()
