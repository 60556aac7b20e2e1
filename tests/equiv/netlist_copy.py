#!/usr/bin/env python3
"""Copy a flat netlist for the equivalence check, with the scan outputs turned into inner wires."""

import argparse
import re
import sys


class CopyError(Exception):
    pass


def drop_port(text, port):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise CopyError("no module header")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        raise CopyError(f"{port} is not a port")
    kept = ",\n    ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[\d+:\d+\]\s*)?%s\s*;)" % re.escape(port), re.M)
    text, count = declaration.subn(r"\1wire\2", text, count=1)
    if count != 1:
        raise CopyError(f"no output declaration of {port}")
    return text


# The cell that drives the output becomes an inverter, to see the check fail on a netlist that differs.
def invert_output(text, port):
    driver = re.compile(r"^(\s*)sg13g2_buf_(\d+)(\s+\S+\s*\()([^;]*?)\.X\(\s*%s\s*\)" % re.escape(port), re.M)
    text, count = driver.subn(lambda match: f"{match.group(1)}sg13g2_inv_{match.group(2)}{match.group(3)}"
                              f"{match.group(4)}.Y({port})", text, count=1)
    if count != 1:
        raise CopyError(f"{port} is not driven by a buffer")
    return text


# Names only guide the checker's search for register partners, so a netlist of renamed instances
# can be compared with an RTL that names them the old way. Every rule must rename something, and
# no two names may become one.
def rename(text, pattern, replacement):
    rule = re.compile(pattern)
    names = set(re.findall(r"\\(\S+)", text))
    mapping = {}
    for name in names:
        renamed, count = rule.subn(replacement, name, count=1)
        if count:
            mapping[name] = renamed
    if not mapping:
        raise CopyError(f"no name matches {pattern}")
    targets = set(mapping.values())
    if len(targets) != len(mapping) or targets & (names - set(mapping)):
        raise CopyError(f"renaming by {pattern} joins names")
    text = re.sub(r"\\(\S+)", lambda match: "\\" + mapping.get(match.group(1), match.group(1)), text)
    return text, len(mapping)


# A metal-only change builds a register of the RTL in a spare flop. The flop instance and the net on its Q take
# the names that synthesis gives the register, so that the checker pairs them; the proof then decides whether
# they are equal. The file holds one "INSTANCE REGISTER" pair a line.
def name_registers(text, path):
    count = 0
    with open(path) as handle:
        pairs = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    for pair in pairs:
        if len(pair) != 2:
            raise CopyError(f"{path}: not an instance and a register name: {' '.join(pair)}")
        instance, register = pair
        cell = re.compile(r"^(\s*sg13g2_\w+\s+)\\?%s(\s+\()" % re.escape(instance), re.M)
        found = cell.search(text)
        if not found:
            raise CopyError(f"no flop instance {instance}")
        end = text.index(";", found.end())
        body = text[found.end():end]
        q_pin = re.search(r"\.Q\(\s*(\\\S+\s|[\w$]+)\s*\)", body)
        if not q_pin:
            raise CopyError(f"{instance} drives no net on Q")
        q_net = q_pin.group(1).strip()
        new_net = "\\" + register
        if re.search(r"(^|[\s(,{])%s(?=[\s),}\[;])" % re.escape(new_net), text):
            raise CopyError(f"the netlist already has a net {new_net}")
        text = text[:found.start()] + found.group(1) + "\\" + register + "$_DFF_PP0_ " + found.group(2).lstrip() + text[found.end():]
        net_use = re.compile(r"(?<![\w$\\.\[\]])%s(?=[\s),}\[;])" % re.escape(q_net))
        text, uses = net_use.subn(lambda match: new_net + " ", text)
        if uses < 2:
            raise CopyError(f"net {q_net} on {instance}/Q found {uses} times")
        count += 1
    if not count:
        raise CopyError(f"{path} names no register")
    return text, count


# A flattened array whose rows got narrower numbers its later bits lower, so bits from START on
# move up by DELTA to meet the reference's numbers.
def shift_index(text, array, start, delta):
    def moved(match):
        index = int(match.group(2))
        return match.group(1) + str(index + delta if index >= start else index) + "]"
    return rename(text, r"^(%s\[)(\d+)\]" % re.escape(array), moved)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--drop-port", default="scan_out")
    parser.add_argument("--invert-output", metavar="PORT")
    parser.add_argument("--rename", nargs=2, action="append", default=[], metavar=("PATTERN", "REPLACEMENT"),
                        help="rename escaped names that the pattern matches, as re.sub does")
    parser.add_argument("--shift-index", nargs=3, action="append", default=[], metavar=("ARRAY", "START", "DELTA"),
                        help="number the bits of a flattened array from START on DELTA higher")
    parser.add_argument("--registers", metavar="FILE",
                        help="name spare flops after the RTL registers that a metal-only change built in them")
    args = parser.parse_args()
    renamed = 0

    try:
        with open(args.netlist) as handle:
            text = handle.read()
        text = drop_port(text, args.drop_port)
        if args.invert_output:
            text = invert_output(text, args.invert_output)
        for pattern, replacement in args.rename:
            text, count = rename(text, pattern, replacement)
            renamed += count
        if args.registers:
            text, count = name_registers(text, args.registers)
            renamed += count
        for array, start, delta in args.shift_index:
            text, count = shift_index(text, array, int(start), int(delta))
            renamed += count
    except (CopyError, OSError) as error:
        print(f"netlist copy: FAIL {args.netlist}: {error}")
        return 1

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"netlist copy: {args.output}, {args.drop_port} inside" +
          (f", {args.invert_output} inverted" if args.invert_output else "") +
          (f", {renamed} names renamed" if args.rename or args.shift_index or args.registers else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
