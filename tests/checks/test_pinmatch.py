#!/usr/bin/env python3
"""The pin-match check on copies of the routed DEF with one abutment pin moved by 0.5 um and one on the wrong layer."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from faults import CHECKS, ROOT, Faults, edit_lines, require  # noqa: E402


def pin_edit(pin, change):
    """A line editor that applies change() to the lines of one pin's statement."""
    state = {"pin": None}

    def edit(line):
        words = line.split()
        if words[:1] == ["-"]:
            state["pin"] = words[1]
        return change(line) if state["pin"] == pin else line

    return edit


def moved_up(line):
    words = line.split()
    if "FIXED" in words or "PLACED" in words:
        at = words.index("(")
        words[at + 2] = str(int(words[at + 2]) + 500)
        return "        " + " ".join(words) + "\n"
    return line


def main():
    real = require(sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "flow", "6_final.def"))
    faults = Faults("pinmatch")
    check = os.path.join(CHECKS, "pinmatch.py")
    # The faults are in the pin shapes, so the timing run is left out and the committed pin order is not touched.
    options = ["--geometry-only", "--pin-order", faults.path("pin_order.csv")]
    _, baseline, _ = faults.run([check, real] + options, "real")

    moved = faults.path("moved.def")
    edit_lines(real, moved, pin_edit("cmd_out_addr[3]", moved_up))
    faults.expect("cmd_out_addr[3] moved up 0.5 um", baseline, [check, moved] + options, ["pin match cmd_out_addr[3]"])

    layer = faults.path("layer.def")
    edit_lines(real, layer, pin_edit("rsp_in_ack", lambda line: line.replace("+ LAYER Metal3", "+ LAYER Metal4")))
    faults.expect("rsp_in_ack on Metal4", baseline, [check, layer] + options, ["pin match rsp_out_ack"])

    faults.finish()


if __name__ == "__main__":
    main()
