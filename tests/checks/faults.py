# Planted faults for the layout checks: a real input is copied with one fault, and the check must turn the item to FAIL

import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECKS = os.path.join(ROOT, "checks")
# CHECKS_OUT keeps the faults of each macro with its own checks.
WORK = os.path.join(os.environ.get("CHECKS_OUT") or os.path.join(ROOT, "build", "checks"), "faults")
sys.path.insert(0, CHECKS)


class Faults:
    def __init__(self, check, work=WORK):
        self.check = check
        self.folder = os.path.join(work, check)
        os.makedirs(self.folder, exist_ok=True)
        self.missed = 0
        self.caught = 0

    def path(self, name):
        return os.path.join(self.folder, name)

    def run(self, arguments, label):
        """Run the check; return its exit status and the status of each item."""
        log = self.path(re.sub(r"[^\w.-]+", "_", label).strip("_") + ".out")
        with open(log, "w") as stream:
            finished = subprocess.run([sys.executable] + arguments, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT)
        items = {}
        for line in open(log):
            match = re.match(r"(PASS|FAIL)  ([^:]+): ", line)
            if match:
                items[match.group(2)] = match.group(1)
        return finished.returncode, items, log

    def expect(self, fault, baseline, arguments, items, appearing=()):
        """The fault must turn each named item from PASS on the real input to FAIL, make each appearing item FAIL,
        and make the check exit non-zero."""
        code, found, log = self.run(arguments, fault)
        problems = []
        for item in appearing:
            if found.get(item) != "FAIL":
                problems.append(f"'{item}' is {found.get(item, 'absent')} with the fault")
        for item in items:
            if baseline.get(item) != "PASS":
                problems.append(f"'{item}' is {baseline.get(item, 'absent')} on the real input, so the fault cannot show")
            elif found.get(item) != "FAIL":
                problems.append(f"'{item}' is {found.get(item, 'absent')} with the fault")
        if code == 0:
            problems.append("the check exited 0")
        if problems:
            self.missed += 1
            print(f"FAIL  fault {fault}: {'; '.join(problems)} (see {os.path.relpath(log, ROOT)})", flush=True)
        else:
            self.caught += 1
            changed = [f"{item} went from PASS to FAIL" for item in items] + [f"{item} failed" for item in appearing]
            print(f"PASS  fault {fault}: {', '.join(changed)}, exit {code}", flush=True)

    def finish(self):
        outcome = "PASS" if self.caught and not self.missed else "FAIL"
        print(f"{outcome} {self.check} faults: {self.caught} caught, {self.missed} missed", flush=True)
        sys.exit(0 if outcome == "PASS" else 1)


def require(path):
    if not os.path.isfile(path):
        print(f"FAIL  input: missing {path}")
        sys.exit(1)
    return path


def edit_lines(source, target, change):
    """Copy a text file line by line; change(line) returns the line to write, or None to drop it."""
    with open(source) as reading, open(target, "w") as writing:
        for line in reading:
            out = change(line)
            if out is not None:
                writing.write(out)


def move_component(line, name, x, y, orientation=None):
    """A COMPONENTS line with the instance moved to (x, y) in database units."""
    if not line.lstrip().startswith(f"- {name} "):
        return line
    line = re.sub(r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \) (\w+)",
                  lambda match: f"+ {match.group(1)} ( {x} {y} ) {orientation or match.group(2)}", line)
    return line


def strip_routing(source, target, change=lambda line: line):
    """A DEF copy without the signal wiring, so that timing falls back to estimated parasitics."""
    in_nets = False
    previous = None
    with open(source) as reading, open(target, "w") as writing:
        for line in reading:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            stripped = line.strip()
            if in_nets and (stripped.startswith("+ ROUTED") or stripped.startswith("NEW ") or stripped.startswith("+ FIXED")):
                if stripped.endswith(";") and previous is not None:
                    previous = previous.rstrip("\n") + " ;\n"
                continue
            if previous is not None:
                writing.write(change(previous))
            previous = line
        if previous is not None:
            writing.write(change(previous))
