#!/usr/bin/env python3
"""Copies of the RTL and, with --netlist, of the synthesized netlist with the reset of one register removed, to see the
reset check (RTL and netlist) or the power-up check (RTL alone) fail."""

import argparse
import os
import re
import sys


class FaultError(Exception):
    pass


def module_of(instance, rtl_files):
    pattern = re.compile(r"^\s*(\w+)\s+(?:#\s*\([^;]*?\)\s*)?%s\s*\(" % re.escape(instance), re.M)
    for path in rtl_files:
        with open(path) as handle:
            match = pattern.search(handle.read())
        if match:
            return match.group(1)
    raise FaultError(f"no instance {instance} in the RTL")


# The first assignment of the register in its module is the one in the reset branch.
def drop_in_rtl(instance, register, rtl_files, folder):
    module = module_of(instance, rtl_files)
    for index, path in enumerate(rtl_files):
        with open(path) as handle:
            text = handle.read()
        if not re.search(r"^\s*module\s+%s\b" % module, text, re.M):
            continue
        assignment = re.compile(r"^\s*%s\s*<=\s*([^;]*);[^\n]*\n" % re.escape(register), re.M)
        match = assignment.search(text)
        if not match or not re.fullmatch(r"(\d+)?'[bdh]?0+|'0", match.group(1).strip()):
            raise FaultError(f"no reset assignment of {register} in {path}")
        copy = os.path.join(folder, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(text[:match.start()] + text[match.end():])
        print(f"drop reset: {path} line {text.count(chr(10), 0, match.start()) + 1} removed "
              f"({match.group(0).strip()}) in {copy}")
        return rtl_files[:index] + [copy] + rtl_files[index + 1:]
    raise FaultError(f"no file holds module {module}")


# A top that wraps the core puts its instance name in front of the register's, so any such prefix is taken.
def drop_in_netlist(name, netlist, copy):
    with open(netlist) as handle:
        text = handle.read()
    flop = re.compile(r"(sg13g2_s?dfrbpq?_\d\s+\S+\s*\([^;]*?\.Q\(\s*\\(?:[^\s.()]+\.)*%s(?:\[\d+\])?\s*\)[^;]*?\.RESET_B\()([^()]*)\)"
                      % re.escape(name))
    text, count = flop.subn(lambda match: match.group(1) + "1'b1)", text)
    if count == 0:
        raise FaultError(f"no flop with reset drives {name} in {netlist}")
    with open(copy, "w") as handle:
        handle.write(text)
    print(f"drop reset: RESET_B of {count} flops of {name} tied high in {copy}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("register", help="hierarchical name, such as u_llr_fifo.written_q")
    parser.add_argument("folder")
    parser.add_argument("--netlist", help="the synthesized netlist, of which a copy is made too")
    parser.add_argument("rtl_files", nargs="+")
    args = parser.parse_args()

    instance, _, register = args.register.rpartition(".")
    try:
        if not instance:
            raise FaultError(f"{args.register} names no instance")
        os.makedirs(args.folder, exist_ok=True)
        rtl_files = drop_in_rtl(instance, register, args.rtl_files, args.folder)
        if args.netlist:
            drop_in_netlist(args.register, args.netlist, os.path.join(args.folder, os.path.basename(args.netlist)))
    except (FaultError, OSError) as error:
        print(f"drop reset: FAIL {error}")
        return 1

    with open(os.path.join(args.folder, "rtl.f"), "w") as handle:
        handle.write("\n".join(rtl_files) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
