#!/usr/bin/env python3
"""The SDC test on bad copies of the delivered functional constraints: each must fail the item it breaks."""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from view_faults import HERE, ROOT, Faults, copy_with, faults  # noqa: E402
from lefdef import design_top  # noqa: E402

RUN = "func:typ"
NAME = "func typ"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: sdc_faults.py VIEWS WORK")
    views, work = sys.argv[1:]
    sdc = faults.require(os.path.join(views, f"{design_top()}_func_typ.sdc"))
    test = Faults("delivered sdc", work)
    check = os.path.join(HERE, "sdc_check.py")

    def arguments(label, copy=None):
        return [check, views, RUN, "--work", test.path(label)] + (["--sdc", f"{RUN}={copy}"] if copy else [])

    # a port name that matches nothing
    misspelt = copy_with(sdc, test.path("misspelt.sdc"), "get_ports {in_valid in_data[*]}", "get_ports {in_vaild in_data[*]}")

    # an input without its delays
    text = open(sdc).read()
    dropped = re.sub(r"^set_input_delay .*\[get_ports llr_ready\]\n", "", text, flags=re.M)
    if text.count("[get_ports llr_ready]") != 2 or "[get_ports llr_ready]" in dropped:
        sys.exit(f"FAIL  input: {sdc} does not set llr_ready's delays on two lines of their own")
    no_delay = test.path("no_delay.sdc")
    open(no_delay, "w").write(dropped)

    # an output without its delays
    no_output = copy_with(sdc, test.path("no_output.sdc"), "set_output_delay -clock reg_clk -max", "# set_output_delay -clock reg_clk -max")
    no_output = copy_with(no_output, no_output, "set_output_delay -clock reg_clk -min", "# set_output_delay -clock reg_clk -min")

    # the mode's own SDC, which needs the sign-off's procedures
    mode = os.path.join(ROOT, "constraints", "func.sdc")

    # the sample inputs' budget without the clock arrival
    found = re.search(r"^set_input_delay -clock clk -max (\S+) \$sample_inputs$", text, re.M)
    if not found:
        sys.exit(f"FAIL  input: {sdc} has no -max delay of the sample inputs")
    no_arrival = test.path("no_arrival.sdc")
    open(no_arrival, "w").write(text[:found.start(1)] + "4.06" + text[found.end(1):])
    compare = os.path.join(HERE, "sdc_compare.py")
    compare_arguments = [compare, views, RUN, "--work", test.path("compare_real")]
    compare_fault = [compare, views, RUN, "--sdc", f"{RUN}={no_arrival}", "--work", test.path("compare_no_arrival")]

    faults_run = {
        "in_valid misspelt as in_vaild": (misspelt, f"{NAME} names match"),
        "set_input_delay of llr_ready removed": (no_delay, f"{NAME} ports constrained"),
        "set_output_delay of the chain outputs removed": (no_output, f"{NAME} ports constrained"),
        "constraints/func.sdc as delivered": (mode, f"{NAME} stands alone"),
    }
    labels = {"real": "real", "in_valid misspelt as in_vaild": "misspelt", "set_input_delay of llr_ready removed": "no_delay",
              "set_output_delay of the chain outputs removed": "no_output", "constraints/func.sdc as delivered": "mode"}
    runs = {"real": arguments("real")}
    runs.update({fault: arguments(labels[fault], copy) for fault, (copy, _) in faults_run.items()})
    runs["compare real"] = compare_arguments
    runs["sample inputs' -max without the clock arrival"] = compare_fault
    test.run_all(runs, sessions=2)
    _, baseline, _ = test.run(runs["real"], "real")
    for fault, (copy, item) in faults_run.items():
        test.expect(fault, baseline, runs[fault], [item])
    _, baseline, _ = test.run(compare_arguments, "compare real")
    test.expect("sample inputs' -max without the clock arrival", baseline, compare_fault, [f"{NAME} budgets"])
    test.finish()


if __name__ == "__main__":
    main()
