#!/usr/bin/env python3
"""The floorplan check on copies of the placed DEF with a flipped memory, a cell in a halo, a pin on the wrong layer,
a far port register, a ready register outside the north band and a spare island taken out, and on the placed DEF given as the floorplan."""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from faults import CHECKS, ROOT, Faults, edit_lines, move_component, require  # noqa: E402
from floorplan import DEF_TO_ODB, READY_PORT, Netlist, fanout_cone, memories, plan_for  # noqa: E402
from lefdef import Design, Library, kit_lefs, plain  # noqa: E402


def main():
    real = require(sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "flow", "3_place.def"))
    floorplan = require(sys.argv[2] if len(sys.argv) > 2 else os.path.join(os.path.dirname(real), "2_floorplan.def"))
    faults = Faults("floorplan")
    check = os.path.join(CHECKS, "floorplan.py")
    _, baseline, _ = faults.run([check, real, "--floorplan", floorplan], "real")

    design = Design(real, Library(kit_lefs()))
    plan = plan_for(design.design_name)
    units = design.units
    found = memories(design)
    labels = {label: found[(group, bank)] for label, group, bank, *_ in plan.memories}
    planned = {label: orientation for label, _, _, _, _, orientation, _ in plan.memories}

    # S2 mirrored about its horizontal axis, which turns its pins round
    flipped = faults.path("flipped.def")
    turned = "FS" if planned["S2"] == "N" else "N"
    edit_lines(real, flipped, lambda line: move_component(line, labels["S2"],
                                                          round(design.components[labels["S2"]].x * units),
                                                          round(design.components[labels["S2"]].y * units), turned))
    faults.expect(f"S2 flipped to {DEF_TO_ODB[turned]}", baseline, [check, flipped, "--floorplan", floorplan],
                  ["memory S2 orientation"])

    # an inverter 4 um above S0, inside its halo
    cell = next(name for name, component in design.components.items() if component.master == "sg13g2_inv_1")
    x0, _, _, y1 = design.box(labels["S0"])
    in_halo = faults.path("halo.def")
    edit_lines(real, in_halo, lambda line: move_component(line, cell, round((x0 + 100) * units), round((y1 + 4) * units)))
    faults.expect(f"{plain(cell)} placed 4 um from S0", baseline, [check, in_halo, "--floorplan", floorplan], [f"halo of {plain(labels['S0'])}"])

    # in_data[0] on Metal3
    state = {"pin": None}

    def to_metal3(line):
        words = line.split()
        if words[:1] == ["-"]:
            state["pin"] = words[1]
        if state["pin"] == "in_data[0]" and "+ LAYER Metal4" in line:
            return line.replace("+ LAYER Metal4", "+ LAYER Metal3")
        return line

    wrong_layer = faults.path("layer.def")
    edit_lines(real, wrong_layer, to_metal3)
    faults.expect("in_data[0] on Metal3", baseline, [check, wrong_layer, "--floorplan", floorplan], ["pins, sample input"])

    # the register behind cmd_in_req moved 80 um into the die
    netlist = Netlist(design)
    register = netlist.registers_after(design.ports["cmd_in_req"].net)[0]
    pin = design.ports["cmd_in_req"].boxes()[0]
    far = faults.path("far_register.def")
    edit_lines(real, far, lambda line: move_component(line, register, round((pin[3] + 80) * units),
                                                      round(design.components[register].y * units)))
    faults.expect(f"{plain(register)} moved 80 um from cmd_in_req", baseline, [check, far, "--floorplan", floorplan], ["port registers, chain west"])

    # the skid valid flop behind llr_ready moved 300 um south, out of the north band
    skid = next(instance for instance, _ in fanout_cone(design, netlist, design.ports[READY_PORT].net or READY_PORT)
                if "skid_valid_q" in instance)
    south = faults.path("ready_south.def")
    bottom = plan.band_edges()["north"][0]
    edit_lines(real, south, lambda line: move_component(line, skid, round(design.components[skid].x * units),
                                                         round((bottom - 300) * units)))
    faults.expect(f"{plain(skid)} moved 300 um below the north band", baseline, [check, south, "--floorplan", floorplan],
                  [f"{READY_PORT} fan-out"])

    # one spare island taken out, its cells and their pins on nets
    island = sorted({plain(name).rsplit("_", 1)[0] for name in design.components if re.match(r"spare_\d+_\d+_flop0$", plain(name))})
    if not island:
        print("FAIL  input: the placed DEF holds no spare island")
        sys.exit(1)
    # the island nearest the middle of the die, so that its tile has neighbours on all sides
    middle = ((design.die[0] + design.die[2]) / 2, (design.die[1] + design.die[3]) / 2)
    chosen = min(island, key=lambda prefix: abs(design.centre(prefix + "_flop0")[0] - middle[0]) + abs(design.centre(prefix + "_flop0")[1] - middle[1]))
    pin_pattern = re.compile(r"\(\s*%s_\w+\s+\S+\s*\)" % re.escape(chosen))

    def drop_island(line):
        if re.match(r"\s*-\s+%s_\w+\s" % re.escape(chosen), line):
            return None
        return pin_pattern.sub("", line)

    no_island = faults.path("island_missing.def")
    edit_lines(real, no_island, drop_island)
    faults.expect(f"island {chosen} taken out", baseline, [check, no_island, "--floorplan", floorplan],
                  ["spare islands", "spare reach"])

    # utilization read on the placed design, after repair, instead of the floorplan
    faults.expect("placed DEF given as the floorplan", baseline, [check, real, "--floorplan", real], ["starting utilization"])

    faults.finish()


if __name__ == "__main__":
    main()
