# Planted faults for the view checks, in a work folder of their own

import os
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "tests", "checks"))

import faults  # noqa: E402


class Faults(faults.Faults):
    def __init__(self, check, folder):
        self.check = check
        self.folder = os.path.abspath(folder)
        os.makedirs(self.folder, exist_ok=True)
        self.missed = 0
        self.caught = 0
        self.done = {}

    def run(self, arguments, label):
        if label not in self.done:
            self.done[label] = super().run(arguments, label)
        return self.done[label]

    def run_all(self, runs, sessions=4):
        """Run {label: arguments} side by side, so that expect() then finds each result."""
        with ThreadPoolExecutor(max_workers=sessions) as pool:
            for label, result in zip(runs, pool.map(lambda label: super(Faults, self).run(runs[label], label), runs)):
                self.done[label] = result


def copy_with(source, target, old, new, count=1):
    """Copy a text file with old replaced by new exactly count times; a missing old is an error of the test."""
    text = open(source).read()
    if text.count(old) < count:
        raise SystemExit(f"FAIL  input: '{old[:60]}' is not in {source} {count} times")
    with open(target, "w") as writing:
        writing.write(text.replace(old, new, count))
    return target
