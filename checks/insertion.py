#!/usr/bin/env python3
"""Clock insertion delay after the tree, and the memories' clock lead over their capture flops, at the slow corner."""

import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lefdef import InputError, memory_masters, plain  # noqa: E402
from verdict import run  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)

INSERTION_LIMIT = 2.7
# The plan asks for about 0.5 ns. Less gives back the read margin that the lead buys, and more eats into
# the 1 ns that the tightest memory input has to spare, so every capture flop must lie 0.3 to 0.7 ns behind.
LEAD_LOW = 0.3
LEAD_HIGH = 0.7


def clock_run(def_file, sdc, log_path, spef=None):
    env = dict(os.environ, INSERTION_DEF=os.path.abspath(def_file), FLOW_SDC=os.path.abspath(sdc),
               INSERTION_SPEF=os.path.abspath(spef) if spef else "",
               INSERTION_WORK=os.path.dirname(os.path.abspath(log_path)), INSERTION_MEMORIES=" ".join(memory_masters()))
    for path in (def_file, sdc) + ((spef,) if spef else ()):
        if not os.path.isfile(path):
            raise InputError(f"missing input {path}")
    command = ["openroad", "-threads", "4", "-no_splash", "-exit", os.path.join(HERE, "insertion.tcl")]
    try:
        with open(log_path, "w") as log:
            finished = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=env, cwd=ROOT, timeout=3600)
    except FileNotFoundError:
        raise InputError("openroad is not on PATH")
    except subprocess.TimeoutExpired:
        raise InputError(f"the timing run took over an hour; see {log_path}")
    lines = [line.split() for line in open(log_path) if line.startswith("INSERTION ")]
    for words in lines:
        if words[1] == "tree":
            raise InputError(" ".join(words[2:]))
    if finished.returncode != 0 or not lines or lines[-1] != ["INSERTION", "done"]:
        raise InputError(f"the timing run stopped (exit {finished.returncode}); see {log_path}")
    return lines


def value(text, words):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"cannot read the arrival in '{' '.join(words)}'")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF with the clock tree")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "flow.sdc"), help="the flow's constraints")
    parser.add_argument("--spef", help="slow-corner parasitics of the routed layout, scaled as sign-off scales them")
    parser.add_argument("--log", default=os.path.join(ROOT, "build", "checks", "insertion.log"))
    options = parser.parse_args()

    def body(verdict):
        os.makedirs(os.path.dirname(os.path.abspath(options.log)), exist_ok=True)
        lines = clock_run(options.def_file, options.sdc, options.log, options.spef)
        registers = {"clk": {}, "reg_clk": {}}
        memories = {}
        captures = {}
        parasitics = "unknown"
        stopped = {}
        opened = None
        for words in lines:
            kind = words[1]
            if kind == "parasitics":
                parasitics = words[2]
            elif kind == "register":
                time = value(words[4], words)
                if abs(time) == float("inf"):
                    stopped.setdefault(words[2], []).append(plain(words[3]))
                else:
                    registers[words[2]][plain(words[3])] = time
            elif kind == "opened":
                opened = int(words[2])
            elif kind == "memory":
                memories[plain(words[2])] = value(words[3], words)
            elif kind == "capture":
                captures.setdefault(plain(words[2]), {})[plain(words[3])] = value(words[4], words)
        verdict.info(f"{options.def_file}: slow corner, late arrivals with the 5% derate, parasitics {parasitics}")
        if not registers["clk"] or not memories:
            raise InputError("the timing run found no clk registers or no memories")

        for clock in ("clk", "reg_clk"):
            names = stopped.get(clock, [])
            verdict.item(f"{clock} arrival", not names, f"{len(names)} registers without a clock arrival"
                         + (f", first {names[0]}" if names else ""))
        spares = {clock: {name: time for name, time in times.items() if name.startswith("spare_")}
                  for clock, times in registers.items()}
        if opened is None:
            raise InputError("the timing run did not say how many spare clock gates it opened")
        verdict.info(f"{opened} spare clock gates, timed open by the constraints; spare flops behind them: "
                     + ", ".join(f"{len(times)} on {clock}, latest {max(times.values()):.3f} ns" if times else f"none on {clock}"
                                 for clock, times in spares.items()))

        sinks = dict(registers["clk"])
        sinks.update({f"{name}/A_CLK": time for name, time in memories.items()})
        latest = max(sinks, key=sinks.get)
        earliest = min(sinks, key=sinks.get)
        mean = sum(registers["clk"].values()) / len(registers["clk"])
        verdict.item("clk insertion delay", sinks[latest] <= INSERTION_LIMIT,
                     f"latest {sinks[latest]:.3f} ns at {latest}, limit {INSERTION_LIMIT:g} ns; earliest {sinks[earliest]:.3f} ns at {earliest}; "
                     f"mean over the registers {mean:.3f} ns; {len(registers['clk'])} registers and {len(memories)} memories")

        for name in sorted(memories):
            flops = captures.get(name, {})
            if not flops:
                verdict.fail(f"memory lead {name}", "no capture flop found behind the DOUT pins")
                continue
            leads = {flop: time - memories[name] for flop, time in flops.items()}
            low = min(leads, key=leads.get)
            high = max(leads, key=leads.get)
            mean = sum(leads.values()) / len(leads)
            verdict.item(f"memory lead {name}", LEAD_LOW <= leads[low] and leads[high] <= LEAD_HIGH,
                         f"clock at {memories[name]:.3f} ns, {len(leads)} capture flops {leads[low]:.3f} to {leads[high]:.3f} ns "
                         f"behind (mean {mean:.3f} ns), allowed {LEAD_LOW:g} to {LEAD_HIGH:g} ns")

        if registers["reg_clk"]:
            times = registers["reg_clk"]
            latest = max(times, key=times.get)
            verdict.info(f"reg_clk insertion delay {times[latest]:.3f} ns at {latest}, {len(times)} registers (no limit stated)")
        verdict.info("the skew at port registers is judged by sign-off's clocks check, so it is not repeated here")

    run("insertion", body)


if __name__ == "__main__":
    main()
