#!/usr/bin/env python3
"""Cells by module of a netlist that keeps its modules, summed over every copy below the top."""

import argparse
import collections
import re
import sys

MODULE = re.compile(r"^module\s+(\\?\S+?)\s*\(.*?^endmodule", re.S | re.M)
INSTANCE = re.compile(r"^\s*(\\?[A-Za-z_$][\w$\\]*)\s+(?:#\(.*?\)\s*)?(\\\S+|[\w$]+)\s*\(", re.M)
DECLARATION = {"module", "input", "output", "inout", "wire", "assign"}


def read_modules(text):
    modules = {}
    for match in MODULE.finditer(text):
        name = match.group(1).lstrip("\\")
        modules[name] = [kind.lstrip("\\") for kind, _ in INSTANCE.findall(match.group(0))
                         if kind not in DECLARATION]
    return modules


# Uniquified copies (teq_demap__9739394e, teq_clock_gate$3) count under their module's name.
def module_name(name):
    return re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", name)


def count(modules, top):
    cells = collections.defaultdict(list)
    pending = [top]
    while pending:
        name = pending.pop()
        children = [kind for kind in modules[name] if kind in modules]
        cells[module_name(name)].append(len(modules[name]) - len(children))
        pending.extend(children)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("top")
    args = parser.parse_args()

    modules = read_modules(open(args.netlist).read())
    if args.top not in modules:
        print(f"module cells: FAIL no module {args.top} in {args.netlist}")
        return 1
    cells = count(modules, args.top)

    print(f"{'module':<22} {'copies':>6} {'cells':>8}  cells a copy")
    for name, each in sorted(cells.items(), key=lambda item: -sum(item[1])):
        spread = f"{min(each):,} to {max(each):,}" if len(each) > 1 and min(each) != max(each) else ""
        print(f"{name:<22} {len(each):>6} {sum(each):>8,}  {spread}")
    print(f"{'total':<22} {'':>6} {sum(sum(each) for each in cells.values()):>8,}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
