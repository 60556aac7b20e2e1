#!/usr/bin/env python3
"""Delivered constraints of one mode and corner, written from the mode's SDC and the measured clock arrival."""

import argparse
import os
import re
import sys

SOURCE_LINE = re.compile(r"^\s*source\s+\S*sdc\.tcl\s*$")
ARRIVAL_LINE = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
DRIVERS_IF = re.compile(r"^\s*if\s+\{!\[info exists ::sdc_without_drivers\]\s*\|\|\s*!\$::sdc_without_drivers\}\s*\{\s*$")
BUDGET = re.compile(r"^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(\S+)\s+(.*)$")
# anything here in a line that is not rewritten means a construct that the generator does not know
FOREIGN = re.compile(r"at_mean_arrival|mean_clock_arrival|\bsource\b|\$::|\binfo\s+exists\b|\$env|\{\*\}|(^|[\s\"{])/[A-Za-z]")


class SdcError(Exception):
    pass


def split(path):
    """The mode SDC as (head, tail): the clock, case analysis, driver and load lines, and the port budgets after them."""
    head, tail = [], None
    lines = open(path).read().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        if tail is None and SOURCE_LINE.match(line):
            tail = []
            continue
        # The drivers are left out only for the timing models, so the delivered constraints always have them.
        if DRIVERS_IF.match(line):
            while index < len(lines) and lines[index].strip() != "}":
                (head if tail is None else tail).append(lines[index].strip())
                index += 1
            if index == len(lines):
                raise SdcError(f"{path}: the drivers' block has no closing brace")
            index += 1
            continue
        (head if tail is None else tail).append(line)
    if tail is None:
        raise SdcError(f"{path}: no 'source ...sdc.tcl' line, so no port budgets to rewrite")
    return head, tail


def check_plain(lines, path):
    for line in lines:
        if line.lstrip().startswith("#"):
            continue
        if FOREIGN.search(line):
            raise SdcError(f"{path}: a line that the generator can't turn into plain SDC: {line.strip()}")


def read_arrivals(path):
    arrivals = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4:
            raise SdcError(f"{path}:{number}: unparsed line '{line.rstrip()}'")
        clock, early, late, registers = fields
        if int(registers) == 0:
            raise SdcError(f"{path}: {clock} reaches no register")
        arrivals[clock] = {"-min": float(early), "-max": float(late), "registers": int(registers)}
    if not arrivals:
        raise SdcError(f"{path}: no clock arrival")
    return arrivals


def with_arrival(tail, arrivals, path):
    """The port budgets with '-clock CLOCK' and each moved by the clock's mean late (-max) or early (-min) arrival."""
    clocks = {}
    written = []
    for line in tail:
        found = ARRIVAL_LINE.match(line)
        if found:
            variable, clock = found.groups()
            if clock not in arrivals:
                raise SdcError(f"{path}: no measured arrival of {clock}")
            clocks[variable] = clock
            continue
        found = BUDGET.match(line)
        if found:
            indent, command, variable, side, budget, rest = found.groups()
            if variable not in clocks:
                raise SdcError(f"{path}: ${variable} is used before it is set from at_mean_arrival")
            clock = clocks[variable]
            latency = arrivals[clock][side]
            # An input's data leaves the outside register that much later, and an output is captured that much
            # later, so the latency is added to input delays and taken from output delays.
            delay = float(budget) + latency if command == "set_input_delay" else float(budget) - latency
            written.append(f"{indent}{command} -clock {clock} {side} {delay:.3f} {rest}")
            continue
        written.append(line)
    return written


def with_propagated_clocks(head):
    last = max((index for index, line in enumerate(head) if line.lstrip().startswith("create_clock")), default=None)
    if last is None:
        raise SdcError("the mode SDC creates no clock")
    note = ["# The budgets below count from the tree's measured arrival, so the clocks are propagated.",
            "set_propagated_clock [all_clocks]"]
    return head[:last + 1] + note + head[last + 1:]


def title(head):
    if not head or not head[0].startswith("#"):
        raise SdcError("the mode SDC has no title line")
    return head[0], head[1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    clocks = commands.add_parser("clocks", help="write the clock, case analysis, driver and load lines alone")
    clocks.add_argument("sdc")
    clocks.add_argument("out")
    write = commands.add_parser("write", help="write the delivered SDC")
    write.add_argument("sdc")
    write.add_argument("arrivals", help="clock, mean arrival in ns and register count, a line each")
    write.add_argument("corner")
    write.add_argument("out")
    arguments = parser.parse_args()

    try:
        head, tail = split(arguments.sdc)
        check_plain(head, arguments.sdc)
        if arguments.command == "clocks":
            text = head
        else:
            arrivals = read_arrivals(arguments.arrivals)
            tail = with_arrival(tail, arrivals, arguments.sdc)
            check_plain(tail, arguments.sdc)
            first, rest = title(head)
            source = os.path.relpath(os.path.abspath(arguments.sdc), os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
            text = [f"{first}, {arguments.corner} corner",
                    f"# Generated by make views with flow/delivered_sdc.py from {source}. The port budgets count from",
                    "# the mean clock arrival at the registers, late for -max and early for -min, which",
                    "# flow/clock_arrival.tcl measured on the routed layout at this corner with propagated clocks:"]
            text += [f"#   {clock}: {figures['-min']:.3f} ns early, {figures['-max']:.3f} ns late over {figures['registers']} registers"
                     for clock, figures in sorted(arrivals.items())]
            text += with_propagated_clocks(rest) + tail
    except (SdcError, OSError) as error:
        sys.exit(f"delivered_sdc.py: {error}")

    # The dropped lines leave two blank lines in a row where they stood.
    text = [line for index, line in enumerate(text) if line.strip() or index == 0 or text[index - 1].strip()]
    partial = arguments.out + ".partial"
    with open(partial, "w") as writing:
        writing.write("\n".join(text).rstrip("\n") + "\n")
    os.replace(partial, arguments.out)


if __name__ == "__main__":
    main()
