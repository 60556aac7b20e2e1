#!/usr/bin/env python3
"""Endpoint slack of the flow's extracted reading against a sign-off run's, at fast hold and slow setup."""

import re
import sys
from pathlib import Path

ENDPOINT = re.compile(r"^(\S+) \(\S+\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
CHECKS = {"hold": ("hold_fast.rpt", "min", "fast_1p32V_m40C", 0.25),
          "setup": ("setup_slow.rpt", "max", "slow_1p08V_125C", 1.0)}
COUNTS = (20, 50, 200, 1000)


def flow_slacks(path):
    slacks = {}
    for line in path.read_text().splitlines():
        found = ENDPOINT.match(line)
        if found:
            pin, slack = found.group(1), float(found.group(4))
            slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        sys.exit(f"hold_compare.py: no endpoint lines in {path}")
    return slacks


# Sign-off times each mode in its own session; the flow's SDC leaves scan_en free and so covers both.
def signoff_slacks(folder, side, corner):
    slacks = {}
    for mode in ("func", "shift"):
        facts = folder / "timing" / mode / corner / "sta.tsv"
        if not facts.is_file():
            sys.exit(f"hold_compare.py: no {facts}")
        for line in facts.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "slack" and fields[1] == side and fields[2] in ("hold", "setup"):
                slack = float(fields[4])
                slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    if not slacks:
        sys.exit(f"hold_compare.py: no {side} slack in {folder} at {corner}")
    return slacks


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: hold_compare.py READINGS_FOLDER SIGNOFF_OUT [ROWS]")
    readings, signoff = Path(sys.argv[1]), Path(sys.argv[2])
    rows = int(sys.argv[3]) if len(sys.argv) == 4 else 20
    for check, (report, side, corner, limit) in CHECKS.items():
        flow = flow_slacks(readings / report)
        theirs = sorted(signoff_slacks(signoff, side, corner).items(), key=lambda item: item[1])
        print(f"{check} at {corner}: flow minus sign-off on sign-off's worst endpoints")
        for count in COUNTS:
            worst = theirs[:count]
            # The flow's report stops at its limit, and an endpoint above it is read as just above.
            gaps = [flow.get(pin, limit) - slack for pin, slack in worst]
            unread = sum(1 for pin, _ in worst if pin not in flow)
            print(f"  worst {count:5d}: {min(gaps):+.4f} to {max(gaps):+.4f} ns, mean {sum(gaps) / len(gaps):+.4f}"
                  + (f", {unread} above the flow's report limit" if unread else ""))
        print(f"  {'endpoint':60s} {'flow':>8s} {'sign-off':>8s}")
        for pin, slack in theirs[:rows]:
            reading = f"{flow[pin]:8.4f}" if pin in flow else f"{'>' + str(limit):>8s}"
            print(f"  {pin:60s} {reading} {slack:8.4f}")


if __name__ == "__main__":
    main()
