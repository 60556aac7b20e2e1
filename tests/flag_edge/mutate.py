#!/usr/bin/env python3
"""Copy of teq_coef_sets in which a snapshot clears the live high-water flag even when the level is high at its
edge, to see the flag-edge testbench fail."""

import argparse
import os
import re
import sys

# REGISTER <= stat_errors[2] || (REGISTER && !TAKE);
UPDATE = re.compile(r"^(?P<indent>[ \t]*)(?P<flag>\w+)\s*<=\s*stat_errors\s*\[\s*2\s*\]\s*\|\|\s*"
                    r"\(\s*(?P=flag)\s*&&\s*!\s*(?P<take>\w+)\s*\)\s*;", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="rtl/teq_coef_sets.sv")
    parser.add_argument("copy", help="the mutated file to write")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    matches = list(UPDATE.finditer(text))
    if len(matches) != 1:
        print(f"mutate: FAIL {len(matches)} updates of the high-water flag in {args.source}, expected exactly 1")
        return 1

    match = matches[0]
    line = text.count("\n", 0, match.start()) + 1
    mutated = f"{match['indent']}{match['flag']} <= (stat_errors[2] || {match['flag']}) && !{match['take']};"
    os.makedirs(os.path.dirname(os.path.abspath(args.copy)), exist_ok=True)
    with open(args.copy, "w") as handle:
        handle.write(text[:match.start()] + mutated + text[match.end():])
    print(f"mutate: line {line} of {args.source} is now '{mutated.strip()}' in {args.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
