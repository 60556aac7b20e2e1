#!/usr/bin/env python3
"""The insertion check on copies of the tree's DEF with a memory clock buffer or the clock root moved far away."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from faults import CHECKS, ROOT, Faults, move_component, require, strip_routing  # noqa: E402
from floorplan import MEMORY_PLAN, Netlist, memories  # noqa: E402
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
    label, memory = next((label, found[(master, bank)]) for label, master, bank, *_ in MEMORY_PLAN
                         if baseline.get(f"memory lead {plain(found[(master, bank)])}") == "PASS")

    # the buffer that clocks that memory, 1.2 mm towards the middle of the die
    buffer = netlist.driver(netlist.net_of[(memory, "A_CLK")])[0]
    x, y = design.components[buffer].x, design.components[buffer].y
    x += 1200 if x < (design.die[0] + design.die[2]) / 2 else -1200
    late_memory = faults.path("memory_buffer.def")
    strip_routing(reference, late_memory, lambda line: move_component(line, buffer, round(x * units), round(y * units)))
    faults.expect(f"{plain(buffer)} moved 1.2 mm from {label}", baseline,
                  [check, late_memory, "--log", faults.path("memory_buffer.log")], [f"memory lead {plain(memory)}"])

    # the root of the tree at the north edge, 2.3 mm from the clk pin
    root = netlist.loads(design.ports["clk"].net)[0][0]
    x = design.components[root].x
    late_root = faults.path("root.def")
    strip_routing(reference, late_root, lambda line: move_component(line, root, round(x * units), round(2400 * units)))
    faults.expect(f"{plain(root)} moved to the north edge", baseline,
                  [check, late_root, "--log", faults.path("root.log")], ["clk insertion delay"])

    faults.finish()


if __name__ == "__main__":
    main()
