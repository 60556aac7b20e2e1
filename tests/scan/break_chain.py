#!/usr/bin/env python3
"""Write a copy of a stitched netlist with one scan chain broken, to see the scan check fail."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scan_netlist import Netlist, NetlistError  # noqa: E402

# cut: the scan input of one flop is tied low. scan-enable: one flop loses scan_en and captures its functional input.
FAULT_PINS = {"cut": "SCD", "scan-enable": "SCE"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--fault", choices=sorted(FAULT_PINS), required=True)
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        flops, _ = netlist.trace(args.chain)
    except (NetlistError, OSError) as error:
        print(f"break chain: FAIL {error}")
        return 1

    victim = flops[len(flops) // 2]
    start, end = victim.span
    pin = FAULT_PINS[args.fault]
    body, count = re.subn(r"\.%s\s*\(\s*(\\\S+|[^()\s]*)\s*\)" % pin, f".{pin}(1'b0)", netlist.text[start:end])
    if count != 1:
        print(f"break chain: FAIL {victim.name} has {count} {pin} connections")
        return 1

    with open(args.output, "w") as handle:
        handle.write(netlist.text[:start] + body + netlist.text[end:])
    print(f"break chain: {args.fault} at flop {len(flops) // 2} of chain {args.chain} ({victim.name}), {pin} tied low")
    return 0


if __name__ == "__main__":
    sys.exit(main())
