#!/usr/bin/env python3
"""The bench runs of the power-up check and the verdict on their logs.

  powerup.py names                 the runs' names, one line: the bench's twelve and the extra bench's runs
  powerup.py plusargs NAME         that run's plusargs, with +period_ns= of the first clock last, as sign-off adds it
  powerup.py check FOLDER SEEDS..  the verdict on FOLDER/NAME.sSEED.log and its .exit, with a table of runs and seeds

The runs come from design.json ("bench") and the sign-off configuration ([[extra_bench]]), so the check follows the
bench. A run is named after its plusargs' values, as the bench names its case ("+test=resets +domain=clk" is
resets_clk).

A run passes when its log is complete and readable, its last line is BENCH PASS, no line says BENCH FAIL, and no error
is printed after the bench's line "power-up reset:", which marks both resets falling together. Until then the design
runs from its power-up state with the resets high, and the assertions of the RTL may fire on that state. They are
counted, not judged, as no output is judged before reset has acted. Every other line must be one that the bench or
the simulator is known to print, so a line that cannot be read fails the run.
"""

import json
import os
import re
import sys
import tomllib

DESIGN = os.environ.get("DESIGN", "design.json")
SIGNOFF = "signoff/%s.toml" % os.environ.get("TOP", "menkar_teq")
MARK = "power-up reset:"

# Lines of a passing or failing run, besides the marker and the errors.
KNOWN = [re.compile(pattern) for pattern in (
    r"case \w+: \d+ cycles, \d+ register operations, \d+ blocks, \d+ words",
    r"block \d+ dropped \(clk cycle -?\d+\)",
    r"\d+ LLR words compared, \d+ blocks dropped, largest latency -?\d+ cycles",
    r"check \d+ at clk cycle -?\d+: (REVISION|STAT_ERRORS) reads [0-9a-fxzXZ]{4}, expected [0-9a-f]{4}",
    r"FIGURE \w+ -?[\d.]+",
    r"BENCH PASS",
    r"BENCH FAIL.*",
)]
# An error of the RTL or the bench, and the simulator's line of time and scope that follows an assertion's.
ERROR = re.compile(r"ERROR: .*")
DESIGN_ERROR = re.compile(r"ERROR: (\S+\.sv):(\d+): .*")
WHERE = re.compile(r"\s+Time: \d+\s+Scope: \S+")
# The simulator's own notes, which the tool folder lists, one pattern a line.
TOOL_LINES = os.environ.get("SIMULATOR_LINES", "")
if TOOL_LINES:
    with open(TOOL_LINES) as handle:
        KNOWN += [re.compile(line.rstrip("\n")) for line in handle if line.strip() and not line.startswith("#")]
EXIT_CODES = (0, 1)  # 1 after an $error, which the lines then judge


class LogError(Exception):
    pass


def runs():
    """(name, plusargs) of every run, in the order of the bench and then the extra bench."""
    with open(DESIGN) as handle:
        plusargs = list(json.load(handle)["bench"]["plusargs"])
    with open(SIGNOFF, "rb") as handle:
        for extra in tomllib.load(handle).get("extra_bench", []):
            plusargs += extra["plusargs"]
    named = []
    for args in plusargs:
        values = [word.split("=", 1)[1] for word in args.split() if word.startswith("+") and "=" in word]
        if not values:
            raise LogError(f"run '{args}' has no +KEY=VALUE to name it by")
        named.append(("_".join(values), args))
    names = [name for name, _ in named]
    if len(set(names)) != len(names):
        raise LogError(f"two runs have one name: {names}")
    return named


def judge(log, exit_file):
    """(verdict, errors before the power-up reset, first reason of a failure) of one run."""
    if not os.path.exists(log):
        return "missing", 0, "no log"
    try:
        with open(log, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
        with open(exit_file) as handle:
            status = int(handle.read().strip())
    except (OSError, UnicodeDecodeError, ValueError) as error:
        return "unread", 0, str(error)
    if status not in EXIT_CODES:
        return "fail", 0, f"simulator exit status {status}"
    marks = [index for index, line in enumerate(lines) if line.startswith(MARK)]
    if len(marks) != 1:
        return "fail", 0, f"{len(marks)} lines '{MARK}', not one"
    early = 0
    reason = None
    after_error = False
    for index, line in enumerate(lines):
        if index == marks[0]:
            continue
        if ERROR.fullmatch(line):
            after_error = bool(DESIGN_ERROR.fullmatch(line))
            if index < marks[0] and after_error:
                early += 1
            elif reason is None:
                reason = line
            continue
        if after_error and WHERE.fullmatch(line):
            after_error = False
            continue
        after_error = False
        if not any(pattern.fullmatch(line) for pattern in KNOWN):
            return "unread", early, f"line {index + 1}: {line!r}"
        if line.startswith("BENCH FAIL") and reason is None:
            reason = line
    if reason:
        return "fail", early, reason
    if not lines or lines[-1] != "BENCH PASS":
        return "fail", early, f"last line {lines[-1]!r}" if lines else "empty log"
    return "pass", early, ""


def check(folder, seeds):
    named = runs()
    width = max(len(name) for name, _ in named)
    print(f"{'run':<{width}}  " + "  ".join(f"seed {seed:<4}" for seed in seeds))
    passed = failed = early_total = 0
    reasons = []
    for name, _ in named:
        cells = []
        for seed in seeds:
            base = os.path.join(folder, f"{name}.s{seed}")
            verdict, early, reason = judge(base + ".log", base + ".log.exit")
            early_total += early
            cells.append(f"{verdict:<9}")
            if verdict == "pass":
                passed += 1
            else:
                failed += 1
                reasons.append(f"{name} seed {seed}: {verdict}: {reason}")
        print(f"{name:<{width}}  " + "  ".join(cells))
    for reason in reasons:
        print(reason)
    print(f"{early_total} assertion errors of the RTL before the power-up reset, not judged")
    print(f"powerup: {passed} passed, {failed} failed")
    return 0 if failed == 0 and passed == len(named) * len(seeds) else 1


def main():
    try:
        if sys.argv[1:2] == ["names"]:
            print(" ".join(name for name, _ in runs()))
            return 0
        if sys.argv[1:2] == ["plusargs"] and len(sys.argv) == 3:
            matches = [args for name, args in runs() if name == sys.argv[2]]
            if not matches:
                raise LogError(f"no run named {sys.argv[2]}")
            with open(DESIGN) as handle:
                period = json.load(handle)["clocks"][0]["period_ns"]
            print(f"{matches[0]} +period_ns={period}")
            return 0
        if sys.argv[1:2] == ["check"] and len(sys.argv) > 3:
            return check(sys.argv[2], sys.argv[3:])
    except (LogError, OSError, KeyError, ValueError) as error:
        print(f"powerup: FAIL {error}")
        return 1
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main())
