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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--drop-port", default="scan_out")
    parser.add_argument("--invert-output", metavar="PORT")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
        text = drop_port(text, args.drop_port)
        if args.invert_output:
            text = invert_output(text, args.invert_output)
    except (CopyError, OSError) as error:
        print(f"netlist copy: FAIL {args.netlist}: {error}")
        return 1

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"netlist copy: {args.output}, {args.drop_port} inside" +
          (f", {args.invert_output} inverted" if args.invert_output else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
