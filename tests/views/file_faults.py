#!/usr/bin/env python3
"""The abstract and Liberty checks on bad copies of the views: each must fail the item it breaks."""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from view_faults import HERE, Faults, copy_with, faults  # noqa: E402
from lefdef import design_top  # noqa: E402

TOP = design_top()


def drop_group(text, start_marker, kind, inside=None):
    """The text without the first '{kind}() {...}' group after start_marker whose body holds inside."""
    position = text.index(start_marker)
    while True:
        start = text.index(f"{kind}() {{", position)
        depth = 0
        for index in range(text.index("{", start), len(text)):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            if depth == 0:
                break
        end = index + 1
        if inside is None or inside in text[start:end]:
            line_start = text.rindex("\n", 0, start) + 1
            return text[:line_start] + text[end:].lstrip(" ").removeprefix("\n")
        position = end


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: file_faults.py VIEWS ROUTED.def WORK")
    views, routed, work = sys.argv[1:]
    lef = faults.require(os.path.join(views, f"{TOP}.lef"))
    raw_lef = faults.require(os.path.join(views, "raw", f"{TOP}.lef"))
    typ = faults.require(os.path.join(views, f"{TOP}_typ.lib"))
    raw_typ = faults.require(os.path.join(views, "raw", f"{TOP}_typ.lib"))
    shift_typ = faults.require(os.path.join(views, f"{TOP}_shift_typ.lib"))
    raw_shift_typ = faults.require(os.path.join(views, "raw", f"{TOP}_shift_typ.lib"))

    # abstract
    test = Faults("view files", work)
    lef_check = os.path.join(HERE, "lef_check.py")
    _, baseline, _ = test.run([lef_check, lef, routed], "lef real")
    test.expect("the abstract as the layout tool writes it", baseline, [lef_check, raw_lef, routed],
                ["TopMetal1 as drawn", "header"])
    text = open(lef).read()
    found = re.search(r"  PIN (in_data\[3\])\n(.*?)  END in_data\[3\]\n", text, re.S)
    if not found or "ANTENNAGATEAREA" not in found.group(2):
        sys.exit(f"FAIL  input: {lef} has no ANTENNAGATEAREA on in_data[3]")
    no_antenna = test.path("no_antenna.lef")
    body = re.sub(r"    ANTENNAGATEAREA .*\n", "", found.group(2))
    open(no_antenna, "w").write(text[:found.start(2)] + body + text[found.end(2):])
    test.expect("in_data[3] without ANTENNAGATEAREA", baseline, [lef_check, no_antenna, routed], ["antenna figures"])
    top_metal2 = copy_with(lef, test.path("top_metal2.lef"), "    LAYER TopMetal1 ;\n     RECT",
                           "    LAYER TopMetal2 ;\n     RECT  10 10 20 20 ;\n    LAYER TopMetal1 ;\n     RECT")
    test.expect("an obstruction on TopMetal2", baseline, [lef_check, top_metal2, routed], ["TopMetal2 free", "obstruction layers"])
    core = copy_with(lef, test.path("core.lef"), "  CLASS BLOCK ;", "  CLASS CORE ;")
    test.expect("CLASS CORE", baseline, [lef_check, core, routed], ["macro"])
    shifted = test.path("shifted_pin.lef")
    found = re.search(r"(  PIN llr_valid\n.*?RECT\s+)(\S+)", text, re.S)
    if not found:
        sys.exit(f"FAIL  input: {lef} has no shape for llr_valid")
    open(shifted, "w").write(text[:found.start(2)] + f"{float(found.group(2)) + 0.5:g}" + text[found.end(2):])
    test.expect("llr_valid's shape 0.5 um off", baseline, [lef_check, shifted, routed], ["pin shapes"])

    # Liberty
    liberty_check = os.path.join(HERE, "liberty_check.py")
    _, baseline, _ = test.run([liberty_check, lef, typ], "lib real")
    test.expect("the typical model as the layout tool writes it", baseline, [liberty_check, lef, raw_typ],
                ["typ header", "typ area", "typ leakage"])
    text = open(typ).read()
    no_hold = test.path("no_hold.lib")
    open(no_hold, "w").write(drop_group(text, 'pin("cmd_in_req") {', "timing", "timing_type : hold_rising;"))
    test.expect("cmd_in_req without its hold arc", baseline, [liberty_check, lef, no_hold], ["typ arcs"])
    no_tree = test.path("no_tree.lib")
    open(no_tree, "w").write(drop_group(text, 'pin("reg_clk") {', "timing", "timing_type : max_clock_tree_path;"))
    test.expect("reg_clk without its insertion delay", baseline, [liberty_check, lef, no_tree], ["typ arcs"])
    no_limit = test.path("no_limit.lib")
    found = re.search(r'(pin\("llr_valid"\) \{\n(?:(?!timing).)*?)      max_capacitance : [0-9.]+;\n', text, re.S)
    if not found:
        sys.exit(f"FAIL  input: {typ} has no max_capacitance on llr_valid")
    open(no_limit, "w").write(text[:found.start()] + found.group(1) + text[found.end():])
    test.expect("llr_valid without max_capacitance", baseline, [liberty_check, lef, no_limit], ["typ limits"])
    no_leakage = copy_with(typ, test.path("no_leakage.lib"), "    cell_leakage_power :", "    cell_leakage_power_unused :")
    test.expect("no cell_leakage_power", baseline, [liberty_check, lef, no_leakage], ["typ leakage"])

    # Liberty, shift mode
    _, baseline, _ = test.run([liberty_check, lef, shift_typ], "shift lib real")
    test.expect("the typical shift model as the layout tool writes it", baseline, [liberty_check, lef, raw_shift_typ],
                ["shift typ header", "shift typ area", "shift typ leakage"])
    functional_header = copy_with(shift_typ, test.path("shift_functional_header.lib"),
                                  f"/* {TOP} in shift mode at the typ corner,", f"/* {TOP} at the typ corner,")
    test.expect("the typical shift view with the functional view's header", baseline,
                [liberty_check, lef, functional_header], ["shift typ header"])
    text = open(shift_typ).read()
    no_scan_hold = test.path("shift_no_hold.lib")
    open(no_scan_hold, "w").write(drop_group(text, 'pin("scan_in[0]") {', "timing", "timing_type : hold_rising;"))
    test.expect("scan_in[0] without its hold arc in the shift view", baseline, [liberty_check, lef, no_scan_hold],
                ["shift typ arcs"])
    test.finish()


if __name__ == "__main__":
    main()
