#!/usr/bin/env python3
"""The views check on a copy of one mode's typical view with one clock-to-output arc 10% slower, and for the shift
mode on the functional view."""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from faults import CHECKS, ROOT, WORK, Faults, require  # noqa: E402
from lefdef import design_top  # noqa: E402

CORNER = "typ"
SCALE = 1.10
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def block_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def scale_arc(source, target, port, clock):
    """Copy the view with the late cell_rise table of port from clock scaled by SCALE."""
    text = open(source).read()
    pin = text.index(f'pin("{port}") {{')
    pin_end = block_end(text, pin)
    position = pin
    while True:
        timing = text.index("timing() {", position, pin_end)
        timing_end = block_end(text, timing)
        group = text[timing:timing_end]
        if (f'related_pin : "{clock}";' in group and "timing_type : rising_edge;" in group
                and "sdf_cond" not in group):
            break
        position = timing_end
    table = text.index("cell_rise(", timing, timing_end)
    values = text.index("values(", table, timing_end)
    values_end = text.index(");", values)
    scaled = NUMBER.sub(lambda match: f"{float(match.group(0)) * SCALE:.5f}", text[values + len("values("):values_end])
    with open(target, "w") as writing:
        writing.write(text[:values + len("values(")] + scaled + text[values_end:])


def main():
    if len(sys.argv) > 4:
        sys.exit("usage: test_liberty_arcs.py [VIEWS [MODE [WORK]]]")
    views = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "views")
    mode = sys.argv[2] if len(sys.argv) > 2 else "func"
    work = sys.argv[3] if len(sys.argv) > 3 else WORK
    if mode == "func":
        name, item = f"{design_top()}_{CORNER}", CORNER
    else:
        name, item = f"{design_top()}_{mode}_{CORNER}", f"{mode} {CORNER}"
    view = require(os.path.join(views, f"{name}.lib"))
    faults = Faults("liberty_arcs" if mode == "func" else f"liberty_arcs_{mode}", work)
    check = os.path.join(CHECKS, "liberty_arcs.py")
    mode_arguments = ["--mode", mode, "--corners", CORNER]

    _, baseline, log = faults.run([check, views] + mode_arguments + ["--work", faults.path("real")], "real")

    # the late rising arc of an output that agrees best with flat timing, so that 10% must show
    best = None
    for line in open(log):
        match = re.match(rf"PASS  ({item} late (\S+) from (\S+) rise): view (\S+) ns, .*\((\S+)%\)", line)
        if match and float(match.group(4)) > 0.5:
            share = float(match.group(5))
            if best is None or share < best[0]:
                best = (share, match.group(1), match.group(2), match.group(3))
    if best is None:
        print(f"FAIL  input: no passing late output arc in {os.path.relpath(log, ROOT)}")
        sys.exit(1)
    _, arc, port, clock = best

    copy = faults.path(f"{name}_scaled.lib")
    scale_arc(view, copy, port, clock)
    faults.expect(f"{arc} 10% slower in a copy of the view", baseline,
                  [check, views] + mode_arguments + ["--view", f"{CORNER}={copy}", "--work", faults.path("scaled")],
                  [arc])

    # In shift mode the resets reach the registers through the synchronizers' bypass, so their bounds differ most
    # from the functional view's.
    if mode != "func":
        functional = require(os.path.join(views, f"{design_top()}_{CORNER}.lib"))
        faults.expect(f"the functional {CORNER} view in place of the {mode} view", baseline,
                      [check, views] + mode_arguments + ["--view", f"{CORNER}={functional}", "--work", faults.path("functional")],
                      [f"{item} setup rst_n to clk rise", f"{item} setup reg_rst_n to reg_clk rise"])
    faults.finish()


if __name__ == "__main__":
    main()
