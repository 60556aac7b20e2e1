#!/usr/bin/env python3
"""Port slack under each delivered SDC against the mode SDC that it was written from, both read in OpenSTA."""

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "checks"))

from lefdef import InputError, design_top  # noqa: E402
from liberty_arcs import kit_liberty  # noqa: E402
from verdict import run  # noqa: E402

TOP = design_top()
TIMEOUT_S = 1800

# The mode SDC counts from the one register nearest the mean arrival and the delivered SDC from the mean itself,
# late on the max side and early on the min side in both. They differ by that register's distance from the mean,
# which is a few picoseconds, and a budget that misses the arrival or its early-to-late spread (5% of it, about
# 55 ps for clk at the typical corner) is well beyond the limit.
LIMIT_NS = 0.020
SESSIONS = 4


def slacks(sdc, corner, views, report):
    environment = dict(os.environ, SDC_TOP=TOP, SDC_FILE=sdc, SDC_NETLIST=os.path.join(views, f"{TOP}.v"),
                       SDC_SPEF=os.path.join(views, f"{TOP}_{corner}.spef"), SDC_LIBERTY=" ".join(kit_liberty(corner)),
                       SDC_OUT=report)
    with open(report + ".log", "w") as log:
        finished = subprocess.run(["sta", "-no_splash", "-exit", os.path.join(HERE, "sdc_ports.tcl")], stdout=log,
                                  stderr=subprocess.STDOUT, env=environment, cwd=ROOT, timeout=TIMEOUT_S)
    if finished.returncode != 0 or not os.path.isfile(report):
        raise InputError(f"sta exited {finished.returncode} on {sdc} (see {report}.log)")
    figures = {}
    complete = False
    for number, line in enumerate(open(report), 1):
        if line.strip() == "# complete":
            complete = True
            continue
        fields = line.split()
        if len(fields) != 3:
            raise InputError(f"{report}:{number}: unparsed line '{line.rstrip()}'")
        figures[(fields[0], fields[1])] = float(fields[2])
    if not complete:
        raise InputError(f"{report} stops before its end")
    return figures


def compare(verdict, name, reference, result):
    only = sorted(set(reference) ^ set(result))
    verdict.item(f"{name} same paths", not only and bool(reference),
                 f"{len(reference)} port sides timed under the mode SDC, {len(result)} under the delivered one"
                 + (f"; only in one: {only[0]}" if only else ""))
    worst = {}
    for key in sorted(set(reference) & set(result)):
        difference = result[key] - reference[key]
        side = key[1]
        if side not in worst or abs(difference) > abs(worst[side][1]):
            worst[side] = (key[0], difference)
        if abs(difference) > LIMIT_NS:
            verdict.fail(f"{name} {key[0]} {side}", f"slack {result[key]:.3f} ns delivered, {reference[key]:.3f} ns "
                         f"under the mode SDC, {difference * 1000:+.1f} ps, limit {LIMIT_NS * 1000:.0f} ps")
    verdict.item(f"{name} budgets", bool(worst) and all(abs(difference) <= LIMIT_NS for _, difference in worst.values()),
                 "; ".join(f"{side} worst {port} {difference * 1000:+.1f} ps" for side, (port, difference) in sorted(worst.items()))
                 + f"; limit {LIMIT_NS * 1000:.0f} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views")
    parser.add_argument("runs", nargs="+", metavar="MODE:CORNER")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE:CORNER=FILE",
                        help="read this delivered SDC in place of the built one")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    def body(verdict):
        os.makedirs(arguments.work, exist_ok=True)
        replaced = dict(entry.split("=", 1) for entry in arguments.sdc)
        jobs = []
        for entry in arguments.runs:
            mode, _, corner = entry.partition(":")
            delivered = replaced.get(entry, os.path.join(arguments.views, f"{TOP}_{mode}_{corner}.sdc"))
            source = os.path.join(ROOT, "constraints", f"{mode}.sdc")
            for path in (delivered, source):
                if not os.path.isfile(path):
                    raise InputError(f"missing {path}")
            jobs.append((f"{mode} {corner}", corner, source, os.path.join(arguments.work, f"{mode}_{corner}_mode.txt")))
            jobs.append((f"{mode} {corner}", corner, delivered, os.path.join(arguments.work, f"{mode}_{corner}_delivered.txt")))
        with ThreadPoolExecutor(max_workers=SESSIONS) as pool:
            figures = list(pool.map(lambda job: slacks(job[2], job[1], arguments.views, job[3]), jobs))
        for index in range(0, len(jobs), 2):
            compare(verdict, jobs[index][0], figures[index], figures[index + 1])

    run("delivered sdc against the mode", body)


if __name__ == "__main__":
    main()
