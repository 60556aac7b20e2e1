#!/usr/bin/env python3
"""The insertion check on copies of the tree's DEF with a memory clock buffer or the clock root moved far away, and
with constraints that leave the spare clock gates closed."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from faults import CHECKS, ROOT, Faults, move_component, require, strip_routing  # noqa: E402
from floorplan import Netlist, memories, plan_for  # noqa: E402
from lefdef import Design, Library, kit_lefs, plain  # noqa: E402


def main():
    default = os.path.join(ROOT, "build", "flow", "4_cts.def")
    if not os.path.isfile(default):
        default = os.path.join(ROOT, "build", "flow", "6_final.def")
    real = require(sys.argv[1] if len(sys.argv) > 1 else default)
    faults = Faults("insertion")
    check = os.path.join(CHECKS, "insertion.py")

    # Moved cells would leave their wires behind, so every copy, the reference included, is timed without wiring.
    reference = faults.path("unrouted.def")
    strip_routing(real, reference)
    _, baseline, _ = faults.run([check, reference, "--log", faults.path("unrouted.log")], "real")

    design = Design(reference, Library(kit_lefs()), sections=("COMPONENTS", "PINS", "NETS"))
    netlist = Netlist(design)
    units = design.units
    found = memories(design)
    label, memory = next((label, found[(group, bank)]) for label, group, bank, *_ in plan_for(design.design_name).memories
                         if baseline.get(f"memory lead {plain(found[(group, bank)])}") == "PASS")

    # The buffer that clocks that memory, across the die: 1.2 mm on the two-lane macro, so that its lead grows far
    # beyond the limit, and as far as the width allows on a narrower one.
    buffer = netlist.driver(netlist.net_of[(memory, "A_CLK")])[0]
    x, y = design.components[buffer].x, design.components[buffer].y
    distance = min(1200.0, design.die[2] - design.die[0] - 200.0)
    x += distance if x < (design.die[0] + design.die[2]) / 2 else -distance
    late_memory = faults.path("memory_buffer.def")
    strip_routing(reference, late_memory, lambda line: move_component(line, buffer, round(x * units), round(y * units)))
    faults.expect(f"{plain(buffer)} moved {distance / 1000:g} mm from {label}", baseline,
                  [check, late_memory, "--log", faults.path("memory_buffer.log")], [f"memory lead {plain(memory)}"])

    # the root of the tree just past the north edge, the die's height from the clk pin
    root = netlist.loads(design.ports["clk"].net)[0][0]
    x = design.components[root].x
    north = design.die[3] + 30.0
    late_root = faults.path("root.def")
    strip_routing(reference, late_root, lambda line: move_component(line, root, round(x * units), round(north * units)))
    faults.expect(f"{plain(root)} moved to the north edge", baseline,
                  [check, late_root, "--log", faults.path("root.log")], ["clk insertion delay"])

    # the flow's constraints without the case analysis that opens the spare clock gates: the spare flops then have
    # no clock arrival
    sdc = os.path.join(ROOT, "constraints", "flow.sdc")
    closed = faults.path("spares_closed.sdc")
    with open(sdc) as reading, open(closed, "w") as writing:
        text = reading.read()
        if "set_case_analysis 1 $spare_enables" not in text:
            print("FAIL  input: the flow's constraints do not open the spare clock gates")
            sys.exit(1)
        writing.write(text.replace("set_case_analysis 1 $spare_enables", "# left out: set_case_analysis 1 $spare_enables"))
    faults.expect("spare clock gates left closed in the constraints", baseline,
                  [check, reference, "--sdc", closed, "--log", faults.path("spares_closed.log")], ["clk arrival"])

    faults.finish()


if __name__ == "__main__":
    main()
